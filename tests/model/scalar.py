"""Sample-by-sample SAO, ALF, classification and CC-ALF, written loop by loop as a second
opinion on the vectorized filters of model/sao.py and model/alf.py."""

from model.alf import vb_position
from model.tables import (ALF_ACTIVITY_CLASS, ALF_CLIP_10BIT, ALF_TRANSPOSE_ORDER,
                          ALF_TRANSPOSE_TABLE)


def reader(plane):
    height, width = plane.shape
    rows = plane.tolist()

    def read(y, x):
        return rows[min(max(y, 0), height - 1)][min(max(x, 0), width - 1)]
    return read


def classify_block(read, vb_of, x0, y0):
    sums = [0, 0, 0, 0]
    block_vb = vb_of(y0)
    pairs = (0, 2, 4, 6)
    if block_vb == 56:
        pairs = (0, 2, 4)
    elif block_vb == 60:
        pairs = (2, 4, 6)
    for i in pairs:
        y = y0 - 2 + i
        above, centre, below, two_below = y - 1, y, y + 1, y + 2
        if vb_of(y) == 58:
            two_below = y + 1
        elif vb_of(y) == 60:
            above = y
        for j in (0, 2, 4, 6):
            x = x0 - 2 + j
            first = 2 * read(centre, x)
            second = 2 * read(below, x + 1)
            sums[0] += abs(first - read(above, x) - read(below, x)) + abs(second - read(centre, x + 1) - read(two_below, x + 1))
            sums[1] += abs(first - read(centre, x + 1) - read(centre, x - 1)) + abs(second - read(below, x + 2) - read(below, x))
            sums[2] += abs(first - read(above, x - 1) - read(below, x + 1)) + abs(second - read(centre, x) - read(two_below, x + 2))
            sums[3] += abs(first - read(below, x - 1) - read(above, x + 1)) + abs(second - read(two_below, x) - read(centre, x + 2))
    sum_v, sum_h, sum_d0, sum_d1 = sums

    scale = 96 if block_vb in (56, 60) else 64
    class_index = ALF_ACTIVITY_CLASS[min(15, max(0, ((sum_v + sum_h) * scale) >> 14))]
    if sum_v > sum_h:
        hv1, hv0, dir_hv = sum_v, sum_h, 1
    else:
        hv1, hv0, dir_hv = sum_h, sum_v, 3
    if sum_d0 > sum_d1:
        d1, d0, dir_d = sum_d0, sum_d1, 0
    else:
        d1, d0, dir_d = sum_d1, sum_d0, 2
    if d1 * hv0 > hv1 * d0:
        hvd1, hvd0, main, secondary = d1, d0, dir_d, dir_hv
    else:
        hvd1, hvd0, main, secondary = hv1, hv0, dir_hv, dir_d
    strength = 0
    if hvd1 > 2 * hvd0:
        strength = 1
    if hvd1 * 2 > 9 * hvd0:
        strength = 2
    if strength:
        class_index += (((main & 1) << 1) + strength) * 5
    return class_index, ALF_TRANSPOSE_TABLE[main * 2 + (secondary >> 1)]


def row_pointers(y, vb, vb_pos, chroma):
    """Rows of the taps +1, -1, +2, -2, +3, -3 after the virtual-boundary substitution."""
    down1, up1, down2, up2, down3, up3 = y + 1, y - 1, y + 2, y - 2, y + 3, y - 3
    reach = 2 if chroma else 4
    if vb >= 0 and vb_pos - reach <= vb < vb_pos:
        down1 = y if vb == vb_pos - 1 else down1
        down2 = down1 if vb >= vb_pos - 2 else down2
        down3 = down2 if vb >= vb_pos - 3 else down3
        up1 = y if vb == vb_pos - 1 else up1
        up2 = up1 if vb >= vb_pos - 2 else up2
        up3 = up2 if vb >= vb_pos - 3 else up3
    elif vb >= 0 and vb_pos <= vb <= vb_pos + reach - 1:
        up1 = y if vb == vb_pos else up1
        up2 = up1 if vb <= vb_pos + 1 else up2
        up3 = up2 if vb <= vb_pos + 2 else up3
        down1 = y if vb == vb_pos else down1
        down2 = down1 if vb <= vb_pos + 1 else down2
        down3 = down2 if vb <= vb_pos + 2 else down3
    return down1, up1, down2, up2, down3, up3


def clipped(limit, centre, first, second):
    return max(-limit, min(limit, first - centre)) + max(-limit, min(limit, second - centre))


def filter_sample(read, y, x, coeff, clip, rows, chroma, near):
    down1, up1, down2, up2, down3, up3 = rows
    centre = read(y, x)
    if chroma:
        pairs = [((down2, x), (up2, x)), ((down1, x + 1), (up1, x - 1)), ((down1, x), (up1, x)),
                 ((down1, x - 1), (up1, x + 1)), ((y, x + 2), (y, x - 2)), ((y, x + 1), (y, x - 1))]
    else:
        pairs = [((down3, x), (up3, x)), ((down2, x + 1), (up2, x - 1)), ((down2, x), (up2, x)),
                 ((down2, x - 1), (up2, x + 1)), ((down1, x + 2), (up1, x - 2)),
                 ((down1, x + 1), (up1, x - 1)), ((down1, x), (up1, x)), ((down1, x - 1), (up1, x + 1)),
                 ((down1, x - 2), (up1, x + 2)), ((y, x + 3), (y, x - 3)), ((y, x + 2), (y, x - 2)),
                 ((y, x + 1), (y, x - 1))]
    total = 0
    for k, (first, second) in enumerate(pairs):
        total += coeff[k] * clipped(clip[k], centre, read(*first), read(*second))
    total = (total + 512) >> 10 if near else (total + 64) >> 7
    return min(1023, max(0, centre + total))


def alf_luma(frame, registers, luma):
    height, width = luma.shape
    read = reader(luma)
    vb = vb_position(frame, 0).tolist()

    def vb_of(y):
        return vb[y] if 0 <= y < height else -1

    out = luma.copy()
    for y0 in range(0, height, 4):
        for x0 in range(0, width, 4):
            ctb = frame.ctb_at(x0, y0)
            if not ctb.alf_luma:
                continue
            class_index, transpose = classify_block(read, vb_of, x0, y0)
            coeff, clip_index = registers.luma_filter(ctb.alf_luma_set, class_index)
            order = ALF_TRANSPOSE_ORDER[transpose]
            coeff = [coeff[i] for i in order]
            clip = [ALF_CLIP_10BIT[clip_index[i]] for i in order]
            for y in range(y0, y0 + 4):
                rows = row_pointers(y, vb[y], 60, False)
                near = vb[y] in (59, 60)
                for x in range(x0, x0 + 4):
                    out[y, x] = filter_sample(read, y, x, coeff, clip, rows, False, near)
    return out


def alf_chroma(frame, registers, chroma, comp):
    height, width = chroma.shape
    read = reader(chroma)
    vb = vb_position(frame, comp).tolist()
    out = chroma.copy()
    for y in range(height):
        rows = row_pointers(y, vb[y], 30, True)
        near = vb[y] in (29, 30)
        for x in range(width):
            ctb = frame.ctbs[y // 32][x // 32]
            if not (ctb.alf_cb if comp == 1 else ctb.alf_cr):
                continue
            coeff, clip_index = registers.chroma_filter(ctb.alf_cb_alt if comp == 1 else ctb.alf_cr_alt)
            clip = [ALF_CLIP_10BIT[i] for i in clip_index]
            out[y, x] = filter_sample(read, y, x, coeff, clip, rows, True, near)
    return out


def ccalf(frame, registers, luma, chroma, comp):
    height, width = chroma.shape
    read = reader(luma)
    vb = vb_position(frame, 0).tolist()
    out = chroma.copy()
    for y in range(height):
        ly = 2 * y
        below, above, two_below = ly + 1, ly - 1, ly + 2
        if vb[ly] in (58, 61):
            two_below = below
        elif vb[ly] in (59, 60):
            below = above = two_below = ly
        for x in range(width):
            ctb = frame.ctbs[y // 32][x // 32]
            selection = ctb.ccalf_cb if comp == 1 else ctb.ccalf_cr
            if not 1 <= selection <= 4:
                continue
            c = registers.ccalf_filter(4 * (comp - 1) + selection - 1)
            lx = 2 * x
            centre = read(ly, lx)
            total = (c[0] * (read(above, lx) - centre) + c[1] * (read(ly, lx - 1) - centre)
                     + c[2] * (read(ly, lx + 1) - centre) + c[3] * (read(below, lx - 1) - centre)
                     + c[4] * (read(below, lx) - centre) + c[5] * (read(below, lx + 1) - centre)
                     + c[6] * (read(two_below, lx) - centre))
            correction = max(-512, min(511, (total + 64) >> 7))
            out[y, x] = min(1023, max(0, int(chroma[y, x]) + correction))
    return out


def sao(frame, deblocked, comp):
    samples = deblocked[comp]
    height, width = samples.shape
    size = 64 if comp == 0 else 32
    neighbours = {0: ((0, -1), (0, 1)), 1: ((-1, 0), (1, 0)), 2: ((-1, -1), (1, 1)), 3: ((-1, 1), (1, -1))}
    out = samples.copy()
    for y in range(height):
        for x in range(width):
            sao_type, band, edge_class, offsets = frame.ctbs[y // size][x // size].sao(comp)
            s = int(samples[y, x])
            offset = 0
            if sao_type == 1:
                k = ((s >> 5) - band) & 31
                offset = offsets[k] if k < 4 else 0
            elif sao_type == 2:
                (ay, ax), (by, bx) = neighbours[edge_class]
                if 0 <= y + ay < height and 0 <= x + ax < width and 0 <= y + by < height and 0 <= x + bx < width:
                    a, b = int(samples[y + ay, x + ax]), int(samples[y + by, x + bx])
                    sign = (s > a) - (s < a) + (s > b) - (s < b)
                    offset = {-2: offsets[0], -1: offsets[1], 1: offsets[2], 2: offsets[3]}.get(sign, 0)
            out[y, x] = min(1023, max(0, s + offset))
    return out
