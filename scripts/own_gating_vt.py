#!/usr/bin/env python3
"""Share of flops behind a clock gate and share of SLVT cells in a netlist."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist  # noqa: E402

MIN_GATED_PCT = 90.0
MAX_SLVT_PCT = 25.0


def clock_source(netlist, net, cache):
    """Walk up from a clock pin's net through buffers and inverters to what drives it."""
    path = []
    source = None
    for _ in range(64):
        if net in cache:
            source = cache[net]
            break
        path.append(net)
        driver = netlist.driver(net)
        if driver is None:
            source = "port" if net in netlist.ports else "undriven"
            break
        cell, _ = driver
        master = netlist.cells[cell]
        if own_netlist.is_clock_gate(master):
            source = "gate"
            break
        if own_netlist.REPEATERS.match(master) and "A" in netlist.pins[cell]:
            net = netlist.resolve(netlist.pins[cell]["A"])
            continue
        source = "logic"
        break
    for visited in path:
        cache[visited] = source
    return source


def measure(path):
    netlist = own_netlist.Netlist(path)
    cache = {}
    flops = 0
    gated = 0
    sources = {}
    cells = 0
    slvt = 0
    for name, master in netlist.cells.items():
        flavor = own_netlist.flavor(master)
        if flavor is None or own_netlist.is_physical(master):
            continue
        cells += 1
        slvt += flavor == "SL"
        if own_netlist.is_flop(master):
            flops += 1
            clock = netlist.pins[name].get("CLK")
            source = clock_source(netlist, netlist.resolve(clock), cache) if clock else "unconnected"
            sources[source] = sources.get(source, 0) + 1
            gated += source == "gate"
    return flops, gated, cells, slvt, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LABEL=PATH")
    args = parser.parse_args()

    failures = []
    for entry in args.netlists:
        label, _, path = entry.partition("=")
        if not os.path.exists(path):
            failures.append(f"{label}: no netlist at {path}")
            continue
        flops, gated, cells, slvt, sources = measure(path)
        if flops == 0 or cells == 0:
            failures.append(f"{label}: no flops or cells found in {path}")
            continue
        gated_pct = 100.0 * gated / flops
        slvt_pct = 100.0 * slvt / cells
        print(f"FIGURE {label}_gated_flops_pct {gated_pct:.2f}")
        print(f"FIGURE {label}_slvt_cells_pct {slvt_pct:.2f}")
        print(f"{label}: {gated} of {flops} flops gated, clock sources "
              + ", ".join(f"{key} {value}" for key, value in sorted(sources.items()))
              + f", {slvt} SLVT of {cells} cells")
        if gated_pct < MIN_GATED_PCT:
            failures.append(f"{label}: {gated_pct:.2f}% of flops gated, under {MIN_GATED_PCT:.0f}%")
        if slvt_pct > MAX_SLVT_PCT:
            failures.append(f"{label}: {slvt_pct:.2f}% of cells SLVT, over {MAX_SLVT_PCT:.0f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("FAIL clock gating and Vt share")
        sys.exit(1)
    print("PASS clock gating and Vt share")


if __name__ == "__main__":
    main()
