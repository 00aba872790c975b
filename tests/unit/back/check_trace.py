#!/usr/bin/env python3
"""Compare the back's stage trace with the model's SAO and ALF planes."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import gen_cases, stream  # noqa: E402


def block_sums(frame, luma):
    """Gradient sums of every 4x4 block, as the model's classification forms them."""
    import numpy as np
    from model.alf import LUMA_VB, vb_position
    height, width = luma.shape
    vb = vb_position(frame, 0)
    ys = np.arange(-2, height + 2)
    xs = np.arange(-2, width + 2)
    vb_ext = np.full(ys.shape, -1)
    inside = (ys >= 0) & (ys < height)
    vb_ext[inside] = vb[ys[inside]]
    up = np.where(vb_ext == LUMA_VB, ys, ys - 1)
    down = np.where(vb_ext == LUMA_VB - 1, ys, ys + 1)
    rows = lambda i: np.clip(i, 0, height - 1)
    cols = lambda i: np.clip(i, 0, width - 1)
    center = luma[np.ix_(rows(ys), cols(xs))] * 2
    grads = [np.abs(center - luma[np.ix_(rows(up), cols(xs))] - luma[np.ix_(rows(down), cols(xs))]),
             np.abs(center - luma[np.ix_(rows(ys), cols(xs - 1))] - luma[np.ix_(rows(ys), cols(xs + 1))]),
             np.abs(center - luma[np.ix_(rows(up), cols(xs - 1))] - luma[np.ix_(rows(down), cols(xs + 1))]),
             np.abs(center - luma[np.ix_(rows(up), cols(xs + 1))] - luma[np.ix_(rows(down), cols(xs - 1))])]
    parity = ((ys[:, None] + xs[None, :]) & 1) == 0
    grads = [np.where(parity, g, 0) for g in grads]
    block_rows, block_cols = height // 4, width // 4
    block_y = np.arange(block_rows) * 4
    block_vb = vb[block_y]
    first = np.where(block_vb == LUMA_VB, 2, 0)
    last = np.where(block_vb == LUMA_VB - 4, 6, 8)
    result = []
    for g in grads:
        column_sums = np.zeros((g.shape[0], block_cols), np.int64)
        for dx in range(8):
            column_sums += g[:, dx:dx + 4 * block_cols:4]
        cumulative = np.concatenate([np.zeros((1, block_cols), np.int64), np.cumsum(column_sums, axis=0)])
        result.append(cumulative[(block_y + last)] - cumulative[(block_y + first)])
    return result


def class_of(sums, block_vb):
    from model.tables import ALF_ACTIVITY_CLASS, ALF_TRANSPOSE_TABLE
    sum_v, sum_h, sum_d0, sum_d1 = sums
    scale = 96 if block_vb in (56, 60) else 64
    activity = min(15, max(0, ((sum_v + sum_h) * scale) >> 14))
    class_index = ALF_ACTIVITY_CLASS[activity]
    hv1, hv0, dir_hv = (sum_v, sum_h, 1) if sum_v > sum_h else (sum_h, sum_v, 3)
    d1, d0, dir_d = (sum_d0, sum_d1, 0) if sum_d0 > sum_d1 else (sum_d1, sum_d0, 2)
    if d1 * hv0 > hv1 * d0:
        hvd1, hvd0, main, secondary = d1, d0, dir_d, dir_hv
    else:
        hvd1, hvd0, main, secondary = hv1, hv0, dir_hv, dir_d
    strength = 2 if hvd1 * 2 > 9 * hvd0 else (1 if hvd1 > 2 * hvd0 else 0)
    if strength:
        class_index += (((main & 1) << 1) + strength) * 5
    return class_index, ALF_TRANSPOSE_TABLE[main * 2 + (secondary >> 1)]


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
    sums_model = block_sums(frame, sao[0])
    from model import alf as alf_model
    registers = result["states"][0]
    chroma_alf = [alf_model.alf_chroma(frame, registers, sao[comp], comp) for comp in (1, 2)]
    chroma_cc = [alf_model.ccalf(frame, registers, sao[0], chroma_alf[comp - 1] * 0 + 512, comp) - 512
                 for comp in (1, 2)]
    from model.alf import vb_position
    vb_rows = vb_position(frame, 0)
    pending_sums = []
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
        if parts[0] == "Q":
            got_class = (int(parts[1]), int(parts[2]))
            if pending_sums:
                sums_now, where = pending_sums.pop(0)
                if sums_now is None:
                    continue
                want_class = class_of(sums_now, where[2])
                counts.setdefault("Q", [0, 0])
                counts["Q"][0] += 1
                if got_class != want_class:
                    counts["Q"][1] += 1
                    if counts["Q"][1] <= args.limit:
                        print(f"Q unit ({where[0]},{where[1]}) block {where[3]}: got {got_class} want {want_class} sums {sums_now}")
            continue
        if parts[0] == "K":
            row, col, first_col, block_row, block = map(int, parts[1:6])
            sums = int(parts[6], 16)
            got = tuple((sums >> (16 * i)) & 0xFFFF for i in range(4))
            y0 = 64 * row - 4 + 4 * block_row
            x0 = (0 if first_col else 64 * col - 8) - 8 + 4 * block
            if y0 < 0 or x0 < 0 or x0 >= width or y0 >= height:
                pending_sums.append((None, (row, col, -1, (x0, y0))))
                continue
            want = tuple(int(g[y0 // 4, x0 // 4]) for g in sums_model)
            block_vb = vb_rows[y0]
            pending_sums.append((got, (row, col, block_vb, (x0, y0))))
            key = "K"
            counts.setdefault(key, [0, 0])
            shown.setdefault(key, 0)
            counts[key][0] += 1
            if got != want:
                counts[key][1] += 1
                if shown[key] < args.limit:
                    shown[key] += 1
                    print(f"K unit ({row},{col}) x0 {x0} y0 {y0}: got {got} want {want}")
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
