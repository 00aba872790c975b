#!/usr/bin/env python3
"""Each SRAM clock pin must sit behind the same clock gate, or none, as in the synthesized netlist."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist  # noqa: E402


def clock_sources(path):
    """Map each macro to the gate or port that its clock comes from, through buffers and inverters."""
    netlist = own_netlist.Netlist(path)
    sources = {}
    for cell, master in netlist.cells.items():
        if own_netlist.flavor(master) or "clk" not in netlist.pins[cell]:
            continue
        net = netlist.resolve(netlist.pins[cell]["clk"])
        while True:
            driver = netlist.driver(net)
            if driver is None:
                source = f"port {net}" if net in netlist.ports else f"undriven net {net}"
                break
            driver_cell, _ = driver
            driver_master = netlist.cells[driver_cell]
            if own_netlist.REPEATERS.match(driver_master) and "A" in netlist.pins[driver_cell]:
                net = netlist.resolve(netlist.pins[driver_cell]["A"])
                continue
            kind = "gate" if own_netlist.is_clock_gate(driver_master) else driver_master
            source = f"{kind} {driver_cell.lstrip(chr(92))}"
            break
        sources[cell.lstrip("\\")] = source
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the synthesized netlist")
    parser.add_argument("netlist", help="the netlist to check")
    args = parser.parse_args()

    for path in (args.reference, args.netlist):
        if not os.path.exists(path):
            print(f"FAIL SRAM clocks: no netlist at {path}")
            sys.exit(1)
    print(f"input: {args.reference} {args.netlist}")

    expected = clock_sources(args.reference)
    found = clock_sources(args.netlist)
    failures = []
    for macro in sorted(set(expected) | set(found)):
        want = expected.get(macro, "no such macro")
        got = found.get(macro, "no such macro")
        print(f"SRAM {macro}: {got}")
        if got != want:
            failures.append(f"{macro} is clocked from {got}, in synthesis from {want}")
    if not expected:
        failures.append(f"no SRAM in {args.reference}")
    for failure in failures:
        print(f"FAIL SRAM clocks: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS SRAM clocks: all {len(expected)} behind the same gate as in synthesis")


if __name__ == "__main__":
    main()
