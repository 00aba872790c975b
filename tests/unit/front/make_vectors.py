#!/usr/bin/env python3
"""Expected deblocked footprint streams of one test case, for the front testbench."""

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import gen_cases, stream  # noqa: E402


def footprint_lines(frame, planes, row, col):
    luma, chroma = [], []
    left, right, top, bottom = stream.footprint(frame, row, col, 0, "deblocked")
    for y in range(top, bottom + 1):
        for x in range(left, right + 1, 2):
            luma.append(int(planes[0][y, x]) | (int(planes[0][y, x + 1]) << 10))
    left, right, top, bottom = stream.footprint(frame, row, col, 1, "deblocked")
    for y in range(top, bottom + 1):
        for comp in (1, 2):
            for x in range(left, right + 1):
                chroma.append(int(planes[comp][y, x]))
    return luma, chroma


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(gen_cases.BUILDERS))
    parser.add_argument("--out", default=str(ROOT / "build" / "front"))
    args = parser.parse_args()

    case = gen_cases.BUILDERS[args.name]()
    result = gen_cases.simulate(case)
    folder = Path(args.out) / args.name
    folder.mkdir(parents=True, exist_ok=True)

    luma_lines, chroma_lines, pictures, units = [], [], [], []
    for frame, stages in zip(result["received"], result["stages"]):
        pictures.append(f"{(frame.height << 16) | frame.width:08x}")
        for row, col in stream.units_of(frame):
            luma, chroma = footprint_lines(frame, stages["deblocked"], row, col)
            luma_lines += [f"{value | ((index == len(luma) - 1) << 20):06x}" for index, value in enumerate(luma)]
            chroma_lines += [f"{value | ((index == len(chroma) - 1) << 10):04x}" for index, value in enumerate(chroma)]
            last_col = col == frame.ctu_cols - 1
            last_row = row == frame.ctu_rows - 1
            units.append(f"{(last_row << 1) | last_col:x}")

    for name in ("rec.hex", "side.hex"):
        shutil.copyfile(ROOT / "tests" / "cases" / args.name / name, folder / name)
    (folder / "dbl.hex").write_text("\n".join(luma_lines + ["800000"]) + "\n")
    (folder / "dbc.hex").write_text("\n".join(chroma_lines + ["8000"]) + "\n")
    (folder / "pictures.hex").write_text("\n".join(pictures + ["80000000"]) + "\n")
    (folder / "places.hex").write_text("\n".join(units + ["8"]) + "\n")
    print(f"{args.name}: {len(pictures)} pictures, {len(units)} units, "
          f"{len(luma_lines)} luma pairs, {len(chroma_lines)} chroma samples")


if __name__ == "__main__":
    main()
