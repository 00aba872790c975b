"""Sample adaptive offset, ITU-T H.266 clause 8.8.4, for 10-bit samples."""

import numpy as np

from .fields import CTU

BAND_SHIFT = 5
EDGE_NEIGHBOURS = {
    0: ((0, -1), (0, 1)),
    1: ((-1, 0), (1, 0)),
    2: ((-1, -1), (1, 1)),
    3: ((-1, 1), (1, -1)),
}

# category from 2 + sign(s - a) + sign(s - b): 0 and 1 local minima, 3 and 4 maxima
EDGE_CATEGORY = np.array([1, 2, 0, 3, 4])


def ctb_maps(frame, comp):
    """Per-sample SAO type, band position, edge class and the four offsets."""
    height, width = frame.planes[comp].shape
    size = CTU if comp == 0 else CTU // 2
    rows, cols = frame.ctu_rows, frame.ctu_cols
    table = np.zeros((rows, cols, 7), np.int64)
    for r in range(rows):
        for c in range(cols):
            sao_type, band, edge_class, offsets = frame.ctbs[r][c].sao(comp)
            table[r, c] = (sao_type, band, edge_class) + tuple(offsets)
    row_index = np.arange(height) // size
    col_index = np.arange(width) // size
    return table[row_index][:, col_index]


def sao(frame, deblocked, comp):
    samples = deblocked[comp]
    height, width = samples.shape
    maps = ctb_maps(frame, comp)
    sao_type, band, edge_class = maps[..., 0], maps[..., 1], maps[..., 2]
    offsets = np.concatenate([np.zeros((height, width, 1), np.int64), maps[..., 3:7]], axis=2)

    # band offset
    band_index = ((samples >> BAND_SHIFT) - band) & 31
    band_category = np.where(band_index < 4, band_index + 1, 0)

    # edge offset
    padded = np.pad(samples, 1, mode="edge")
    inside = np.pad(np.ones_like(samples, dtype=bool), 1, constant_values=False)
    edge_category = np.zeros_like(samples)
    for cls, ((dy0, dx0), (dy1, dx1)) in EDGE_NEIGHBOURS.items():
        first = padded[1 + dy0:1 + dy0 + height, 1 + dx0:1 + dx0 + width]
        second = padded[1 + dy1:1 + dy1 + height, 1 + dx1:1 + dx1 + width]
        valid = (inside[1 + dy0:1 + dy0 + height, 1 + dx0:1 + dx0 + width]
                 & inside[1 + dy1:1 + dy1 + height, 1 + dx1:1 + dx1 + width])
        raw = 2 + np.sign(samples - first) + np.sign(samples - second)
        category = np.where(valid, EDGE_CATEGORY[raw], 0)
        edge_category = np.where(edge_class == cls, category, edge_category)

    category = np.where(sao_type == 1, band_category, np.where(sao_type == 2, edge_category, 0))
    offset = np.take_along_axis(offsets, category[..., None], axis=2)[..., 0]
    return np.clip(samples + offset, 0, 1023)


def sao_picture(frame, deblocked):
    return [sao(frame, deblocked, comp) for comp in range(3)]
