"""Port streams: sample beats, side-info words, output regions and the vector files."""

from dataclasses import dataclass

import numpy as np

from .fields import CTU, CtbParams, Frame

SAMPLE_BITS = 10


@dataclass
class Item:
    first: int
    last: int
    payload: int


# 4x4 blocks

def pack_block(plane, x, y):
    value = 0
    block = plane[y:y + 4, x:x + 4].tolist()
    for row in range(4):
        for col in range(4):
            value |= int(block[row][col]) << (SAMPLE_BITS * (4 * row + col))
    return value


def unpack_block(plane, x, y, value):
    for row in range(4):
        for col in range(4):
            plane[y + row, x + col] = (value >> (SAMPLE_BITS * (4 * row + col))) & 0x3FF


# input order of one unit

def unit_beat_positions(frame, row, col):
    """(component, x, y) of every beat of unit (row, col), in port order."""
    unit_width, unit_height = frame.unit_size(row, col)
    x0, y0 = CTU * col, CTU * row
    positions = []
    for band in range(unit_height // 8):
        for half, chroma in ((0, 1), (1, 2)):
            luma_y = y0 + 8 * band + 4 * half
            chroma_y = y0 // 2 + 4 * band
            for group in range(unit_width // 8):
                positions.append((0, x0 + 8 * group, luma_y))
                positions.append((0, x0 + 8 * group + 4, luma_y))
                positions.append((chroma, x0 // 2 + 4 * group, chroma_y))
    return positions


def unit_side_words(frame, row, col):
    unit_width, unit_height = frame.unit_size(row, col)
    words = list(frame.ctbs[row][col].words())
    for band in range(unit_height // 8):
        for group in range(unit_width // 8):
            for stripe in (2 * band, 2 * band + 1):
                y4, x4 = 16 * row + stripe, 16 * col + 2 * group
                words.append(int(frame.ver_luma[y4, x4]) | (int(frame.ver_luma[y4, x4 + 1]) << 14)
                             | (int(frame.hor_luma[y4, x4]) << 28)
                             | (int(frame.hor_luma[y4, x4 + 1]) << 42))
            cy, cx = 8 * row + band, 8 * col + group
            words.append(int(frame.ver_chroma[0, cy, cx]) | (int(frame.hor_chroma[0, cy, cx]) << 14)
                         | (int(frame.ver_chroma[1, cy, cx]) << 28)
                         | (int(frame.hor_chroma[1, cy, cx]) << 42))
    return words


def unit_counts(frame, row, col):
    unit_width, unit_height = frame.unit_size(row, col)
    return 3 * unit_width * unit_height // 32, 4 + 3 * (unit_width // 8) * (unit_height // 8)


def units_of(frame):
    return [(row, col) for row in range(frame.ctu_rows) for col in range(frame.ctu_cols)]


def encode_picture(frame):
    """Per-unit lists of sample beats and side words of one picture."""
    rec_units, side_units = [], []
    for row, col in units_of(frame):
        rec_units.append([pack_block(frame.planes[comp], x, y)
                          for comp, x, y in unit_beat_positions(frame, row, col)])
        side_units.append(unit_side_words(frame, row, col))
    return rec_units, side_units


# what the block takes

def take_units(items, counts):
    """Cut a stream into units by the expected counts, padding or dropping as the block does.

    Returns (payloads, index of the item taken as the unit's last, malformed, index of the
    unit's first item) per unit.
    """
    result = []
    position = 0
    for count in counts:
        start = position
        payloads = []
        malformed = False
        while True:
            item = items[position]
            index = position
            position += 1
            payloads.append(item.payload)
            if len(payloads) == count:
                if not item.last:
                    malformed = True
                    while not items[position].last:
                        position += 1
                    position += 1
                break
            if item.last:
                malformed = True
                payloads += [0] * (count - len(payloads))
                break
        result.append((payloads, index, malformed, start))
    return result, position


def decode_units(width, height, rec_units, side_units, reach=64):
    """Rebuild the picture and side info that the block sees from its units."""
    frame = Frame(width, height, reach=reach)
    for unit, (row, col) in enumerate(units_of(frame)):
        for (comp, x, y), value in zip(unit_beat_positions(frame, row, col), rec_units[unit]):
            unpack_block(frame.planes[comp], x, y, value)
        words = side_units[unit]
        frame.ctbs[row][col] = CtbParams.from_words(words[:4])
        unit_width, unit_height = frame.unit_size(row, col)
        index = 4
        for band in range(unit_height // 8):
            for group in range(unit_width // 8):
                for stripe in (2 * band, 2 * band + 1):
                    word = words[index]
                    index += 1
                    y4, x4 = 16 * row + stripe, 16 * col + 2 * group
                    frame.ver_luma[y4, x4] = word & 0x3FFF
                    frame.ver_luma[y4, x4 + 1] = (word >> 14) & 0x3FFF
                    frame.hor_luma[y4, x4] = (word >> 28) & 0x3FFF
                    frame.hor_luma[y4, x4 + 1] = (word >> 42) & 0x3FFF
                word = words[index]
                index += 1
                cy, cx = 8 * row + band, 8 * col + group
                frame.ver_chroma[0, cy, cx] = word & 0x3FFF
                frame.hor_chroma[0, cy, cx] = (word >> 14) & 0x3FFF
                frame.ver_chroma[1, cy, cx] = (word >> 28) & 0x3FFF
                frame.hor_chroma[1, cy, cx] = (word >> 42) & 0x3FFF
    return frame


# output regions

def output_region(frame, row, col, comp):
    """Inclusive (left, right, top, bottom) of the output region of unit (row, col)."""
    last_col, last_row = frame.ctu_cols - 1, frame.ctu_rows - 1
    if comp == 0:
        width, height, size, lag_x = frame.width, frame.height, CTU, 16
    else:
        width, height, size, lag_x = frame.width // 2, frame.height // 2, CTU // 2, 8
    left = 0 if col == 0 else size * col - lag_x
    right = width - 1 if col == last_col else size * (col + 1) - lag_x - 1
    top = 0 if row == 0 else size * row - 4
    bottom = height - 1 if row == last_row else size * (row + 1) - 5
    return left, right, top, bottom


def region_beats(frame, planes, row, col):
    """(component, data) of the output region of one unit, in output order."""
    regions = [output_region(frame, row, col, comp) for comp in range(3)]
    beats = []
    band = 0
    while True:
        stripes = [(0, 2 * band), (0, 2 * band + 1), (1, band), (2, band)]
        present = False
        for comp, stripe in stripes:
            left, right, top, bottom = regions[comp]
            y = top + 4 * stripe
            if y > bottom:
                continue
            present = True
            for x in range(left, right + 1, 4):
                beats.append((comp, pack_block(planes[comp], x, y)))
        if not present:
            break
        band += 1
    return beats


def footprint(frame, row, col, comp, stage):
    """Inclusive (left, right, top, bottom) of a stage footprint; stage 'deblocked' or 'sao'."""
    last_col, last_row = frame.ctu_cols - 1, frame.ctu_rows - 1
    if comp == 0:
        width, height, size = frame.width, frame.height, CTU
        lag_x, lag_top, lag_bottom = (8, 5, 4) if stage == "deblocked" else (10, 4, 5)
    else:
        width, height, size = frame.width // 2, frame.height // 2, CTU // 2
        lag_x, lag_top, lag_bottom = (4, 3, 2) if stage == "deblocked" else (5, 2, 3)
    left = 0 if col == 0 else size * col - lag_x
    right = width - 1 if col == last_col else size * (col + 1) - lag_x - 1
    top = 0 if row == 0 else size * row - lag_top
    bottom = height - 1 if row == last_row else size * (row + 1) - lag_bottom
    return left, right, top, bottom


# vector files

def write_hex(path, values, digits, terminator):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}X}\n")
        handle.write(terminator + "\n")


def rec_line(item):
    return (item.first << 161) | (item.last << 160) | item.payload


def side_line(item):
    return (item.first << 65) | (item.last << 64) | item.payload


def flt_line(comp, last, data):
    return (comp << 161) | (last << 160) | data


def reg_line(kind, picture, address, data):
    return (kind << 52) | (picture << 40) | (address << 32) | (data & 0xFFFFFFFF)


def unit_line(index, malformed):
    return (int(malformed) << 31) | index


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def planes_equal(first, second):
    return all(np.array_equal(a, b) for a, b in zip(first, second))
