#!/usr/bin/env python3
"""Write the stages of one case to build/model/NAME/ and print a unit's footprint streams."""

import argparse
import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from . import gen_cases, stream

ROOT = Path(__file__).resolve().parent.parent
COMPONENTS = ("y", "cb", "cr")


def footprint_stream(frame, planes, row, col):
    """Luma pairs, then chroma samples (Cb row, Cr row) in the order the front emits them."""
    lines = []
    left, right, top, bottom = stream.footprint(frame, row, col, 0, planes["stage"])
    luma = planes["data"][0]
    for y in range(top, bottom + 1):
        for x in range(left, right + 1, 2):
            pair = int(luma[y, x]) | (int(luma[y, x + 1]) << 10)
            lines.append(f"L {x:4d} {y:4d} {pair:05x}")
    left, right, top, bottom = stream.footprint(frame, row, col, 1, planes["stage"])
    for y in range(top, bottom + 1):
        for comp in (1, 2):
            for x in range(left, right + 1):
                lines.append(f"{COMPONENTS[comp].upper()} {x:4d} {y:4d} {int(planes['data'][comp][y, x]):03x}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(gen_cases.BUILDERS))
    parser.add_argument("--picture", type=int, default=0)
    parser.add_argument("--unit", type=int, nargs=2, metavar=("ROW", "COL"), default=None,
                        help="unit whose footprint streams are printed (default: last unit)")
    parser.add_argument("--text", action="store_true", help="also write the planes as text")
    args = parser.parse_args()

    case = gen_cases.BUILDERS[args.name]()
    result = gen_cases.simulate(case)
    folder = ROOT / "build" / "model" / args.name
    folder.mkdir(parents=True, exist_ok=True)

    for picture, (frame, stages) in enumerate(zip(result["received"], result["stages"])):
        named = {"input": frame.planes, "deblocked": stages["deblocked"], "sao": stages["sao"],
                 "alf": stages["alf"]}
        for stage, planes in named.items():
            for comp, plane in enumerate(planes):
                base = folder / f"picture{picture}_{stage}_{COMPONENTS[comp]}"
                np.save(base.with_suffix(".npy"), plane)
                if args.text:
                    np.savetxt(base.with_suffix(".txt"), plane, fmt="%4d")

    frame = result["received"][args.picture]
    stages = result["stages"][args.picture]
    row, col = args.unit if args.unit else (frame.ctu_rows - 1, frame.ctu_cols - 1)
    for stage in ("deblocked", "sao"):
        lines = footprint_stream(frame, {"stage": stage, "data": stages[stage]}, row, col)
        path = folder / f"picture{args.picture}_unit{row}_{col}_{stage}.txt"
        path.write_text("\n".join(lines) + "\n")
        bounds = [stream.footprint(frame, row, col, comp, stage) for comp in (0, 1)]
        print(f"# {stage} footprint of unit ({row}, {col}): luma {bounds[0]}, chroma {bounds[1]}"
              " (left, right, top, bottom)")
        print("\n".join(lines))
    print(f"# stages written to {folder}", file=sys.stderr)


if __name__ == "__main__":
    main()
