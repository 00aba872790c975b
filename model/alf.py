"""Adaptive loop filter and CC-ALF, ITU-T H.266 clause 8.8.5, for 10-bit 4:2:0 pictures."""

import numpy as np

from .fields import CTU
from .tables import (ALF_ACTIVITY_CLASS, ALF_CLIP_10BIT, ALF_TRANSPOSE_ORDER,
                     ALF_TRANSPOSE_TABLE)

# tap offsets (dy, dx) of each coefficient, each with its mirror at (-dy, -dx)
LUMA_TAPS = ((3, 0), (2, 1), (2, 0), (2, -1), (1, 2), (1, 1), (1, 0), (1, -1), (1, -2),
             (0, 3), (0, 2), (0, 1))
CHROMA_TAPS = ((2, 0), (1, 1), (1, 0), (1, -1), (0, 2), (0, 1))
CCALF_TAPS = ((-1, 0), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1), (2, 0))

LUMA_VB = 60
CHROMA_VB = 30


def vb_position(frame, comp):
    """Row position inside its CTB for rows whose CTU row has a virtual boundary, else -1.

    The virtual boundary is dropped for the last CTU row when that row holds no more
    than CtbSizeY - 4 luma rows (applyAlfLineBufBoundary = 0).
    """
    scale = 1 if comp == 0 else 2
    size = CTU // scale
    height = frame.height // scale
    rows = np.arange(height)
    position = rows % size
    last_row_start = (frame.ctu_rows - 1) * CTU
    if frame.height - last_row_start <= CTU - 4:
        position = np.where(rows * scale >= last_row_start, -1, position)
    return position


def clamp_rows(rows, offset, vb, vb_pos):
    """Source row of tap offset for every output row, after the virtual-boundary padding."""
    limit = np.full(rows.shape, 8)
    above = (vb >= 0) & (vb < vb_pos)
    below = vb >= vb_pos
    limit = np.where(above, vb_pos - 1 - vb, limit)
    limit = np.where(below, vb - vb_pos, limit)
    limit = np.maximum(limit, 0)
    reach = np.minimum(abs(offset), limit)
    return rows + np.sign(offset) * reach


def near_vb(vb, vb_pos):
    return (vb == vb_pos - 1) | (vb == vb_pos)


# luma classification

def classify(frame, luma):
    height, width = luma.shape
    vb = vb_position(frame, 0)

    ys = np.arange(-2, height + 2)
    xs = np.arange(-2, width + 2)
    vb_ext = np.full(ys.shape, -1)
    inside = (ys >= 0) & (ys < height)
    vb_ext[inside] = vb[ys[inside]]
    up = np.where(vb_ext == LUMA_VB, ys, ys - 1)
    down = np.where(vb_ext == LUMA_VB - 1, ys, ys + 1)

    def rows(index):
        return np.clip(index, 0, height - 1)

    def cols(index):
        return np.clip(index, 0, width - 1)

    center = luma[np.ix_(rows(ys), cols(xs))] * 2
    vertical = np.abs(center - luma[np.ix_(rows(up), cols(xs))] - luma[np.ix_(rows(down), cols(xs))])
    horizontal = np.abs(center - luma[np.ix_(rows(ys), cols(xs - 1))]
                        - luma[np.ix_(rows(ys), cols(xs + 1))])
    diagonal0 = np.abs(center - luma[np.ix_(rows(up), cols(xs - 1))]
                       - luma[np.ix_(rows(down), cols(xs + 1))])
    diagonal1 = np.abs(center - luma[np.ix_(rows(up), cols(xs + 1))]
                       - luma[np.ix_(rows(down), cols(xs - 1))])
    parity = ((ys[:, None] + xs[None, :]) & 1) == 0
    gradients = [np.where(parity, g, 0) for g in (vertical, horizontal, diagonal0, diagonal1)]

    block_rows, block_cols = height // 4, width // 4
    block_y = np.arange(block_rows) * 4
    block_vb = vb[block_y]
    first = np.where(block_vb == LUMA_VB, 2, 0)
    last = np.where(block_vb == LUMA_VB - 4, 6, 8)

    sums = []
    for g in gradients:
        column_sums = np.zeros((g.shape[0], block_cols), np.int64)
        for dx in range(8):
            column_sums += g[:, dx:dx + 4 * block_cols:4]
        cumulative = np.concatenate([np.zeros((1, block_cols), np.int64),
                                     np.cumsum(column_sums, axis=0)])
        sums.append(cumulative[(block_y + last)] - cumulative[(block_y + first)])
    sum_v, sum_h, sum_d0, sum_d1 = sums

    scale = np.where((block_vb == LUMA_VB) | (block_vb == LUMA_VB - 4), 96, 64)[:, None]
    activity = np.clip(((sum_v + sum_h) * scale) >> 14, 0, 15)
    class_index = np.array(ALF_ACTIVITY_CLASS)[activity]

    hv1 = np.where(sum_v > sum_h, sum_v, sum_h)
    hv0 = np.where(sum_v > sum_h, sum_h, sum_v)
    dir_hv = np.where(sum_v > sum_h, 1, 3)
    d1 = np.where(sum_d0 > sum_d1, sum_d0, sum_d1)
    d0 = np.where(sum_d0 > sum_d1, sum_d1, sum_d0)
    dir_d = np.where(sum_d0 > sum_d1, 0, 2)

    diagonal_wins = d1 * hv0 > hv1 * d0
    hvd1 = np.where(diagonal_wins, d1, hv1)
    hvd0 = np.where(diagonal_wins, d0, hv0)
    main = np.where(diagonal_wins, dir_d, dir_hv)
    secondary = np.where(diagonal_wins, dir_hv, dir_d)

    strength = np.where(hvd1 * 2 > 9 * hvd0, 2, np.where(hvd1 > 2 * hvd0, 1, 0))
    class_index = class_index + np.where(strength > 0, (((main & 1) << 1) + strength) * 5, 0)
    transpose = np.array(ALF_TRANSPOSE_TABLE)[main * 2 + (secondary >> 1)]
    return class_index, transpose


# filtering

def filter_plane(samples, coeffs, clips, taps, vb, vb_pos):
    """Diamond filter with clipping; coeffs and clips are per sample (H, W, taps)."""
    height, width = samples.shape
    rows = np.arange(height)
    cols = np.arange(width)
    total = np.zeros((height, width), np.int64)
    for k, (dy, dx) in enumerate(taps):
        forward = np.clip(clamp_rows(rows, dy, vb, vb_pos), 0, height - 1)
        backward = np.clip(clamp_rows(rows, -dy, vb, vb_pos), 0, height - 1)
        right = np.clip(cols + dx, 0, width - 1)
        left = np.clip(cols - dx, 0, width - 1)
        limit = clips[..., k]
        pair = (np.clip(samples[np.ix_(forward, right)] - samples, -limit, limit)
                + np.clip(samples[np.ix_(backward, left)] - samples, -limit, limit))
        total += coeffs[..., k] * pair
    shift = np.where(near_vb(vb, vb_pos), 10, 7)[:, None]
    return np.clip(samples + ((total + (1 << (shift - 1))) >> shift), 0, 1023)


def expand(table, factor):
    return np.repeat(np.repeat(table, factor, axis=0), factor, axis=1)


def alf_luma(frame, registers, luma):
    height, width = luma.shape
    class_index, transpose = classify(frame, luma)
    block_rows, block_cols = class_index.shape
    coeffs = np.zeros((block_rows, block_cols, 12), np.int64)
    clips = np.zeros((block_rows, block_cols, 12), np.int64)
    enabled = np.zeros((block_rows, block_cols), bool)
    cache = {}
    for by in range(block_rows):
        for bx in range(block_cols):
            ctb = frame.ctb_at(4 * bx, 4 * by)
            if not ctb.alf_luma:
                continue
            enabled[by, bx] = True
            key = (ctb.alf_luma_set, int(class_index[by, bx]), int(transpose[by, bx]))
            if key not in cache:
                coeff, clip = registers.luma_filter(key[0], key[1])
                order = ALF_TRANSPOSE_ORDER[key[2]]
                cache[key] = ([coeff[i] for i in order], [ALF_CLIP_10BIT[clip[i]] for i in order])
            coeffs[by, bx], clips[by, bx] = cache[key]
    filtered = filter_plane(luma, expand(coeffs, 4), expand(clips, 4), LUMA_TAPS,
                            vb_position(frame, 0), LUMA_VB)
    return np.where(expand(enabled, 4), filtered, luma), (class_index, transpose)


def ctb_chroma_maps(frame):
    size = CTU // 2
    height, width = frame.height // 2, frame.width // 2
    rows = np.arange(height) // size
    cols = np.arange(width) // size
    return rows, cols


def alf_chroma(frame, registers, chroma, comp):
    height, width = chroma.shape
    ctb_rows, ctb_cols = ctb_chroma_maps(frame)
    coeff_table = np.zeros((frame.ctu_rows, frame.ctu_cols, 6), np.int64)
    clip_table = np.zeros((frame.ctu_rows, frame.ctu_cols, 6), np.int64)
    enabled_table = np.zeros((frame.ctu_rows, frame.ctu_cols), bool)
    for r in range(frame.ctu_rows):
        for c in range(frame.ctu_cols):
            ctb = frame.ctbs[r][c]
            on = ctb.alf_cb if comp == 1 else ctb.alf_cr
            alternative = ctb.alf_cb_alt if comp == 1 else ctb.alf_cr_alt
            coeff, clip = registers.chroma_filter(alternative)
            coeff_table[r, c] = coeff
            clip_table[r, c] = [ALF_CLIP_10BIT[i] for i in clip]
            enabled_table[r, c] = bool(on)
    coeffs = coeff_table[ctb_rows][:, ctb_cols]
    clips = clip_table[ctb_rows][:, ctb_cols]
    enabled = enabled_table[ctb_rows][:, ctb_cols]
    filtered = filter_plane(chroma, coeffs, clips, CHROMA_TAPS, vb_position(frame, comp), CHROMA_VB)
    return np.where(enabled, filtered, chroma)


def ccalf(frame, registers, luma, chroma_alf, comp):
    """Cross-component correction from SAO-output luma, added to the chroma ALF output."""
    height, width = chroma_alf.shape
    luma_height, luma_width = luma.shape
    ctb_rows, ctb_cols = ctb_chroma_maps(frame)
    coeff_table = np.zeros((frame.ctu_rows, frame.ctu_cols, 7), np.int64)
    enabled_table = np.zeros((frame.ctu_rows, frame.ctu_cols), bool)
    for r in range(frame.ctu_rows):
        for c in range(frame.ctu_cols):
            ctb = frame.ctbs[r][c]
            selection = ctb.ccalf_cb if comp == 1 else ctb.ccalf_cr
            if 1 <= selection <= 4:
                coeff_table[r, c] = registers.ccalf_filter(4 * (comp - 1) + selection - 1)
                enabled_table[r, c] = True
    coeffs = coeff_table[ctb_rows][:, ctb_cols]
    enabled = enabled_table[ctb_rows][:, ctb_cols]

    luma_rows = 2 * np.arange(height)
    luma_cols = 2 * np.arange(width)
    vb = vb_position(frame, 0)[luma_rows]
    center = luma[np.ix_(luma_rows, luma_cols)]
    total = np.zeros((height, width), np.int64)
    for k, (dy, dx) in enumerate(CCALF_TAPS):
        offset = np.full(height, dy)
        if dy == 2:
            offset = np.where((vb == LUMA_VB - 2) | (vb == LUMA_VB + 1), 1, offset)
        if dy != 0:
            offset = np.where((vb == LUMA_VB - 1) | (vb == LUMA_VB), 0, offset)
        rows = np.clip(luma_rows + offset, 0, luma_height - 1)
        cols = np.clip(luma_cols + dx, 0, luma_width - 1)
        total += coeffs[..., k] * (luma[np.ix_(rows, cols)] - center)
    correction = np.clip((total + 64) >> 7, -512, 511)
    return np.where(enabled, np.clip(chroma_alf + correction, 0, 1023), chroma_alf)
