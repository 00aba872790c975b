#!/usr/bin/env python3
"""Write the vector cases under tests/cases/ from the reference model."""

import argparse
import sys
import textwrap
from collections import Counter
from dataclasses import dataclass, field
from itertools import combinations, product
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from . import content, stream
from .chain import run_chain
from .deblock import deblock
from .fields import CTU, CtbParams, pack_edge, unpack_edge
from .registers import (ADDR_CCALF, ADDR_CHROMA_ALT, ADDR_CONTROL, ADDR_NEXT_REACH,
                        ADDR_NEXT_SIZE, CLASSES, FIXED_SETS, RegisterFile, luma_entry_writes,
                        pack_ccalf, pack_chroma_alt)
from .tables import TC_TABLE

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

KIND_START = 1
KIND_PICTURE = 2
KIND_RACE = 3


@dataclass
class Case:
    name: str
    frames: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    framing: dict = field(default_factory=dict)
    stray_first: dict = field(default_factory=dict)
    report: object = None
    note: str = ""
    clip_spots: list = field(default_factory=list)

    def write(self, kind, picture, address, data):
        self.writes.append((kind, picture, address, data))


# register programming

def set_used(case, set_index):
    return any(ctb.alf_luma and ctb.alf_luma_set == FIXED_SETS + set_index
               for frame in case.frames for row in frame.ctbs for ctb in row)


def program_luma_set(case, rng, set_index, kind=KIND_START, picture=0):
    # A start-up set that no CTB selects is not written, because its writes would only cost bench
    # time. Its filters are still drawn, so the draws that follow keep their values.
    written = kind != KIND_START or set_used(case, set_index)
    for class_index in range(CLASSES):
        coeffs, clips = content.random_luma_filter(rng)
        if written:
            for address, data in luma_entry_writes(set_index, class_index, coeffs, clips):
                case.write(kind, picture, address, data)


def program_chroma(case, rng):
    for alternative in range(8):
        words = pack_chroma_alt(*content.random_chroma_filter(rng))
        for i, word in enumerate(words):
            case.write(KIND_START, 0, ADDR_CHROMA_ALT + 2 * alternative + i, word)
    for index in range(8):
        words = pack_ccalf(content.random_ccalf_filter(rng))
        for i, word in enumerate(words):
            case.write(KIND_START, 0, ADDR_CCALF + 2 * index + i, word)


def program_pictures(case):
    for picture, frame in enumerate(case.frames):
        case.write(KIND_PICTURE, picture, ADDR_NEXT_SIZE, frame.width | (frame.height << 16))
        case.write(KIND_PICTURE, picture, ADDR_NEXT_REACH, frame.reach)
        case.write(KIND_PICTURE, picture, ADDR_CONTROL, 1)


def finish(case):
    """Put the writes in the order the bench performs them: kind 1, then by picture."""
    start = [w for w in case.writes if w[0] == KIND_START]
    later = [w for w in case.writes if w[0] != KIND_START]
    later.sort(key=lambda w: (w[1], w[0]))
    case.writes = start + later
    return case


def fixed_and(sets, rng, count=3):
    return list(rng.integers(0, 16, count)) + [16 + s for s in sets]


# planted features

# Chroma edge with a raised q1 row. With tC 3 and beta 184 the strong filter is chosen and its q1
# result falls below q1 - tC, so the low clip of q1 is taken on every line of both segments.
CLIP_EDGE_QP = 28
CLIP_EDGE_BETA_OFFSET = 7
CLIP_EDGE_TC_OFFSET = -6


def plant_chroma_clips(rng, frame, count):
    """Rows y-4..y+3 around chroma edge y, flat across columns x-8..x+15, on both components.
    Returns the edge positions, whose CTBs need tune_clip_edges once they exist."""
    chroma_width, chroma_height = frame.width // 2, frame.height // 2
    spots = []
    for index in rng.permutation(chroma_width * chroma_height // 64):
        x, y = 8 * (int(index) % (chroma_width // 8)), 8 * (int(index) // (chroma_width // 8))
        if not (8 <= x <= chroma_width - 16 and 8 <= y <= chroma_height - 8 and y % (CTU // 2)):
            continue
        if all(abs(x - other_x) >= 24 or abs(y - other_y) >= 16 for other_x, other_y in spots):
            spots.append((x, y))
        if len(spots) == count:
            break
    for x, y in spots:
        for comp in (1, 2):
            level = int(rng.integers(300, 700))
            step = int(rng.integers(0, 5))
            bump = int(rng.integers(6, 11))
            rows = [level] * 4 + [level + step, level + step + bump, level + step, level + step]
            for offset, value in enumerate(rows):
                frame.planes[comp][y - 4 + offset, x - 8:x + 16] = value
            for cx4 in (x // 4, x // 4 + 1):
                frame.hor_chroma[comp - 1, y // 4, cx4] = pack_edge(2, 3, 3, CLIP_EDGE_QP)
    return spots


def tune_clip_edges(frame, spots):
    for x, y in spots:
        ctb = frame.ctb_at(x, y, 1)
        ctb.beta_offset = (ctb.beta_offset[0], CLIP_EDGE_BETA_OFFSET, CLIP_EDGE_BETA_OFFSET)
        ctb.tc_offset = (ctb.tc_offset[0], CLIP_EDGE_TC_OFFSET, CLIP_EDGE_TC_OFFSET)


def clip_report(case, result):
    """Every planted chroma edge must leave q1 exactly tC below its input on all eight columns."""
    frame = result["received"][0]
    planes = deblock(frame)
    tc = TC_TABLE[CLIP_EDGE_QP + 2 + 2 * CLIP_EDGE_TC_OFFSET]
    for x, y in case.clip_spots:
        for comp in (1, 2):
            before = frame.planes[comp][y + 1, x:x + 8]
            after = planes[comp][y + 1, x:x + 8]
            if not np.array_equal(after, before - tc):
                raise ValueError(f"{case.name}: q1 at chroma ({x}, {y + 1}) comp {comp} went from "
                                 f"{before.tolist()} to {after.tolist()}, not to the low clip")
    return [f"{case.name}: q1 takes the low clip at {len(case.clip_spots)} chroma edges of each component"]


# Single luma samples well above their neighbours in columns 8 to 21 left of every CTU column
# boundary. The next unit's classification takes the Laplacians there from the lag, and a spike
# drives them above 512.
def plant_luma_spikes(frame, height=400):
    luma = frame.planes[0]
    for boundary in range(CTU, frame.width, CTU):
        for y in range(2, frame.height - 2, 3):
            for x in (boundary - 21 + (y // 3) % 7, boundary - 14 + (y // 3) % 7):
                luma[y, x] = min(1023, int(luma[y, x]) + height)


# Luma edges of one CTU with QPs of 44 to 53 under the largest tC offset, so that the luma tC
# index reaches 58 to 65, which random QPs seldom give.
def plant_high_tc(frame, row, col):
    ctb = frame.ctbs[row][col]
    ctb.tc_offset = (6,) + tuple(ctb.tc_offset[1:])
    qps = range(44, 54)
    count = 0
    for grid in (frame.ver_luma, frame.hor_luma):
        area = grid[16 * row:16 * (row + 1), 16 * col:16 * (col + 1)]
        for y4, x4 in zip(*np.nonzero(area & 3)):
            bs, len_p, len_q, _ = unpack_edge(int(area[y4, x4]))
            area[y4, x4] = pack_edge(bs, len_p, len_q, qps[count % len(qps)])
            count += 1


# case definitions

def case_basic(seed=11):
    rng = np.random.default_rng(seed)
    case = Case("basic", report=clip_report,
                note="One 128x128 picture with every filter on in every CTB. Six chroma edges are "
                     "made to take the low clip of q1 in the strong filter, and luma spikes 8 to 21 "
                     "columns left of the CTU column boundary drive the Laplacians that the "
                     "classification takes from the lag above 512. The CTBs select fixed luma "
                     "sets only, so no luma set is written")
    frame = content.make_frame(rng, 128, 128)
    spots = plant_chroma_clips(rng, frame, 6)
    plant_luma_spikes(frame)
    content.set_ctbs(rng, frame, fixed_and([0, 1], rng), lambda r, c: {
        **content.ALL_ON, "sao_luma": 1 + (r + c) % 2, "sao_chroma": 2 - (r + c) % 2})
    tune_clip_edges(frame, spots)
    case.frames.append(frame)
    case.clip_spots = spots
    program_luma_set(case, rng, 0)
    program_luma_set(case, rng, 1)
    program_chroma(case, rng)
    program_pictures(case)
    return finish(case)


def case_filters_off():
    basic = case_basic()
    case = Case("filters_off", note="The picture of basic with every filter off, so the output equals the input")
    frame = basic.frames[0].copy()
    frame.ctbs = [[CtbParams() for _ in row] for row in frame.ctbs]
    for grid in (frame.ver_luma, frame.hor_luma, frame.ver_chroma, frame.hor_chroma):
        grid[...] = 0
    case.frames.append(frame)
    program_pictures(case)
    return finish(case)


def case_workload(seed=21):
    rng = np.random.default_rng(seed)
    case = Case("workload", note="A 512x128 picture with every filter on, sent back to back for the "
                          "throughput figures, then a 256x128 picture with every filter on at the "
                          "full-load rate (a unit every 4,340 cycles, 4K120), then a 256x128 picture "
                          "with ALF and CC-ALF on in every other unit (checkerboard) at the half-load "
                          "rate (a unit every 8,680 cycles, 4K60). The bench then idles for 8 unit times")
    sets = fixed_and([0, 1, 2], rng)

    def all_on(row, col):
        return {**content.ALL_ON, "sao_luma": 1 + (row + col) % 2, "sao_chroma": 1 + (row + col + 1) % 2}

    throughput = content.make_frame(rng, 512, 128)
    content.set_ctbs(rng, throughput, sets, all_on)
    case.frames.append(throughput)

    full = content.make_frame(rng, 256, 128)
    content.set_ctbs(rng, full, sets, all_on)
    case.frames.append(full)

    def half_load(row, col):
        alf = int((row + col) % 2 == 0)
        return {"sao_luma": 1 + col % 2, "sao_chroma": 2 - col % 2, "alf_luma": alf,
                "alf_cb": alf, "alf_cr": alf, "ccalf_cb": alf, "ccalf_cr": alf}

    half = content.make_frame(rng, 256, 128)
    content.set_ctbs(rng, half, sets, half_load)
    case.frames.append(half)

    for set_index in range(3):
        program_luma_set(case, rng, set_index)
    program_chroma(case, rng)
    program_pictures(case)
    return finish(case)


ENABLE_NAMES = ("alf_luma", "alf_cb", "alf_cr", "ccalf_cb", "ccalf_cr")

# The twelve CTBs of the mixed picture, each as (deblocking, luma SAO type, chroma SAO type, enable
# pattern with bit 0 alf_luma to bit 4 ccalf_cr). All off and all on are among the patterns, and
# any three of the five enables go through all eight of their combinations. Deblocking and the SAO
# types were chosen so that, with the other cases of the runs, every state of luma (deblocking,
# SAO, ALF) and of each chroma component (deblocking, SAO, ALF, CC-ALF) occurs in some CTB. Most
# of those states were missing with deblocking off, hence the ten CTBs without it.
MIXED_SETTINGS = (
    (1, 1, 0, 0b00000), (0, 0, 1, 0b00011), (0, 2, 2, 0b00101), (0, 2, 2, 0b01001),
    (0, 1, 0, 0b01110), (0, 1, 1, 0b10001), (0, 0, 2, 0b10110), (0, 1, 2, 0b11010),
    (0, 2, 0, 0b11100), (1, 1, 0, 0b11111), (0, 1, 1, 0b01101), (0, 1, 0, 0b10011),
)
DEBLOCKING_BIT = len(ENABLE_NAMES)


def covers_triples(patterns):
    return all(len({tuple((p >> bit) & 1 for bit in triple) for p in patterns}) == 8
               for triple in combinations(range(len(ENABLE_NAMES)), 3))


def turns_both_ways(grid, bits=len(ENABLE_NAMES)):
    """Every bit goes from on to off and from off to on across a column boundary and across a
    row boundary of the grid of patterns."""
    pairs = {"column": [(row[c - 1], row[c]) for row in grid for c in range(1, len(row))],
             "row": [(above[c], below[c]) for above, below in zip(grid, grid[1:])
                     for c in range(len(below))]}
    return all({((a >> bit) & 1, (b >> bit) & 1) for a, b in pairs[kind]} >= {(0, 1), (1, 0)}
               for kind in pairs for bit in range(bits))


def clear_edges(frame, row, col):
    """Set bs 0 on every edge segment whose Q side lies in CTB (row, col), so that the block
    deblocks nothing there."""
    frame.ver_luma[16 * row:16 * (row + 1), 16 * col:16 * (col + 1)] = 0
    frame.hor_luma[16 * row:16 * (row + 1), 16 * col:16 * (col + 1)] = 0
    frame.ver_chroma[:, 8 * row:8 * (row + 1), 8 * col:8 * (col + 1)] = 0
    frame.hor_chroma[:, 8 * row:8 * (row + 1), 8 * col:8 * (col + 1)] = 0


def case_ctb_mix(seed=31):
    rng = np.random.default_rng(seed)
    case = Case("ctb_mix", note="A 192x128 picture whose CTBs alternate between every filter on and every "
                         "filter off, then a 384x128 picture whose 12 CTBs take twelve settings of "
                         "deblocking, SAO types and ALF and CC-ALF enables in random order. Any three "
                         "of the five enables go through all eight of their combinations, and every "
                         "enable and deblocking turn on and off across a CTU column boundary and "
                         "across the CTU row boundary. Ten of the twelve CTBs have bs 0 on every edge "
                         "segment whose Q side they hold. With the other cases, every state of luma "
                         "(deblocking, SAO, ALF) and of each chroma component (deblocking, SAO, ALF, "
                         "CC-ALF) occurs in some CTB. The luma edges of CTU (1, 2) have QPs of 44 to "
                         "53 and the largest tC offset, so the luma tC index reaches 58 to 65")
    sets = fixed_and([0, 1], rng)

    checker = content.make_frame(rng, 192, 128)

    def checkerboard(row, col):
        on = (row + col) % 2 == 0
        enables = {name: int(on) for name in ENABLE_NAMES}
        enables.update(sao_luma=2 * on, sao_chroma=1 * on)
        return enables

    content.set_ctbs(rng, checker, sets, checkerboard)
    case.frames.append(checker)

    patterns = [pattern for *_, pattern in MIXED_SETTINGS]
    if not covers_triples(patterns):
        raise ValueError(f"{case.name}: the enable patterns miss a combination of three enables")
    mixed = content.make_frame(rng, 384, 128)
    columns = mixed.ctu_cols
    while True:
        order = [MIXED_SETTINGS[int(i)] for i in rng.permutation(len(MIXED_SETTINGS))]
        grid = [order[r * columns:(r + 1) * columns] for r in range(mixed.ctu_rows)]
        bits = [[pattern | (deblocking << DEBLOCKING_BIT) for deblocking, _, _, pattern in row]
                for row in grid]

        # the planted tC index needs the luma edges of CTU (1, 2)
        if grid[1][2][0] and turns_both_ways(bits, DEBLOCKING_BIT + 1):
            break

    def every_setting(row, col):
        _, sao_luma, sao_chroma, pattern = grid[row][col]
        enables = {name: (pattern >> bit) & 1 for bit, name in enumerate(ENABLE_NAMES)}
        enables.update(sao_luma=sao_luma, sao_chroma=sao_chroma)
        return enables

    content.set_ctbs(rng, mixed, sets, every_setting)
    for row in range(mixed.ctu_rows):
        for col in range(columns):
            if not grid[row][col][0]:
                clear_edges(mixed, row, col)
    plant_high_tc(mixed, 1, 2)
    case.frames.append(mixed)

    program_luma_set(case, rng, 0)
    program_luma_set(case, rng, 1)
    program_chroma(case, rng)
    program_pictures(case)
    return finish(case)


# The smallest width at which line-buffer bank 3 is used on both sides of its address 64 (luma
# column 1664 is word 832). Every CTU column costs two units of bench time.
WIDE_WIDTH = 1672


def case_edges(seed=41):
    rng = np.random.default_rng(seed)
    case = Case("edges", note="A 1672x128 picture, whose line-buffer words run from 0 to 835 over four "
                       "banks, then a 136x176 picture. In both the last CTU column is 8 samples wide, "
                       "and the last CTU row of the second has 48 lines")
    frame = content.make_frame(rng, 136, 176)
    sets = fixed_and([0], rng)
    content.set_ctbs(rng, frame, sets, lambda r, c: content.ALL_ON)

    # The wide picture has a generator of its own, so that the other one keeps its vectors.
    wide_rng = np.random.default_rng(seed + 1)
    wide = content.make_frame(wide_rng, WIDE_WIDTH, 128)
    content.set_ctbs(wide_rng, wide, sets, lambda r, c: content.ALL_ON)
    case.frames += [wide, frame]
    program_luma_set(case, rng, 0)
    program_chroma(case, rng)
    program_pictures(case)
    return finish(case)


LAST_ROW_8_WIDTHS = (256, 176, 232)
DEBLOCKING_ONLY = {"sao_luma": 0, "sao_chroma": 0, "alf_luma": 0, "alf_cb": 0, "alf_cr": 0,
                   "ccalf_cb": 0, "ccalf_cr": 0}


def case_sizes(seed=51):
    rng = np.random.default_rng(seed)
    case = Case("sizes", note="Pictures of 136x128, 128x176 and 128x128 back to back, the second with a "
                       "last CTU row of 48 lines. Register set 2 is committed while the first picture "
                       "runs and is first used by the third, and set 5 is committed while the second "
                       "picture runs and is never used. Then pictures of 256x136, 176x136 and 232x136 "
                       "with deblocking only, each with a last CTU row of 8 lines. Its units have only "
                       "16 input tick rows, so each starts soon after the one before it has placed its "
                       "first chroma stripe, whose top two rows come from the line buffer. In the "
                       "232x136 picture the first unit of CTU row 2 also follows the last of CTU row 1, "
                       "whose region is four chroma columns wider")
    shapes = ((136, 128, [0, 1]), (128, 176, [0, 1]), (128, 128, [2]))
    for width, height, register_sets in shapes:
        frame = content.make_frame(rng, width, height, reach=int(rng.integers(16, 200)))
        content.set_ctbs(rng, frame, fixed_and(register_sets, rng))

        # the first CTBs take the picture's own sets, so that every one of them is read
        for column, set_index in enumerate(register_sets):
            frame.ctbs[0][column].alf_luma = 1
            frame.ctbs[0][column].alf_luma_set = FIXED_SETS + set_index
        case.frames.append(frame)

    # last CTU rows of 8 lines
    for width in LAST_ROW_8_WIDTHS:
        frame = content.make_frame(rng, width, 136)
        content.set_ctbs(rng, frame, [0], lambda r, c: DEBLOCKING_ONLY)
        case.frames.append(frame)

    program_luma_set(case, rng, 0)
    program_luma_set(case, rng, 1)
    program_chroma(case, rng)
    program_pictures(case)

    # set 2 lands while picture 0 runs and is first used by picture 2, set 5 is never used
    program_luma_set(case, rng, 2, KIND_RACE, 0)
    program_luma_set(case, rng, 5, KIND_RACE, 1)
    return finish(case)


def case_framing(seed=61):
    rng = np.random.default_rng(seed)
    case = Case("framing", note="Three 128x128 pictures. The side info of the first unit of the "
                                "first picture is a single word with side_first and side_last. The "
                                "first unit of the second picture is a single sample beat and a "
                                "single side word, each carrying both its first and its last flag. "
                                "In the third picture unit 1 ends after "
                                "300 of its 384 beats, unit 2 carries 12 extra beats before its "
                                "rec_last, and the side info of unit 3 ends after 150 of its 196 "
                                "words. The block pads unit 0 of the first two pictures and units 1 "
                                "and 3 of the third with zeros and drops the extra beats of unit 2")
    frame = content.make_frame(rng, 128, 128)
    sets = fixed_and([0], rng)
    content.set_ctbs(rng, frame, sets, lambda r, c: content.ALL_ON)
    case.frames.append(frame)
    program_luma_set(case, rng, 0)
    program_chroma(case, rng)

    # drawn last, so that the last picture keeps its content
    for _ in range(2):
        first = content.make_frame(rng, 128, 128)
        content.set_ctbs(rng, first, sets, lambda r, c: content.ALL_ON)
        case.frames.insert(0, first)
    case.framing = {0: {"side_early": (0, 1)},
                    1: {"rec_early": (0, 1), "side_early": (0, 1)},
                    2: {"rec_early": (1, 300), "rec_late": (2, 12), "side_early": (3, 150)}}
    program_pictures(case)
    return finish(case)


# CTU (1, 1) is cut into four 32x32 blocks, so both edges through its centre are 7+7. Its
# neighbours are cut in halves across the shared edges, which makes every edge of the CTU long.
LONG_EDGE_LAYOUTS = {
    (0, 1): [(0, 0, 64, 32), (0, 32, 64, 32)],
    (1, 0): [(0, 0, 32, 64), (32, 0, 32, 64)],
    (1, 1): [(0, 0, 32, 32), (32, 0, 32, 32), (0, 32, 32, 32), (32, 32, 32, 32)],
    (1, 2): [(0, 0, 32, 64), (32, 0, 32, 64)],
    (2, 1): [(0, 0, 64, 32), (0, 32, 64, 32)],
}

# (name, vertical, luma row or column); each edge spans x or y 64 to 127
LONG_EDGES = (
    ("row 96, 7+7", False, 96),
    ("column 96, 7+7", True, 96),
    ("column 64, 7+7", True, 64),
    ("column 128, 7+7", True, 128),
    ("row 64, 3+7 at the CTU-row boundary", False, 64),
    ("row 128, 3+7 at the CTU-row boundary", False, 128),
)

DECISIONS = ("long", "strong", "weak", "none")


def long_edge_report(case, result):
    """Luma decisions around CTU (1, 1). Every segment of the edges above must take the long filter."""
    log = []
    deblock(result["received"][0], decisions=log)
    luma = [entry for entry in log if entry[0] == 0]
    lines = []
    for name, vertical, position in LONG_EDGES:
        taken = Counter(decision for _, edge_vertical, x, y, decision in luma
                        if edge_vertical == vertical and (x if vertical else y) == position
                        and 64 <= (y if vertical else x) < 128)
        if taken != Counter(long=16):
            raise ValueError(f"{case.name}: the edge at {name} took {dict(taken)}, "
                             "expected the long filter on all 16 segments")
        lines.append(f"  {name}: long {taken['long']}")
    total = Counter(decision for *_, decision in luma)
    lines.append("  whole picture: " + ", ".join(f"{name} {total[name]}" for name in DECISIONS))
    return [f"{case.name} luma segments around CTU (1, 1):"] + lines


def case_long_edge(seed=71):
    rng = np.random.default_rng(seed)
    case = Case("long_edge", report=long_edge_report,
                note="A 160x160 picture whose interior CTU (1, 1) is cut into four 32x32 blocks. "
                     "Its edges at row 96 and column 96 and its left and right edges are 7+7, "
                     "its top and bottom edges are CTU-row boundaries with len_p 3 and len_q 7, "
                     "and every luma segment of these edges takes the long filter. Unit 4 is "
                     "the interior unit with long edges whose tail L must cover")
    frame = content.make_long_edge_frame(rng, 160, 160, LONG_EDGE_LAYOUTS)
    content.set_ctbs(rng, frame, fixed_and([0], rng), lambda r, c: content.ALL_ON)

    # negative luma offsets would shrink tC below the level steps
    for row, col in LONG_EDGE_LAYOUTS:
        ctb = frame.ctbs[row][col]
        ctb.beta_offset = (int(rng.integers(0, 4)),) + ctb.beta_offset[1:]
        ctb.tc_offset = (int(rng.integers(0, 4)),) + ctb.tc_offset[1:]

    case.frames.append(frame)
    program_luma_set(case, rng, 0)
    program_chroma(case, rng)
    program_pictures(case)
    return finish(case)


def case_first_flags(seed=81):
    rng = np.random.default_rng(seed)
    case = Case("first_flags", note="Two 128x128 pictures. In the first, rec_first is also high on "
                                    "beat 200 of unit 1 and side_first on word H0 of unit 2. Both "
                                    "are ignored apart from STATUS bits 2 and 3, so the output is "
                                    "that of the same streams without them")
    for reach in (64, 120):
        frame = content.make_frame(rng, 128, 128, reach=reach)
        content.set_ctbs(rng, frame, fixed_and([0], rng))
        case.frames.append(frame)
    case.stray_first = {"rec": (1, 200), "side": (2, 0)}
    program_luma_set(case, rng, 0)
    program_chroma(case, rng)
    program_pictures(case)
    return finish(case)


def case_short_last_row(seed=91):
    rng = np.random.default_rng(seed)
    case = Case("short_last_row", note="A 128x176 picture, whose last CTU row has 48 lines, then a "
                                       "128x128 picture. The RTL before 0aaf8e8 sent one extra output "
                                       "beat between the two pictures. The back group's unit bench "
                                       "runs this case, and the sizes run has the same sequence")
    sets = fixed_and([0], rng)
    for height in (176, 128):
        frame = content.make_frame(rng, 128, height)
        content.set_ctbs(rng, frame, sets, lambda r, c: content.ALL_ON)
        case.frames.append(frame)
    program_luma_set(case, rng, 0)
    program_chroma(case, rng)
    program_pictures(case)
    return finish(case)


# Four pictures of 16x9 CTUs hold the 576 filter combinations, one CTB each.
SWEEP_WIDTH = 1024
SWEEP_HEIGHT = 576
SWEEP_PICTURES = 4


def filtering_segment(frame, row, col):
    """True when some edge segment whose Q side lies in CTB (row, col) is filtered, luma with any
    nonzero bs, chroma with bs 2 or bs 1 and len_q 3."""
    for grid in (frame.ver_luma, frame.hor_luma):
        if (grid[16 * row:16 * (row + 1), 16 * col:16 * (col + 1)] & 3).any():
            return True
    for grid in (frame.ver_chroma, frame.hor_chroma):
        area = grid[:, 8 * row:8 * (row + 1), 8 * col:8 * (col + 1)]
        bs, len_q = area & 3, (area >> 5) & 7
        if ((bs == 2) | ((bs == 1) & (len_q == 3))).any():
            return True
    return False


def ctb_combination(frame, row, col):
    ctb = frame.ctbs[row][col]
    return (int(filtering_segment(frame, row, col)), ctb.sao_luma_type, ctb.sao_chroma_type,
            ctb.alf_luma, ctb.alf_cb, ctb.alf_cr, int(ctb.ccalf_cb != 0), int(ctb.ccalf_cr != 0))


def sweep_report(case, result):
    """Every combination must occur in exactly one CTB of the received pictures."""
    found = Counter(ctb_combination(frame, row, col) for frame in result["received"]
                    for row in range(frame.ctu_rows) for col in range(frame.ctu_cols))
    expected = set(product((0, 1), range(3), range(3), *[(0, 1)] * len(ENABLE_NAMES)))
    if set(found) != expected or max(found.values()) != 1:
        raise ValueError(f"{case.name}: {len(set(found) & expected)} of {len(expected)} combinations, "
                         f"{sum(found.values())} CTBs")
    return [f"{case.name}: {len(found)} of {len(expected)} combinations, one CTB each"]


def case_enable_sweep(seed=101):
    rng = np.random.default_rng(seed)
    case = Case("enable_sweep", report=sweep_report,
                note="Four 1024x576 pictures whose 576 CTBs take the 576 combinations of "
                     "deblocking, luma and chroma SAO types and the ALF and CC-ALF enables of "
                     "Y, Cb and Cr, one CTB each, in random order. A CTB without deblocking has "
                     "bs 0 on every edge segment whose Q side it holds. Like the other cases, its "
                     "files (20 MB) are generated by model/gen_cases.py from the reference model. "
                     "No sign-off run reads it, and the own check own-latency-sweep runs it with "
                     "the ctb_mix test")
    sets = fixed_and([0, 1], rng)
    frames = [content.make_frame(rng, SWEEP_WIDTH, SWEEP_HEIGHT) for _ in range(SWEEP_PICTURES)]
    places = [(picture, row, col) for picture, frame in enumerate(frames)
              for row in range(frame.ctu_rows) for col in range(frame.ctu_cols)]

    # deblocking goes to CTBs whose partition has a filtered segment, the rest are cleared
    settings = list(product(range(3), range(3), range(1 << len(ENABLE_NAMES))))
    filtering = [place for place in places if filtering_segment(frames[place[0]], *place[1:])]
    if len(filtering) < len(settings):
        raise ValueError(f"{case.name}: {len(filtering)} CTBs with a filtered segment, "
                         f"{len(settings)} needed")
    chosen = {filtering[int(i)] for i in rng.permutation(len(filtering))[:len(settings)]}
    plain = [place for place in places if place not in chosen]
    deblocked = [place for place in places if place in chosen]

    assigned = {}
    for group, deblocking in ((deblocked, 1), (plain, 0)):
        for place, index in zip(group, rng.permutation(len(settings))):
            assigned[place] = (deblocking, *settings[int(index)])

    for picture, frame in enumerate(frames):
        def enables_of(row, col):
            _, sao_luma, sao_chroma, pattern = assigned[(picture, row, col)]
            enables = {name: (pattern >> bit) & 1 for bit, name in enumerate(ENABLE_NAMES)}
            enables.update(sao_luma=sao_luma, sao_chroma=sao_chroma)
            return enables

        content.set_ctbs(rng, frame, sets, enables_of)
        for row in range(frame.ctu_rows):
            for col in range(frame.ctu_cols):
                if not assigned[(picture, row, col)][0]:
                    clear_edges(frame, row, col)
        case.frames.append(frame)

    program_luma_set(case, rng, 0)
    program_luma_set(case, rng, 1)
    program_chroma(case, rng)
    program_pictures(case)
    return finish(case)


BUILDERS = {
    "basic": case_basic,
    "filters_off": case_filters_off,
    "workload": case_workload,
    "ctb_mix": case_ctb_mix,
    "edges": case_edges,
    "sizes": case_sizes,
    "framing": case_framing,
    "long_edge": case_long_edge,
    "first_flags": case_first_flags,
    "short_last_row": case_short_last_row,
    "enable_sweep": case_enable_sweep,
}


# streams and expected output

def frame_streams(case):
    """Sample and side items of every picture, with the case's framing faults applied."""
    rec_items, side_items = [], []
    for picture, frame in enumerate(case.frames):
        rec_units, side_units = stream.encode_picture(frame)
        rec_flags = [[0, len(unit) - 1] for unit in rec_units]
        side_flags = [[0, len(unit) - 1] for unit in side_units]
        faults = case.framing.get(picture, {})
        if "rec_early" in faults:
            unit, keep = faults["rec_early"]
            rec_units[unit] = rec_units[unit][:keep]
            rec_flags[unit] = [0, keep - 1]
        if "rec_late" in faults:
            unit, extra = faults["rec_late"]
            junk = [int(v) for v in rng_junk(extra)]
            rec_units[unit] = rec_units[unit] + junk
            rec_flags[unit] = [0, len(rec_units[unit]) - 1]
        if "side_early" in faults:
            unit, keep = faults["side_early"]
            side_units[unit] = side_units[unit][:keep]
            side_flags[unit] = [0, keep - 1]
        rec_picture = flag_stream(rec_units, rec_flags)
        side_picture = flag_stream(side_units, side_flags)
        # extra first flags, picture 0 only
        if picture == 0:
            for items, units, key in ((rec_picture, rec_units, "rec"), (side_picture, side_units, "side")):
                if key in case.stray_first:
                    unit, position = case.stray_first[key]
                    items[sum(len(u) for u in units[:unit]) + position].first = 1
        rec_items += rec_picture
        side_items += side_picture
    return rec_items, side_items


def rng_junk(count):
    rng = np.random.default_rng(count)
    return [int.from_bytes(rng.bytes(20), "little") for _ in range(count)]


def flag_stream(units, flags):
    items = []
    for index, (unit, (_, last)) in enumerate(zip(units, flags)):
        for position, payload in enumerate(unit):
            items.append(stream.Item(int(index == 0 and position == 0), int(position == last),
                                     payload))
    return items


def register_states(case):
    """Register contents that each picture filters with."""
    registers = RegisterFile()
    states = []
    for kind, picture, address, data in case.writes:
        if kind == KIND_START:
            registers.write(address, data)
    for picture in range(len(case.frames)):
        for kind, owner, address, data in case.writes:
            if kind == KIND_PICTURE and owner == picture:
                registers.write(address, data)
        states.append(registers.copy())
        for kind, owner, address, data in case.writes:
            if kind == KIND_RACE and owner == picture:
                registers.write(address, data)
    return states


def picture_status(rec_items, side_items, rec_taken, side_taken, rec_end, side_end, first, stop):
    """STATUS bits raised by units first to stop - 1, which make up one picture."""
    status = 0
    streams = ((rec_items, rec_taken, rec_end, 1, 4), (side_items, side_taken, side_end, 2, 8))
    for items, taken, end, last_bit, first_bit in streams:
        if any(malformed for _, _, malformed, _ in taken[first:stop]):
            status |= last_bit
        span_end = taken[stop][3] if stop < len(taken) else end
        if any(item.first for item in items[taken[first][3] + 1:span_end]):
            status |= first_bit
    return status


def check_races(case):
    for kind, picture, address, data in case.writes:
        if kind != KIND_RACE or address != 0x14:
            continue
        raced = 16 + (data & 0xFF) // CLASSES
        used = {ctb.alf_luma_set for row in case.frames[picture].ctbs for ctb in row if ctb.alf_luma}
        if raced in used:
            raise ValueError(f"{case.name}: picture {picture} uses set {raced - 16} that a race rewrites")


def simulate(case):
    """Everything the vector files hold, plus the stages of every picture."""
    rec_items, side_items = frame_streams(case)
    rec_counts, side_counts = [], []
    for frame in case.frames:
        for row, col in stream.units_of(frame):
            counts = stream.unit_counts(frame, row, col)
            rec_counts.append(counts[0])
            side_counts.append(counts[1])
    rec_taken, rec_end = stream.take_units(rec_items, rec_counts)
    side_taken, side_end = stream.take_units(side_items, side_counts)
    assert rec_end == len(rec_items) and side_end == len(side_items)

    check_races(case)
    states = register_states(case)
    received, results, flt, units, status = [], [], [], [], []
    unit = 0
    for picture, frame in enumerate(case.frames):
        count = frame.ctu_rows * frame.ctu_cols
        rec_units = [taken[0] for taken in rec_taken[unit:unit + count]]
        side_units = [taken[0] for taken in side_taken[unit:unit + count]]
        seen = stream.decode_units(frame.width, frame.height, rec_units, side_units, frame.reach)
        if not case.framing:
            assert stream.planes_equal(seen.planes, frame.planes)
            assert all(np.array_equal(a, b) for a, b in (
                (seen.ver_luma, frame.ver_luma), (seen.hor_luma, frame.hor_luma),
                (seen.ver_chroma, frame.ver_chroma), (seen.hor_chroma, frame.hor_chroma)))
        stages = run_chain(seen, states[picture])
        received.append(seen)
        results.append(stages)
        for offset, (row, col) in enumerate(stream.units_of(seen)):
            beats = stream.region_beats(seen, stages["alf"], row, col)
            for position, (comp, data) in enumerate(beats):
                flt.append(stream.flt_line(comp, int(position == len(beats) - 1), data))
            _, last_index, rec_bad, _ = rec_taken[unit + offset]
            _, _, side_bad, _ = side_taken[unit + offset]
            units.append((last_index, rec_bad))
        status.append(picture_status(rec_items, side_items, rec_taken, side_taken,
                                     rec_end, side_end, unit, unit + count))
        unit += count
    return {
        "rec": rec_items,
        "side": side_items,
        "flt": flt,
        "units": units,
        "status": status,
        "received": received,
        "stages": results,
        "states": states,
    }


def write_case(case, result, root=CASES):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    stream.write_hex(folder / "rec.hex", [stream.rec_line(i) for i in result["rec"]], 41, "8" + "0" * 40)
    stream.write_hex(folder / "side.hex", [stream.side_line(i) for i in result["side"]], 17, "8" + "0" * 16)
    stream.write_hex(folder / "flt.hex", result["flt"], 41, "8" + "0" * 40)
    stream.write_hex(folder / "regs.hex", [stream.reg_line(*w) for w in case.writes], 14, "8" + "0" * 13)
    stream.write_hex(folder / "units.hex", [stream.unit_line(*u) for u in result["units"]], 8, "FFFFFFFF")


def summary_row(case, result):
    sizes = " then ".join(f"{f.width}x{f.height}" for f in case.frames)
    status = 0
    for bits in result["status"]:
        status |= bits
    return (case.name, sizes, str(len(result["units"])), str(len(result["rec"])),
            str(len(result["side"])), str(len(result["flt"])), str(len(case.writes)), f"{status:X}")


README_HEAD = """\
.. Generated by model/gen_cases.py from the reference model. Edit the generator, not this file.

Test vectors
============

Each folder holds one case for the testbench, written by ``python3 model/gen_cases.py``.
The files are plain ``$readmemh`` files with one value per line, hex digits only, and each
ends with a terminator line. Bit fields are given from the most significant end.

=============  ======  =========================================================================
file           digits  line
=============  ======  =========================================================================
rec.hex        41      input sample beat: bit 161 rec_first, bit 160 rec_last, bits 159:0 rec_data
side.hex       17      side-info word: bit 65 side_first, bit 64 side_last, bits 63:0 side_data
flt.hex        41      expected output beat: bits 162:161 flt_comp, bit 160 flt_last,
                       bits 159:0 flt_data
regs.hex       14      register write: bits 55:52 kind, 51:40 picture, 39:32 address, 31:0 data
units.hex      8       one line per unit in input order: bits 23:0 index in rec.hex of the beat
                       taken as the unit's last beat, bit 31 set when the unit's sample
                       beats are malformed
=============  ======  =========================================================================

The terminators are ``8`` followed by zeros (bit 163 of rec.hex and flt.hex, bit 67 of side.hex,
bit 55 of regs.hex) and ``FFFFFFFF`` for units.hex.

Register writes of kind 1 are made before any input. Kind 2 lines of picture p are made, in
order, once CONTROL.NEXT_VALID reads 0 before picture p starts, and they end with the CONTROL
write that sets NEXT_VALID. Kind 3 lines of picture p are made once half of the sample beats of
picture p have been taken. A kind 3 write never touches a filter set that picture p uses.

Line n of units.hex belongs to the n-th flt_last beat. The latency of a unit is checked only
when bit 31 is clear. For a unit whose rec_last comes early, the index is that of the early
beat. For a unit whose rec_last comes late, it is the index of the beat at the expected count,
and the extra beats up to the late flag are dropped by the block.

The STATUS column gives the value that STATUS reads once the case has been sent, the bits of
all its pictures together. A rec_first or side_first on any beat or word but a picture's first
sets bit 2 or 3 and changes neither flt.hex nor units.hex.

Cases
-----

"""


def write_readme(rows, notes, root=CASES):
    header = ("case", "pictures", "units", "rec beats", "side words", "flt beats", "reg writes",
              "STATUS")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    text = README_HEAD + "\n".join(lines) + "\n\n" + "\n\n".join(notes) + "\n"
    (root / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()
    names = args.names or list(BUILDERS)
    rows, notes = [], []
    for name in names:
        case = BUILDERS[name]()
        notes.append(textwrap.fill(f"``{name}``: {case.note}.", 96))
        result = simulate(case)
        write_case(case, result, args.out)
        row = summary_row(case, result)
        rows.append(row)
        print("  ".join(row))
        if case.report:
            print("\n".join(case.report(case, result)))
    if not args.names:
        write_readme(rows, notes, args.out)


if __name__ == "__main__":
    main()
