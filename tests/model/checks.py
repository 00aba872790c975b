"""Hand-worked cases from the tables of ITU-T H.266, and checks of the vector files."""

import sys
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import deblock, gen_cases, gen_fixed_filters, stream  # noqa: E402
from model.alf import (LUMA_TAPS, LUMA_VB, alf_chroma, alf_luma, ccalf,  # noqa: E402
                       filter_plane)
from model.fields import CtbParams, Frame, pack_edge  # noqa: E402
from model.registers import (RegisterFile, pack_ccalf, pack_chroma_alt)  # noqa: E402
from model.sao import sao  # noqa: E402

from . import scalar  # noqa: E402

# (qp, bs, beta_offset_div2, tc_offset_div2) -> (tC, beta) for 10-bit, from Table 43
THRESHOLDS = {
    (37, 2, 0, 0): (21, 144),
    (22, 1, 3, -2): (3, 72),
    (16, 1, 0, 0): (0, 24),
    (50, 2, 6, 6): (352, 344),
    (52, 2, 6, 6): (395, 352),
    (45, 2, 0, 0): (51, 208),
}

# weak filter, len 3/3, qp 32, bs 2: a step of 40 is too large for the strong filter
WEAK_INPUT = [100] * 8 + [140] * 8
WEAK_EXPECTED = [100] * 6 + [106, 113, 127, 134] + [140] * 6

# long filter 7/7, qp 45, bs 2: a step of 20 on flat sides
LONG_INPUT = [200] * 8 + [220] * 8
LONG_EXPECTED = [200, 201, 202, 204, 205, 206, 208, 209, 211, 212, 214, 215, 216, 218, 219, 220]

# one-sided chroma filter at a CTU-row boundary, qp 30, bs 2, len_p 1, len_q 3
CHROMA_INPUT = [0, 0, 0, 0, 0, 0, 500, 500, 520, 520, 520, 520, 0, 0, 0, 0]
CHROMA_EXPECTED = [0, 0, 0, 0, 0, 0, 500, 508, 513, 515, 518, 520, 0, 0, 0, 0]

# SAO band offset, band position 12, offsets 3, -2, 5, -31
SAO_BAND_INPUT = [390, 420, 479, 500, 511, 512, 383, 0]
SAO_BAND_EXPECTED = [393, 418, 484, 469, 480, 512, 383, 0]

# chroma ALF, one tap pair (0, +-1) with coefficient 64 against a step of 500
ALF_CLIP_EXPECTED = {0: 350, 1: 164, 2: 116, 3: 104}

# luma ALF, tap pair (0, +-1) with coefficient 64 against a step of 500, at CTB row 57 and
# at row 59 next to the virtual boundary, where the sum is shifted by 10 instead of 7
ALF_VB_EXPECTED = {57: 350, 59: 131}

# AlfFixFiltCoeff rows reached through AlfClassToFiltMap (set, class)
FIXED_ROWS = {
    (0, 0): [0, 0, 8, -8, -2, -7, 4, 4, 2, 1, -1, 25],
    (15, 24): [0, 1, 1, -2, 2, -10, 10, 0, -2, 1, -7, 23],
}

# CC-ALF: coefficients and luma neighbours (above, left, right, below-left, below,
# below-right, two below) around a centre of 500
CCALF_COEFFS = [4, -2, 2, 1, 8, 1, -4]
CCALF_NEIGHBOURS = [540, 480, 520, 500, 560, 500, 600]
CCALF_EXPECTED = 3


def check_thresholds():
    for (qp, bs, beta_offset, tc_offset), expected in THRESHOLDS.items():
        got = deblock.thresholds(qp, bs, beta_offset, tc_offset)
        if got != expected:
            return f"qp {qp} bs {bs}: got tC, beta {got}, expected {expected}"


def luma_segment(line, edge):
    lines = [list(line) for _ in range(4)]
    deblock.filter_luma_segment(lines, edge, 0, 0, False)
    return lines


def check_weak_filter():
    lines = luma_segment(WEAK_INPUT, pack_edge(2, 3, 3, 32))
    if any(line != WEAK_EXPECTED for line in lines):
        return f"got {lines[0]}"


def check_long_filter():
    lines = luma_segment(LONG_INPUT, pack_edge(2, 7, 7, 45))
    if any(line != LONG_EXPECTED for line in lines):
        return f"got {lines[0]}"


def check_chroma_one_sided():
    lines = [list(CHROMA_INPUT) for _ in range(4)]
    deblock.filter_chroma_segment(lines, pack_edge(2, 3, 3, 30), 0, 0, True)
    if any(line != CHROMA_EXPECTED for line in lines):
        return f"got {lines[0]}"


def check_sao_band():
    frame = Frame(128, 128)
    frame.ctbs[0][0] = CtbParams(sao_luma_type=1, sao_luma_band=12,
                                 sao_luma_offsets=(3, -2, 5, -31))
    planes = [np.zeros((128, 128), np.int64) for _ in range(3)]
    planes[0][0, :8] = SAO_BAND_INPUT
    got = sao(frame, planes, 0)[0, :8].tolist()
    if got != SAO_BAND_EXPECTED:
        return f"got {got}"


def check_alf_clipping():
    for clip_index, expected in ALF_CLIP_EXPECTED.items():
        frame = Frame(128, 128)
        frame.ctbs[0][0] = CtbParams(alf_cb=1, alf_cb_alt=0)
        registers = RegisterFile()
        registers.chroma_alt[0:2] = pack_chroma_alt([0, 0, 0, 0, 0, 64], [0] * 5 + [clip_index])
        chroma = np.full((64, 64), 100, np.int64)
        chroma[8, 9] = 600
        got = int(alf_chroma(frame, registers, chroma, 1)[8, 8])
        if got != expected:
            return f"clip index {clip_index}: got {got}, expected {expected}"


def check_alf_virtual_boundary():
    luma = np.full((64, 64), 100, np.int64)
    coeffs = np.zeros((64, 64, 12), np.int64)
    coeffs[..., 11] = 64
    clips = np.full((64, 64, 12), 1024, np.int64)
    for row in ALF_VB_EXPECTED:
        luma[row, 9] = 600
    luma[61:, :] = 900
    filtered = filter_plane(luma, coeffs, clips, LUMA_TAPS, np.arange(64), LUMA_VB)
    for row, expected in ALF_VB_EXPECTED.items():
        if int(filtered[row, 8]) != expected:
            return f"row {row}: got {int(filtered[row, 8])}, expected {expected}"


def check_deblocking_order():
    for name in ("basic", "edges", "long_edge"):
        frame = gen_cases.BUILDERS[name]().frames[0]
        if not stream.planes_equal(deblock.deblock(frame), deblock.deblock(frame, reverse=True)):
            return f"{name}: filtering order changes the deblocked picture"


def check_sao_scalar_agrees():
    for name in ("basic", "edges"):
        result = gen_cases.simulate(gen_cases.BUILDERS[name]())
        frame, stages = result["received"][0], result["stages"][0]
        for comp in range(3):
            if not np.array_equal(stages["sao"][comp], scalar.sao(frame, stages["deblocked"], comp)):
                return f"{name}: SAO of component {comp} differs"


def check_alf_scalar_agrees():
    for name in ("basic", "edges"):
        case = gen_cases.BUILDERS[name]()
        result = gen_cases.simulate(case)
        frame, stages, registers = result["received"][0], result["stages"][0], result["states"][0]
        sao_out = stages["sao"]
        luma, _ = alf_luma(frame, registers, sao_out[0])
        if not np.array_equal(luma, scalar.alf_luma(frame, registers, sao_out[0])):
            return f"{name}: luma ALF differs"
        for comp in (1, 2):
            chroma = alf_chroma(frame, registers, sao_out[comp], comp)
            if not np.array_equal(chroma, scalar.alf_chroma(frame, registers, sao_out[comp], comp)):
                return f"{name}: chroma ALF of component {comp} differs"
            corrected = scalar.ccalf(frame, registers, sao_out[0], chroma, comp)
            if not np.array_equal(ccalf(frame, registers, sao_out[0], chroma, comp), corrected):
                return f"{name}: CC-ALF of component {comp} differs"


def check_fixed_rows():
    registers = RegisterFile()
    for (set_index, class_index), expected in FIXED_ROWS.items():
        coeffs, clips = registers.luma_filter(set_index, class_index)
        if coeffs != expected or any(clips):
            return f"set {set_index} class {class_index}: got {coeffs}"


def check_fixed_table_file():
    text = gen_fixed_filters.render()
    if gen_fixed_filters.TARGET.read_text() != text:
        return "rtl/ilf_alf_fixed_table.vh differs from model/gen_fixed_filters.py output"


def check_ccalf_sum():
    frame = Frame(128, 128)
    frame.ctbs[0][0] = CtbParams(ccalf_cb=1)
    registers = RegisterFile()
    registers.ccalf[0:2] = pack_ccalf(CCALF_COEFFS)
    luma = np.full((128, 128), 500, np.int64)
    taps = [(-1, 0), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1), (2, 0)]
    for (dy, dx), value in zip(taps, CCALF_NEIGHBOURS):
        luma[10 + dy, 10 + dx] = value
    chroma = np.full((64, 64), 300, np.int64)
    got = int(ccalf(frame, registers, luma, chroma, 1)[5, 5]) - 300
    if got != CCALF_EXPECTED:
        return f"got correction {got}"


def check_beat_order():
    frame = Frame(128, 128)
    positions = stream.unit_beat_positions(frame, 0, 0)
    expected = []
    for group in range(8):
        expected += [(0, 8 * group, 0), (0, 8 * group + 4, 0), (1, 4 * group, 0)]
    if positions[:24] != expected or positions[24:27] != [(0, 0, 4), (0, 4, 4), (2, 0, 0)]:
        return f"band 0 order {positions[:6]} ..."
    if len(positions) != 384:
        return f"{len(positions)} beats in a full unit"


def check_block_packing():
    plane = np.arange(16, dtype=np.int64).reshape(4, 4) + 1
    value = stream.pack_block(plane, 0, 0)
    if (value >> 10 * (4 * 2 + 3)) & 0x3FF != plane[2, 3] or value & 0x3FF != 1:
        return f"sample (3, 2) not at bits 110 +: 10 in {value:040x}"


def check_output_region():
    frame = Frame(200, 176)
    expected = {
        (1, 1, 0): (48, 111, 60, 123),
        (2, 3, 0): (176, 199, 124, 175),
        (0, 0, 1): (0, 23, 0, 27),
        (2, 3, 2): (88, 99, 60, 87),
    }
    for (row, col, comp), bounds in expected.items():
        got = stream.output_region(frame, row, col, comp)
        if got != bounds:
            return f"unit ({row}, {col}) comp {comp}: got {got}, expected {bounds}"


def check_vectors_current():
    stale = []
    for name, builder in gen_cases.BUILDERS.items():
        case = builder()
        result = gen_cases.simulate(case)
        folder = ROOT / "tests" / "cases" / name
        files = {
            "rec.hex": [stream.rec_line(i) for i in result["rec"]] + [1 << 163],
            "side.hex": [stream.side_line(i) for i in result["side"]] + [1 << 67],
            "flt.hex": result["flt"] + [1 << 163],
            "regs.hex": [stream.reg_line(*w) for w in case.writes] + [1 << 55],
            "units.hex": [stream.unit_line(*u) for u in result["units"]] + [0xFFFFFFFF],
        }
        for file, values in files.items():
            path = folder / file
            if not path.exists() or stream.read_hex(path) != values:
                stale.append(f"{name}/{file}")
    if stale:
        return "out of date: " + ", ".join(stale)


def check_filters_off_identity():
    case = gen_cases.BUILDERS["filters_off"]()
    result = gen_cases.simulate(case)
    frame = result["received"][0]
    if not stream.planes_equal(frame.planes, result["stages"][0]["alf"]):
        return "output differs from input with every filter off"


# STATUS bits per picture
EXPECTED_STATUS = {
    "basic": [0],
    "framing": [2, 3, 3],
    "first_flags": [0xC, 0],
}


def check_status():
    for name, expected in EXPECTED_STATUS.items():
        got = gen_cases.simulate(gen_cases.BUILDERS[name]())["status"]
        if got != expected:
            return f"{name}: STATUS per picture {got}, expected {expected}"


def check_stray_first_ignored():
    case = gen_cases.BUILDERS["first_flags"]()
    result = gen_cases.simulate(case)
    strays = [sum(item.first for item in result[key]) - len(case.frames) for key in ("rec", "side")]
    if strays != [1, 1]:
        return f"{strays} extra rec_first and side_first flags, expected one of each"
    case.stray_first = {}
    clean = gen_cases.simulate(case)
    if result["flt"] != clean["flt"] or result["units"] != clean["units"]:
        return "the extra first flags change the expected output"


def check_long_edge_decisions():
    case = gen_cases.BUILDERS["long_edge"]()
    try:
        case.report(case, gen_cases.simulate(case))
    except ValueError as error:
        return str(error)


CHECKS = [
    check_thresholds,
    check_weak_filter,
    check_long_filter,
    check_chroma_one_sided,
    check_sao_band,
    check_alf_clipping,
    check_alf_virtual_boundary,
    check_sao_scalar_agrees,
    check_alf_scalar_agrees,
    check_fixed_rows,
    check_fixed_table_file,
    check_ccalf_sum,
    check_beat_order,
    check_block_packing,
    check_output_region,
    check_filters_off_identity,
    check_deblocking_order,
    check_status,
    check_stray_first_ignored,
    check_long_edge_decisions,
    check_vectors_current,
]


def run_all():
    passed = failed = 0
    for check in CHECKS:
        name = check.__name__[len("check_"):]
        try:
            problem = check()
        except Exception:
            problem = "raised\n" + traceback.format_exc()
        if problem:
            failed += 1
            print(f"FAIL {name}: {problem}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0
