#!/usr/bin/env python3
"""Copy the bench logs with one run's margin figure removed, or with one unit's margin made negative."""
import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("no-figure", "negative"))
    parser.add_argument("logs", help="folder with run.NAME.log for every bench run")
    parser.add_argument("output")
    parser.add_argument("--run", default="test=basic")
    parser.add_argument("--margin", type=int, default=-2)
    args = parser.parse_args()

    source = os.path.join(args.logs, f"run.{args.run}.log")
    if not os.path.exists(source):
        sys.exit(f"no log at {source}")
    if os.path.exists(args.output):
        shutil.rmtree(args.output)
    os.makedirs(args.output)
    for name in os.listdir(args.logs):
        if name.startswith("run.") and name.endswith(".log"):
            shutil.copy(os.path.join(args.logs, name), args.output)

    lines = open(source, errors="replace").read().splitlines(keepends=True)
    if args.kind == "no-figure":
        kept = [line for line in lines if not line.startswith("FIGURE latency_margin_min_cycles ")]
        print(f"{args.run}: {len(lines) - len(kept)} margin figure lines removed")
    else:
        # the bottom-right unit, the tightest one, is made late
        index = next((i for i, line in enumerate(lines)
                      if line.startswith("MARGIN ") and "bottom-right" in line),
                     next(i for i, line in enumerate(lines) if line.startswith("MARGIN ")))
        lines[index] = re.sub(r"margin -?\d+", f"margin {args.margin}", lines[index])
        kept = [re.sub(r"^FIGURE latency_margin_min_cycles -?\d+", f"FIGURE latency_margin_min_cycles {args.margin}",
                       line) for line in lines]
        print(f"{args.run}: {lines[index].strip()}")
    with open(os.path.join(args.output, os.path.basename(source)), "w") as handle:
        handle.writelines(kept)


if __name__ == "__main__":
    main()
