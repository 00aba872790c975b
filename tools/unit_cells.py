#!/usr/bin/env python3
"""Cells by unit from the cell-usage report of make synth-units."""
import collections
import re
import sys


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("BUF", "HB", "TIE")):
        return "buffer"
    if cell.startswith("fakeram"):
        return "macro"
    return "logic"


def main(path, top):
    text = open(path).read()
    parts = re.split(r"^=== (\S+) ===$", text, flags=re.M)
    if len(parts) < 3:
        sys.exit(f"{path}: no module sections")
    units = collections.defaultdict(collections.Counter)
    for name, body in zip(parts[1::2], parts[2::2]):
        unit = re.sub(r"(__[0-9a-f]+)?(\$v?\d+)?$", "", name.lstrip("\\"))
        units[unit]["variants"] += 1
        for count, cell in re.findall(r"^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7\S*|fakeram\S+)$", body, flags=re.M):
            units[unit][kind(cell)] += int(count)
    columns = ["variants", "flop", "logic", "gate", "buffer", "macro"]
    print("%-22s" % "unit" + "".join("%9s" % column for column in columns))
    # The top's section counts the whole design, its units included.
    if top not in units:
        sys.exit(f"{path}: no section for {top}")
    for unit in sorted(units):
        if unit != top:
            print("%-22s" % unit + "".join("%9d" % units[unit][column] for column in columns))
    print("%-22s" % "whole design" + "".join("%9d" % units[top][column] for column in columns))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
