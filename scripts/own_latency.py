#!/usr/bin/env python3
"""Latency constancy and latency margin over every bench run, from the runs' FIGURE and MARGIN lines."""
import argparse
import json
import os
import re
import sys

MAX_LATENCY = 1024
MAX_SPREAD = 0
MIN_MARGIN = 0

LATENCY_FIGURES = ("latency_min_cycles", "latency_max_cycles")
MARGIN_FIGURES = ("latency_margin_min_cycles", "latency_margin_units",
                  "latency_margin_bottom_right_units", "latency_margin_probe_errors")
MARGIN_LINE = re.compile(r"MARGIN unit (-?\d+)(.*) ready (-?\d+) margin (-?\d+)\s*$")


def run_name(plusargs):
    return re.sub(r" \+", ",", plusargs.strip()).lstrip("+")


def read_log(path):
    figures = {}
    units = []
    verdict = "no verdict"
    for line in open(path, errors="replace"):
        match = re.match(r"FIGURE (\w+) (-?\d+)\s*$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        match = MARGIN_LINE.match(line)
        if match:
            units.append({
                "unit": int(match.group(1)),
                "place": match.group(2).strip(),
                "ready": int(match.group(3)),
                "margin": int(match.group(4)),
                "corner": "bottom-right" in match.group(2),
            })
        if line.startswith("BENCH "):
            verdict = line.strip()
    return figures, units, verdict


def describe(run, unit):
    place = f", {unit['place']}" if unit["place"] else ""
    return f"{run}, unit {unit['unit']}{place}, ready {unit['ready']} cycles after the pulse"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", help="folder with run.NAME.log for every bench run")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    runs = json.load(open(args.design))["bench"]["plusargs"]
    failures = []
    lows = []
    highs = []
    tightest = []
    corners = []
    units_total = 0
    for plusargs in runs:
        name = run_name(plusargs)
        path = os.path.join(args.logs, f"run.{name}.log")
        if not os.path.exists(path):
            failures.append(f"{name}: no log at {path}")
            continue
        figures, units, verdict = read_log(path)

        if all(figure in figures for figure in LATENCY_FIGURES):
            low, high = figures["latency_min_cycles"], figures["latency_max_cycles"]
            lows.append(low)
            highs.append(high)
            latency = f"latency {low} to {high} cycles"
        else:
            failures.append(f"{name}: no latency figures ({verdict})")
            latency = "no latency figures"

        missing = [figure for figure in MARGIN_FIGURES if figure not in figures]
        if missing:
            failures.append(f"{name}: no {', '.join(missing)}")
            print(f"{name:28s} {latency}, no margin figures, {verdict}")
            continue
        if figures["latency_margin_probe_errors"] > 0:
            failures.append(f"{name}: {figures['latency_margin_probe_errors']} probe errors")
        if figures["latency_margin_units"] != len(units):
            failures.append(f"{name}: {len(units)} MARGIN lines against latency_margin_units "
                            f"{figures['latency_margin_units']}")
        if not units:
            failures.append(f"{name}: no unit margins")
            print(f"{name:28s} {latency}, no unit margins, {verdict}")
            continue

        low_unit = min(units, key=lambda unit: unit["margin"])
        if figures["latency_margin_min_cycles"] != low_unit["margin"]:
            failures.append(f"{name}: latency_margin_min_cycles {figures['latency_margin_min_cycles']} "
                            f"against {low_unit['margin']} in the MARGIN lines")
        units_total += len(units)
        tightest.append((low_unit["margin"], name, low_unit))
        corners.extend((unit["margin"], name, unit) for unit in units if unit["corner"])
        print(f"{name:28s} {latency}, margin at least {low_unit['margin']} over {len(units)} units, {verdict}")

    if lows:
        spread = max(highs) - min(lows)
        print(f"FIGURE latency_min_cycles {min(lows)}")
        print(f"FIGURE latency_max_cycles {max(highs)}")
        print(f"FIGURE latency_spread_cycles {spread}")
        if spread > MAX_SPREAD:
            failures.append(f"latency spread {spread} cycles over all runs, bar {MAX_SPREAD}")
        if max(highs) > MAX_LATENCY:
            failures.append(f"latency {max(highs)} cycles, bar {MAX_LATENCY}")

    if tightest:
        margin, name, unit = min(tightest, key=lambda entry: entry[0])
        print(f"FIGURE latency_margin_min_cycles {margin}")
        print(f"FIGURE latency_margin_units {units_total}")
        print(f"least margin: {describe(name, unit)}")
        if margin < MIN_MARGIN:
            failures.append(f"latency margin {margin} cycles ({describe(name, unit)}), bar {MIN_MARGIN}")
    if corners:
        margin, name, unit = min(corners, key=lambda entry: entry[0])
        print(f"FIGURE latency_margin_bottom_right_min_cycles {margin}")
        print(f"FIGURE latency_margin_bottom_right_units {len(corners)}")
        print(f"least bottom-right margin: {describe(name, unit)}")
        widest = max(corners, key=lambda entry: entry[0])
        print(f"most bottom-right margin: {widest[0]} cycles, {describe(widest[1], widest[2])}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("FAIL latency constancy and margin")
        sys.exit(1)
    print(f"PASS latency constancy and margin: {len(lows)} runs, every unit at {max(highs)} cycles, "
          f"{units_total} units with at least {min(entry[0] for entry in tightest)} cycles to spare")


if __name__ == "__main__":
    main()
