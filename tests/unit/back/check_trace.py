#!/usr/bin/env python3
"""Compare the back's stage trace (run with +trace) with the model's planes, first picture."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

import numpy as np  # noqa: E402

from model import alf as alf_model  # noqa: E402
from model import gen_cases, stream  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--limit", type=int, default=10)
    args = parser.parse_args()
    case = gen_cases.BUILDERS[args.name]()
    result = gen_cases.simulate(case)
    frame, stages = result["received"][0], result["stages"][0]
    sao, alf = stages["sao"], stages["alf"]
    height, width = sao[0].shape
    registers = result["states"][0]
    chroma_alf = [alf_model.alf_chroma(frame, registers, sao[comp], comp) for comp in (1, 2)]
    # the correction alone: added to mid-grey it never reaches the clip
    chroma_cc = [alf_model.ccalf(frame, registers, sao[0], np.full_like(sao[comp], 512), comp) - 512
                 for comp in (1, 2)]
    trace = ROOT / "build" / "back" / "vectors" / args.name / "trace.txt"
    counts = {"S": [0, 0], "A": [0, 0]}
    shown = {"S": 0, "A": 0}

    def compare(key, got, want, where):
        counts.setdefault(key, [0, 0])
        counts[key][0] += 1
        if got != want:
            counts[key][1] += 1
            if counts[key][1] <= args.limit:
                print(f"{key} {where}: got {got} want {want}")

    for line in trace.read_text().split("\n"):
        if not line:
            continue
        parts = line.split()
        if parts[0] == "F":
            row, col, alf_row, x = map(int, parts[1:5])
            comp = 1 + (alf_row & 1)
            chroma_y = 32 * row - 2 + (alf_row >> 1)
            if chroma_y >= height // 2:
                continue
            correction = int(parts[6], 16)
            correction -= 2048 if correction >= 1024 else 0
            compare("FC", (int(parts[5], 16),), (int(chroma_alf[comp - 1][chroma_y, x // 2]),),
                    f"unit ({row},{col}) comp {comp} x {x // 2} y {chroma_y}")
            compare("CC", (correction,), (int(chroma_cc[comp - 1][chroma_y, x // 2]),),
                    f"unit ({row},{col}) comp {comp} x {x // 2} y {chroma_y}")
            continue
        if parts[0] == "C":
            row, col, alf_row, x = map(int, parts[1:5])
            comp = 1 + (alf_row & 1)
            chroma_y = 32 * row - 2 + (alf_row >> 1)
            if chroma_y >= height // 2:
                continue
            compare("AC", (int(parts[5], 16),), (int(alf[comp][chroma_y, x // 2]),),
                    f"unit ({row},{col}) comp {comp} x {x // 2} y {chroma_y}")
            continue
        if parts[0] == "S":
            row, col, first_col, tick_row, column = map(int, parts[1:6])
            pair = int(parts[7], 16)
            left = 0 if first_col else 64 * col - 8
            x = left - 2 + 2 * column
            y = 64 * row - 6 + tick_row
            left, right, top, bottom = stream.footprint(frame, row, col, 0, "sao")
            if not (top <= y <= bottom and left <= x and x + 1 <= right):
                continue
            got = (pair & 1023, pair >> 10)
            want = (int(sao[0][y, x]), int(sao[0][y, x + 1]))
            key = "S"
            comp = 1 + (tick_row & 1)
            chroma_y = 32 * row - 4 + (tick_row >> 1)
            chroma_x = (0 if first_col else 32 * col - 4) - 1 + column
            left, right, top, bottom = stream.footprint(frame, row, col, 1, "sao")
            if top <= chroma_y <= bottom and left <= chroma_x <= right:
                compare("SC", (int(parts[8], 16),), (int(sao[comp][chroma_y, chroma_x]),),
                        f"unit ({row},{col}) comp {comp} x {chroma_x} y {chroma_y}")
        else:
            row, col, alf_row, x = map(int, parts[1:5])
            pair = int(parts[5], 16)
            y = 64 * row - 4 + alf_row
            got = (pair & 1023, pair >> 10)
            want = (int(alf[0][y, x]), int(alf[0][y, x + 1]))
            key = "A"
        counts[key][0] += 1
        if got != want:
            counts[key][1] += 1
            if shown[key] < args.limit:
                shown[key] += 1
                print(f"{key} unit ({row},{col}) x {x} y {y}: got {got} want {want}")
    for key, (total, bad) in counts.items():
        print(f"{key}: {total} pairs compared, {bad} wrong")


if __name__ == "__main__":
    main()
