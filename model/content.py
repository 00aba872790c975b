"""Synthetic pictures, partitions and side info for the test cases."""

import numpy as np

from .fields import CTU, CtbParams, Frame, pack_edge
from .tables import ALF_FIXED_COEFF

# partition

FINE = {64: 0.05, 32: 0.3, 16: 0.5}
COARSE = {64: 0.3, 32: 0.7, 16: 0.7}


def split_block(rng, x, y, width, height, blocks, leaf_chance=FINE):
    size = max(width, height)
    if size >= 16 and rng.random() >= leaf_chance[size]:
        choices = []
        if width == height:
            choices.append("quad")
        if width >= 16:
            choices.append("vertical")
        if height >= 16:
            choices.append("horizontal")
        choice = choices[rng.integers(len(choices))]
        if choice == "quad":
            half = width // 2
            for dy in (0, half):
                for dx in (0, half):
                    split_block(rng, x + dx, y + dy, half, half, blocks, leaf_chance)
        elif choice == "vertical":
            split_block(rng, x, y, width // 2, height, blocks, leaf_chance)
            split_block(rng, x + width // 2, y, width // 2, height, blocks, leaf_chance)
        else:
            split_block(rng, x, y, width, height // 2, blocks, leaf_chance)
            split_block(rng, x, y + height // 2, width, height // 2, blocks, leaf_chance)
        return

    # 4-sample blocks come in pairs so that chroma stays at least 4 wide
    if width == 8 and rng.random() < 0.3:
        blocks += [(x, y, 4, height), (x + 4, y, 4, height)]
    elif height == 8 and rng.random() < 0.3:
        blocks += [(x, y, width, 4), (x, y + 4, width, 4)]
    else:
        blocks.append((x, y, width, height))


def partition(rng, width, height, coarse, layouts=None):
    """Block index per 4x4 luma block and the list of (x, y, w, h) clipped to the picture.

    layouts maps (CTU row, CTU column) to a fixed list of blocks inside that CTU.
    """
    layouts = layouts or {}
    blocks = []
    for y0 in range(0, height, CTU):
        for x0 in range(0, width, CTU):
            layout = layouts.get((y0 // CTU, x0 // CTU))
            if layout:
                blocks += [(x0 + x, y0 + y, w, h) for x, y, w, h in layout]
                continue
            leaf_chance = COARSE if coarse[y0 // CTU, x0 // CTU] else FINE
            split_block(rng, x0, y0, CTU, CTU, blocks, leaf_chance)
    clipped = []
    index = np.full((height // 4, width // 4), -1, np.int64)
    for x, y, w, h in blocks:
        if x >= width or y >= height:
            continue
        w, h = min(w, width - x), min(h, height - y)
        index[y // 4:(y + h) // 4, x // 4:(x + w) // 4] = len(clipped)
        clipped.append((x, y, w, h))
    assert (index >= 0).all()
    return index, clipped


# side info

def block_attributes(rng, blocks):
    ctu_qp = {}
    attributes = []
    for x, y, w, h in blocks:
        key = (x // CTU, y // CTU)
        if key not in ctu_qp:
            ctu_qp[key] = int(rng.integers(20, 51))
        qp = int(np.clip(ctu_qp[key] + rng.integers(-4, 5), 20, 50))
        qp_chroma = qp - max(0, (qp - 30) // 3) + int(rng.integers(-1, 2))
        attributes.append({
            "intra": rng.random() < 0.35,
            "cbf": [rng.random() < 0.6, rng.random() < 0.5, rng.random() < 0.5],
            "motion": int(rng.integers(3)),
            "qp": qp,
            "qp_chroma": qp_chroma,
        })
    return attributes


def luma_bs(first, second):
    if first["intra"] or second["intra"]:
        return 2
    if first["cbf"][0] or second["cbf"][0] or first["motion"] != second["motion"]:
        return 1
    return 0


def chroma_bs(first, second, comp):
    if first["intra"] or second["intra"]:
        return 2
    if first["cbf"][comp] or second["cbf"][comp]:
        return 1
    return 0


def luma_lengths(size_p, size_q):
    if size_p <= 4 or size_q <= 4:
        return 1, 1
    return (7 if size_p >= 32 else 3), (7 if size_q >= 32 else 3)


def chroma_lengths(size_p, size_q):
    # 4-wide luma pairs share one chroma block, so chroma sizes count from 8 luma
    if max(size_p, 8) // 2 >= 8 and max(size_q, 8) // 2 >= 8:
        return 3, 3
    return 1, 1


def fill_edges(frame, index, blocks, attributes):
    height, width = frame.height, frame.width
    for y4 in range(height // 4):
        for x4 in range(width // 4):
            if x4 > 0 and index[y4, x4 - 1] != index[y4, x4]:
                first, second = index[y4, x4 - 1], index[y4, x4]
                len_p, len_q = luma_lengths(blocks[first][2], blocks[second][2])
                qp = (attributes[first]["qp"] + attributes[second]["qp"] + 1) >> 1
                frame.ver_luma[y4, x4] = pack_edge(luma_bs(attributes[first], attributes[second]),
                                                   len_p, len_q, qp)
            if y4 > 0 and index[y4 - 1, x4] != index[y4, x4]:
                first, second = index[y4 - 1, x4], index[y4, x4]
                len_p, len_q = luma_lengths(blocks[first][3], blocks[second][3])
                if (4 * y4) % CTU == 0:
                    len_p = min(len_p, 3)
                qp = (attributes[first]["qp"] + attributes[second]["qp"] + 1) >> 1
                frame.hor_luma[y4, x4] = pack_edge(luma_bs(attributes[first], attributes[second]),
                                                   len_p, len_q, qp)

    for cy4 in range(height // 8):
        for cx4 in range(width // 8):
            luma_y4, luma_x4 = 2 * cy4, 2 * cx4
            for comp in (1, 2):
                if cx4 % 2 == 0 and cx4 > 0:
                    first, second = index[luma_y4, luma_x4 - 1], index[luma_y4, luma_x4]
                    if first != second:
                        len_p, len_q = chroma_lengths(blocks[first][2], blocks[second][2])
                        qp = (attributes[first]["qp_chroma"] + attributes[second]["qp_chroma"] + 1) >> 1
                        bs = chroma_bs(attributes[first], attributes[second], comp)
                        frame.ver_chroma[comp - 1, cy4, cx4] = pack_edge(bs, len_p, len_q, qp)
                if cy4 % 2 == 0 and cy4 > 0:
                    first, second = index[luma_y4 - 1, luma_x4], index[luma_y4, luma_x4]
                    if first != second:
                        len_p, len_q = chroma_lengths(blocks[first][3], blocks[second][3])
                        if (8 * cy4) % CTU == 0 and len_q == 3:
                            len_p = 1
                        qp = (attributes[first]["qp_chroma"] + attributes[second]["qp_chroma"] + 1) >> 1
                        bs = chroma_bs(attributes[first], attributes[second], comp)
                        frame.hor_chroma[comp - 1, cy4, cx4] = pack_edge(bs, len_p, len_q, qp)


# samples

def fill_samples(rng, frame, index, blocks, coarse):
    height, width = frame.height, frame.width
    ys, xs = np.mgrid[0:height, 0:width].astype(float)
    phase = rng.random(4) * 6.28

    luma = (250 + 450 * xs / width + 120 * ys / height
            + 90 * np.sin(xs / 37.0 + phase[0]) * np.cos(ys / 23.0 + phase[1]))
    textured = (rng.random((frame.ctu_rows, frame.ctu_cols)) < 0.4) & ~coarse
    texture = 35 * np.sin(xs * 1.3 + phase[2]) * np.sin(ys * 0.9 + phase[3])
    luma += np.where(textured[(ys // CTU).astype(int), (xs // CTU).astype(int)], texture, 0)

    steps = rng.normal(0, 18, len(blocks))
    steps[rng.random(len(blocks)) < 0.25] *= 4
    steps[rng.random(len(blocks)) < 0.2] = 0
    luma += steps[index][np.repeat(np.arange(height // 4), 4)][:, np.repeat(np.arange(width // 4), 4)]

    # flat, plain and noisy CTUs so that long, short and no filtering all occur
    noise = np.where(coarse, 0.5, rng.choice([1.0, 2.0, 3.0], coarse.shape))
    luma += rng.normal(0, 1, luma.shape) * noise[(ys // CTU).astype(int), (xs // CTU).astype(int)]
    frame.planes[0] = np.clip(np.rint(luma), 0, 1023).astype(np.int64)

    chroma_index = index[::2, ::2]
    cys, cxs = np.mgrid[0:height // 2, 0:width // 2].astype(float)
    for comp in (1, 2):
        base = 512 + (-1) ** comp * (140 * cxs / (width // 2) - 60 * cys / (height // 2))
        base += 30 * np.sin(cxs / 11.0 + phase[comp]) * np.cos(cys / 17.0)
        chroma_steps = rng.normal(0, 10, len(blocks))
        base += chroma_steps[chroma_index][np.repeat(np.arange(height // 8), 4)][
            :, np.repeat(np.arange(width // 8), 4)]
        base += rng.normal(0, 1.5, base.shape)
        frame.planes[comp] = np.clip(np.rint(base), 0, 1023).astype(np.int64)


def make_frame(rng, width, height, deblocking=True, reach=64):
    frame = Frame(width, height, reach=reach)
    coarse = rng.random((frame.ctu_rows, frame.ctu_cols)) < 0.35
    index, blocks = partition(rng, width, height, coarse)
    attributes = block_attributes(rng, blocks)
    fill_samples(rng, frame, index, blocks, coarse)
    if deblocking:
        fill_edges(frame, index, blocks, attributes)
    return frame


def make_long_edge_frame(rng, width, height, layouts, qp_range=(38, 44)):
    """A picture whose CTUs in layouts have fixed blocks, intra edges and nearly flat luma,
    so that the long luma filters fire on their block edges."""
    frame = Frame(width, height)
    coarse = rng.random((frame.ctu_rows, frame.ctu_cols)) < 0.35
    for key in layouts:
        coarse[key] = True
    index, blocks = partition(rng, width, height, coarse, layouts)
    attributes = block_attributes(rng, blocks)
    fill_samples(rng, frame, index, blocks, coarse)

    luma = frame.planes[0]
    for number, (x, y, w, h) in enumerate(blocks):
        if (y // CTU, x // CTU) not in layouts:
            continue
        qp = int(rng.integers(qp_range[0], qp_range[1] + 1))
        attributes[number].update(intra=True, qp=qp, qp_chroma=qp - max(0, (qp - 30) // 3))

        # The ramp is kept gentle and the level steps under 2.5 tC so that the long-filter tests pass.
        ys, xs = np.mgrid[y:y + h, x:x + w]
        level = 460 + int(rng.integers(-20, 21))
        samples = level + 0.15 * xs + 0.1 * ys + rng.normal(0, 0.5, (h, w))
        luma[y:y + h, x:x + w] = np.clip(np.rint(samples), 0, 1023).astype(np.int64)

    fill_edges(frame, index, blocks, attributes)
    return frame


# CTB parameters

def sao_offsets(rng, sao_type):
    if sao_type == 2:
        magnitude = rng.integers(0, 8, 4)
        magnitude[rng.random(4) < 0.1] = 31
        return (int(magnitude[0]), int(magnitude[1]), -int(magnitude[2]), -int(magnitude[3]))
    values = rng.integers(-12, 13, 4)
    values[rng.random(4) < 0.1] = rng.choice([-31, 31])
    return tuple(int(v) for v in values)


def band_position(rng, plane, x0, y0, size):
    mean = int(plane[y0:y0 + size, x0:x0 + size].mean())
    return ((mean >> 5) - int(rng.integers(0, 4))) & 31


def random_ctb(rng, frame, row, col, luma_sets, enables=None):
    """Random CTB parameters; enables maps filter names to forced on/off values."""
    enables = enables or {}
    ctb = CtbParams()

    luma_type = enables.get("sao_luma", int(rng.integers(0, 3)))
    chroma_type = enables.get("sao_chroma", int(rng.integers(0, 3)))
    ctb.sao_luma_type = luma_type
    ctb.sao_luma_class = int(rng.integers(0, 4))
    ctb.sao_luma_band = band_position(rng, frame.planes[0], CTU * col, CTU * row, CTU)
    ctb.sao_luma_offsets = sao_offsets(rng, luma_type) if luma_type else (0, 0, 0, 0)
    ctb.sao_chroma_type = chroma_type
    ctb.sao_chroma_class = int(rng.integers(0, 4))
    ctb.sao_cb_band = band_position(rng, frame.planes[1], 32 * col, 32 * row, 32)
    ctb.sao_cr_band = band_position(rng, frame.planes[2], 32 * col, 32 * row, 32)
    ctb.sao_cb_offsets = sao_offsets(rng, chroma_type) if chroma_type else (0, 0, 0, 0)
    ctb.sao_cr_offsets = sao_offsets(rng, chroma_type) if chroma_type else (0, 0, 0, 0)

    ctb.alf_luma = int(enables.get("alf_luma", rng.random() < 0.8))
    ctb.alf_luma_set = int(rng.choice(luma_sets))
    ctb.alf_cb = int(enables.get("alf_cb", rng.random() < 0.7))
    ctb.alf_cr = int(enables.get("alf_cr", rng.random() < 0.7))
    ctb.alf_cb_alt = int(rng.integers(0, 8))
    ctb.alf_cr_alt = int(rng.integers(0, 8))
    ctb.ccalf_cb = int(rng.integers(1, 5)) if enables.get("ccalf_cb", rng.random() < 0.6) else 0
    ctb.ccalf_cr = int(rng.integers(1, 5)) if enables.get("ccalf_cr", rng.random() < 0.6) else 0

    ctb.beta_offset = tuple(int(v) for v in rng.integers(-6, 7, 3))
    ctb.tc_offset = tuple(int(v) for v in rng.integers(-6, 7, 3))
    return ctb


def set_ctbs(rng, frame, luma_sets, enables_of=None):
    for row in range(frame.ctu_rows):
        for col in range(frame.ctu_cols):
            enables = enables_of(row, col) if enables_of else None
            frame.ctbs[row][col] = random_ctb(rng, frame, row, col, luma_sets, enables)


ALL_ON = {"sao_luma": 2, "sao_chroma": 1, "alf_luma": 1, "alf_cb": 1, "alf_cr": 1,
          "ccalf_cb": 1, "ccalf_cr": 1}


# register contents

def random_luma_filter(rng):
    base = np.array(ALF_FIXED_COEFF[rng.integers(len(ALF_FIXED_COEFF))])
    coeffs = np.clip(base + rng.integers(-6, 7, 12), -128, 127)
    if rng.random() < 0.1:
        coeffs[rng.integers(12)] = rng.choice([-128, 127])
    clips = rng.integers(0, 4, 12)
    return [int(v) for v in coeffs], [int(v) for v in clips]


def random_chroma_filter(rng):
    coeffs = rng.integers(-16, 17, 6)
    coeffs[2] += 24
    coeffs[5] += 32
    if rng.random() < 0.2:
        coeffs[rng.integers(6)] = rng.choice([-128, 127])
    clips = rng.integers(0, 4, 6)
    return [int(v) for v in coeffs], [int(v) for v in clips]


CCALF_VALUES = (0, 1, -1, 2, -2, 4, -4, 8, -8, 16, -16, 32, -32, 64, -64)


def random_ccalf_filter(rng):
    return [int(rng.choice(CCALF_VALUES)) for _ in range(7)]
