#!/usr/bin/env python3
"""Four-state reset check: no control output is X or Z once both resets have acted."""
import argparse
import os
import re
import sys

MAX_X_SAMPLES = 0
MIN_CHECKED_CYCLES = 400


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("label")
    parser.add_argument("--input", help="the design file the run needs, named when it is missing")
    args = parser.parse_args()

    name = f"reset check ({args.label})"
    if args.input:
        if not os.path.exists(args.input):
            print(f"FAIL {name}: no design at {args.input}")
            sys.exit(1)
        print(f"input: {args.input}")
    if not os.path.exists(args.log):
        print(f"FAIL {name}: no simulation log at {args.log}")
        sys.exit(1)

    figures = {}
    reports = []
    finished = False
    for line in open(args.log, errors="replace"):
        match = re.match(r"FIGURE (reset_\w+) (\d+)", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        if line.startswith("XSTATE"):
            reports.append(line.rstrip())
        finished |= line.startswith("RESET CHECK DONE")

    if not finished or len(figures) != 2:
        print(f"FAIL {name}: the simulation did not finish, see {args.log}")
        sys.exit(1)

    x_samples = figures["reset_x_samples"]
    checked = figures["reset_checked_cycles"]
    print(f"FIGURE {args.label}_reset_x_samples {x_samples}")
    print(f"FIGURE {args.label}_reset_checked_cycles {checked}")
    for report in reports[:10]:
        print(report)
    if checked < MIN_CHECKED_CYCLES:
        print(f"FAIL {name}: only {checked} cycles checked")
        sys.exit(1)
    if x_samples > MAX_X_SAMPLES:
        print(f"FAIL {name}: {x_samples} samples of a control output were X or Z")
        sys.exit(1)
    print(f"PASS {name}: control outputs known in all {checked} cycles")


if __name__ == "__main__":
    main()
