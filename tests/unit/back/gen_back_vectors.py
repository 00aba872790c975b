#!/usr/bin/env python3
"""Write the back's unit-bench vectors for one case from the reference model."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import gen_cases, stream  # noqa: E402


def ctb_word(frame, row, col):
    if row < 0 or col < 0:
        return 0
    h0, h1, h2, _ = frame.ctbs[row][col].words()
    return h0 | (h1 << 64) | (h2 << 128)


def write(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(gen_cases.BUILDERS))
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "back" / "vectors")
    args = parser.parse_args()

    case = gen_cases.BUILDERS[args.name]()
    result = gen_cases.simulate(case)
    folder = args.out / args.name
    folder.mkdir(parents=True, exist_ok=True)

    units, luma, chroma, expected, sets, buses = [], [], [], [], [], []
    for picture, (frame, stages, state) in enumerate(
            zip(result["received"], result["stages"], result["states"])):
        for entry in state.luma_sets:
            sets.append(f"{(entry or 0):030x}")
        alt = sum(word << (32 * i) for i, word in enumerate(state.chroma_alt))
        cc = sum(word << (32 * i) for i, word in enumerate(state.ccalf))
        buses.append(f"{(alt | (cc << 512)):0256x}")

        deblocked = stages["deblocked"]
        for row, col in stream.units_of(frame):
            left, right, top, bottom = stream.footprint(frame, row, col, 0, "deblocked")
            pairs = 0
            for y in range(top, bottom + 1):
                for x in range(left, right + 1, 2):
                    luma.append(f"{int(deblocked[0][y, x]) | (int(deblocked[0][y, x + 1]) << 10):05x}")
                    pairs += 1
            left, right, top, bottom = stream.footprint(frame, row, col, 1, "deblocked")
            samples = 0
            for y in range(top, bottom + 1):
                for comp in (1, 2):
                    for x in range(left, right + 1):
                        chroma.append(f"{int(deblocked[comp][y, x]):03x}")
                        samples += 1
            ctbs = (ctb_word(frame, row, col) | (ctb_word(frame, row, col - 1) << 192)
                    | (ctb_word(frame, row - 1, col) << 384)
                    | (ctb_word(frame, row - 1, col - 1) << 576))
            last = int(row == frame.ctu_rows - 1 and col == frame.ctu_cols - 1)
            descriptor = (ctbs | (col << 768) | (row << 774) | (frame.height << 780)
                          | (frame.width << 793) | (samples << 806) | (pairs << 822)
                          | (picture << 838) | (last << 846))
            units.append(f"{descriptor:0212x}")
            beats = stream.region_beats(frame, stages["alf"], row, col)
            for position, (comp, data) in enumerate(beats):
                line = stream.flt_line(comp, int(position == len(beats) - 1), data)
                expected.append(line if isinstance(line, str) else f"{line:041x}")

    write(folder / "units.hex", units + ["f" * 212])
    write(folder / "dbl.hex", luma)
    write(folder / "dbc.hex", chroma)
    write(folder / "flt.hex", expected + ["8" + "0" * 40])
    write(folder / "sets.hex", sets)
    write(folder / "buses.hex", buses)
    print(f"{args.name}: {len(units)} units, {len(luma)} pairs, {len(chroma)} chroma, "
          f"{len(expected)} beats")


if __name__ == "__main__":
    main()
