#!/usr/bin/env python3
"""Fails unless every count in the final checks summary is zero."""

import sys


def main(path):
    counts = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if len(words) == 2:
                counts[words[0]] = int(words[1])
    expected = ("drc_markers", "antenna_violations", "unrouted_nets")
    missing = [name for name in expected if name not in counts]
    failed = {name: count for name, count in counts.items() if count != 0}
    for name in missing:
        print(f"route check: {name} missing from {path}")
    for name, count in failed.items():
        print(f"route check: {name} is {count}")
    if missing or failed:
        sys.exit(1)
    print("route check: " + ", ".join(f"{name} 0" for name in expected))


if __name__ == "__main__":
    main(sys.argv[1])
