#!/usr/bin/env python3
"""Copy a netlist with one scan chain cut at the input of a buffer in front of an SI pin."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import own_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    netlist = own_netlist.Netlist(args.netlist)
    # a hold buffer if there is one
    candidates = []
    for cell, master in netlist.cells.items():
        if not own_netlist.REPEATERS.match(master) or "Y" not in netlist.pins[cell]:
            continue
        loads = netlist.loads(netlist.pins[cell]["Y"])
        if any(pin == "SI" and netlist.cells[load].startswith("SDFH") for load, pin in loads):
            candidates.append(cell)
    if not candidates:
        sys.exit("no buffer or inverter drives an SI pin")
    victim = next((cell for cell in candidates if netlist.cells[cell].startswith("HB")), candidates[0])

    # tie the buffer's input low in the copy
    text = open(args.netlist).read()
    start = re.search(r"\s" + re.escape(victim) + r"\s*\(", text).start()
    end = text.index(";", start)
    instance = re.sub(r"\.A\s*\([^()]*\)", ".A(1'b0)", text[start:end], count=1)
    with open(args.output, "w") as handle:
        handle.write(text[:start] + instance + text[end:])
    print(f"cut: {netlist.cells[victim]} {victim} has its input tied low")


if __name__ == "__main__":
    main()
