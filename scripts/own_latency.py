#!/usr/bin/env python3
"""Latency constancy over every bench run, from the runs' FIGURE lines."""
import argparse
import json
import os
import re
import sys

MAX_LATENCY = 1024
MAX_SPREAD = 0


def run_name(plusargs):
    return re.sub(r" \+", ",", plusargs.strip()).lstrip("+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", help="folder with run.NAME.log for every bench run")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    runs = json.load(open(args.design))["bench"]["plusargs"]
    failures = []
    lows = []
    highs = []
    for plusargs in runs:
        name = run_name(plusargs)
        path = os.path.join(args.logs, f"run.{name}.log")
        if not os.path.exists(path):
            failures.append(f"{name}: no log at {path}")
            continue
        figures = {}
        verdict = "no verdict"
        for line in open(path, errors="replace"):
            match = re.match(r"FIGURE (latency_m(?:in|ax)_cycles) (-?\d+)", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            if line.startswith("BENCH "):
                verdict = line.strip()
        if len(figures) != 2:
            failures.append(f"{name}: no latency figures ({verdict})")
            continue
        low, high = figures["latency_min_cycles"], figures["latency_max_cycles"]
        lows.append(low)
        highs.append(high)
        print(f"{name:28s} latency {low} to {high} cycles, {verdict}")

    if lows:
        spread = max(highs) - min(lows)
        print(f"FIGURE latency_min_cycles {min(lows)}")
        print(f"FIGURE latency_max_cycles {max(highs)}")
        print(f"FIGURE latency_spread_cycles {spread}")
        if spread > MAX_SPREAD:
            failures.append(f"latency spread {spread} cycles over all runs, bar {MAX_SPREAD}")
        if max(highs) > MAX_LATENCY:
            failures.append(f"latency {max(highs)} cycles, bar {MAX_LATENCY}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("FAIL latency constancy")
        sys.exit(1)
    print(f"PASS latency constancy: {len(lows)} runs, every unit at {max(highs)} cycles")


if __name__ == "__main__":
    main()
