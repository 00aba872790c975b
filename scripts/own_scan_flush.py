#!/usr/bin/env python3
"""Scan flush: trace the chains of a flat netlist, then judge the shift simulation."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist  # noqa: E402

CHAINS = 16
PATTERN_BITS = 256


def trace_chain(netlist, chain):
    net = netlist.resolve(f"scan_in[{chain}]")
    end = netlist.resolve(f"scan_out[{chain}]")
    flops = 0
    inversions = 0
    repeaters = 0
    seen = set()
    while True:
        # walk buffers and inverters from this net to the next SI pin or to scan_out
        frontier = [(net, 0, 0)]
        found = []
        reached_end = None
        while frontier:
            current, inverted, passed = frontier.pop()
            if current == end:
                reached_end = (inverted, passed)
            for cell, pin in netlist.loads(current):
                master = netlist.cells[cell]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append((cell, inverted, passed))
                elif own_netlist.REPEATERS.match(master) and pin == "A":
                    output = netlist.pins[cell].get("Y")
                    if output:
                        inverts = bool(own_netlist.INVERTERS.match(master))
                        frontier.append((netlist.resolve(output), inverted ^ inverts, passed + 1))
        if reached_end is not None and not found:
            return flops, (flops + inversions + reached_end[0]) % 2, repeaters + reached_end[1], None
        if len(found) != 1:
            where = "scan_in" if flops == 0 else f"flop {flops}"
            return flops, 0, repeaters, f"chain {chain}: {len(found)} scan inputs follow {where}"
        cell, inverted, passed = found[0]
        if cell in seen:
            return flops, 0, repeaters, f"chain {chain}: loop at {cell}"
        seen.add(cell)
        flops += 1
        inversions += inverted
        repeaters += passed
        net = netlist.resolve(netlist.pins[cell]["QN"])


def trace(args):
    netlist = own_netlist.Netlist(args.netlist)
    for chain in range(CHAINS):
        if f"scan_in[{chain}]" not in netlist.ports or f"scan_out[{chain}]" not in netlist.ports:
            sys.exit(f"FAIL scan flush: {args.netlist} has no scan_in[{chain}] or scan_out[{chain}]")

    lines = []
    errors = []
    lengths = []
    repeaters = 0
    for chain in range(CHAINS):
        length, invert, passed, error = trace_chain(netlist, chain)
        if error:
            errors.append(error)
        lengths.append(length)
        repeaters += passed
        lines.append(f"+length{chain}={length}")
        lines.append(f"+invert{chain}={invert}")

    scan_flops = sum(1 for master in netlist.cells.values() if master.startswith("SDFH"))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"traced chain lengths: {' '.join(map(str, lengths))}")
    print(f"scan flops on chains {sum(lengths)} of {scan_flops}")
    print(f"buffers and inverters on the chains {repeaters}")
    if errors or sum(lengths) != scan_flops:
        for error in errors:
            print(f"FAIL {error}")
        if sum(lengths) != scan_flops:
            print(f"FAIL {scan_flops - sum(lengths)} scan flops are on no chain")
        sys.exit(1)


def judge(args):
    expected = {}
    for line in open(args.trace):
        match = re.match(r"\+length(\d+)=(\d+)", line)
        if match:
            expected[int(match.group(1))] = int(match.group(2))

    results = {}
    finished = False
    if os.path.exists(args.log):
        for line in open(args.log):
            match = re.match(r"CHAIN (\d+) length (\d+) invert (\d) compared (\d+) errors (\d+)", line)
            if match:
                chain, length, _, compared, errors = map(int, match.groups())
                results[chain] = (length, compared, errors)
            finished |= line.startswith("SCAN FLUSH DONE")

    failures = []
    if not finished:
        failures.append(f"the shift simulation did not finish, see {args.log}")
    for chain in range(CHAINS):
        if chain not in results:
            failures.append(f"chain {chain}: no result")
            continue
        length, compared, errors = results[chain]
        if length != expected.get(chain):
            failures.append(f"chain {chain}: simulated with {length} flops, traced {expected.get(chain)}")
        if compared != PATTERN_BITS or errors:
            failures.append(f"chain {chain}: {errors} of {compared} shifted bits wrong")

    lengths = [results.get(chain, (0, 0, 0))[0] for chain in range(CHAINS)]
    bad = sum(results.get(chain, (0, 0, 1))[2] for chain in range(CHAINS))
    print(f"FIGURE scan_chain_lengths {' '.join(map(str, lengths))}")
    print(f"FIGURE scan_flush_errors {bad}")

    # the stitch stage prints its own lengths, which must agree with the netlist
    if args.stitch_log and os.path.exists(args.stitch_log):
        for line in open(args.stitch_log):
            if line.startswith("scan chain lengths:"):
                reported = [int(value) for value in line.split(":")[1].split()]
                if reported != lengths:
                    print(f"note: the stitch log reports {' '.join(map(str, reported))}")

    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        print("FAIL scan flush")
        sys.exit(1)
    print(f"PASS scan flush: {PATTERN_BITS} bits through each of {CHAINS} chains")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("output")
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("log")
    judge_parser.add_argument("trace")
    judge_parser.add_argument("--stitch-log")
    args = parser.parse_args()

    if args.command == "trace":
        if not os.path.exists(args.netlist):
            sys.exit(f"FAIL scan flush: no netlist at {args.netlist}")
        print(f"input: {args.netlist}")
        trace(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
