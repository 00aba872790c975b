"""Deblocking filter, ITU-T H.266 clause 8.8.3, for 10-bit 4:2:0 pictures."""

import numpy as np

from .fields import CTU, unpack_edge
from .tables import BETA_TABLE, LONG_TC_FACTORS, LONG_WEIGHTS, TC_TABLE

PAD = 8
MAX_SAMPLE = 1023


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clip_sample(value):
    return clip3(0, MAX_SAMPLE, value)


def thresholds(qp, bs, beta_offset, tc_offset):
    """tC and beta for 10-bit samples."""
    tc = TC_TABLE[clip3(0, 65, qp + 2 * (bs - 1) + 2 * tc_offset)]
    beta = BETA_TABLE[clip3(0, 63, qp + 2 * beta_offset)] * 4
    return tc, beta


# A line holds 16 samples across the edge: p7..p0 at 0..7, q0..q7 at 8..15.

def p(line, k):
    return line[7 - k]


def q(line, k):
    return line[8 + k]


def second_derivative_p(line):
    return abs(p(line, 2) - 2 * p(line, 1) + p(line, 0))


def second_derivative_q(line):
    return abs(q(line, 2) - 2 * q(line, 1) + q(line, 0))


# luma

def luma_strong_short_ok(line, d, beta, tc):
    side = abs(p(line, 3) - p(line, 0)) + abs(q(line, 3) - q(line, 0))
    return side < (beta >> 3) and d < (beta >> 2) and abs(p(line, 0) - q(line, 0)) < ((5 * tc + 1) >> 1)


def luma_strong_long_ok(line, d, beta, tc, len_p, len_q, large_p, large_q):
    side_p = abs(p(line, 3) - p(line, 0))
    side_q = abs(q(line, 3) - q(line, 0))
    if large_p:
        if len_p == 7:
            side_p += abs(p(line, 4) - p(line, 5) - p(line, 6) + p(line, 7))
        side_p = (side_p + abs(p(line, 3) - p(line, len_p)) + 1) >> 1
    if large_q:
        if len_q == 7:
            side_q += abs(q(line, 4) - q(line, 5) - q(line, 6) + q(line, 7))
        side_q = (side_q + abs(q(line, 3) - q(line, len_q)) + 1) >> 1
    return (side_p + side_q < ((beta * 3) >> 5) and d < (beta >> 4)
            and abs(p(line, 0) - q(line, 0)) < ((5 * tc + 1) >> 1))


def luma_long_filter(line, tc, len_p, len_q):
    ps = [p(line, k) for k in range(8)]
    qs = [q(line, k) for k in range(8)]

    if len_p == len_q:
        if len_p == 5:
            middle = (2 * (ps[0] + qs[0] + ps[1] + qs[1] + ps[2] + qs[2])
                      + ps[3] + qs[3] + ps[4] + qs[4] + 8) >> 4
        else:
            middle = (2 * (ps[0] + qs[0]) + sum(ps[1:7]) + sum(qs[1:7]) + 8) >> 4
    else:
        big, small = (ps, qs) if len_p > len_q else (qs, ps)
        lengths = (max(len_p, len_q), min(len_p, len_q))
        if lengths == (7, 5):
            middle = (2 * (ps[0] + qs[0] + ps[1] + qs[1]) + ps[2] + qs[2] + ps[3] + qs[3]
                      + ps[4] + qs[4] + ps[5] + qs[5] + 8) >> 4
        elif lengths == (7, 3):
            middle = (2 * big[0] + sum(big[1:7]) + 3 * small[0] + 3 * small[1]
                      + 2 * small[2] + 8) >> 4
        else:
            middle = (sum(ps[0:4]) + sum(qs[0:4]) + 4) >> 3

    ref_p = (ps[len_p - 1] + ps[len_p] + 1) >> 1
    ref_q = (qs[len_q - 1] + qs[len_q] + 1) >> 1
    for k in range(len_p):
        weight = LONG_WEIGHTS[len_p][k]
        limit = (tc * LONG_TC_FACTORS[len_p][k]) >> 1
        value = (middle * weight + ref_p * (64 - weight) + 32) >> 6
        line[7 - k] = clip3(ps[k] - limit, ps[k] + limit, value)
    for k in range(len_q):
        weight = LONG_WEIGHTS[len_q][k]
        limit = (tc * LONG_TC_FACTORS[len_q][k]) >> 1
        value = (middle * weight + ref_q * (64 - weight) + 32) >> 6
        line[8 + k] = clip3(qs[k] - limit, qs[k] + limit, value)


def luma_strong_short_filter(line, tc):
    p3, p2, p1, p0 = p(line, 3), p(line, 2), p(line, 1), p(line, 0)
    q0, q1, q2, q3 = q(line, 0), q(line, 1), q(line, 2), q(line, 3)
    line[7] = clip3(p0 - 3 * tc, p0 + 3 * tc, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3)
    line[8] = clip3(q0 - 3 * tc, q0 + 3 * tc, (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3)
    line[6] = clip3(p1 - 2 * tc, p1 + 2 * tc, (p2 + p1 + p0 + q0 + 2) >> 2)
    line[9] = clip3(q1 - 2 * tc, q1 + 2 * tc, (p0 + q0 + q1 + q2 + 2) >> 2)
    line[5] = clip3(p2 - tc, p2 + tc, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3)
    line[10] = clip3(q2 - tc, q2 + tc, (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3)


def luma_weak_filter(line, tc, filter_p1, filter_q1):
    p2, p1, p0 = p(line, 2), p(line, 1), p(line, 0)
    q0, q1, q2 = q(line, 0), q(line, 1), q(line, 2)
    delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
    if abs(delta) >= tc * 10:
        return
    delta = clip3(-tc, tc, delta)
    line[7] = clip_sample(p0 + delta)
    line[8] = clip_sample(q0 - delta)
    half = tc >> 1
    if filter_p1:
        line[6] = clip_sample(p1 + clip3(-half, half, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1))
    if filter_q1:
        line[9] = clip_sample(q1 + clip3(-half, half, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1))


def filter_luma_segment(lines, edge, beta_offset, tc_offset, ctu_row_boundary):
    """Filter one 4-line luma segment in place and return the decision taken."""
    bs, len_p, len_q, qp = unpack_edge(edge)
    if bs == 0:
        return "off"
    if ctu_row_boundary:
        len_p = min(len_p, 3)
    tc, beta = thresholds(qp, bs, beta_offset, tc_offset)
    first, last = lines[0], lines[3]

    dp0, dq0 = second_derivative_p(first), second_derivative_q(first)
    dp3, dq3 = second_derivative_p(last), second_derivative_q(last)

    # long filter decision
    large_p, large_q = len_p > 3, len_q > 3
    if large_p or large_q:
        dp0l, dp3l, dq0l, dq3l = dp0, dp3, dq0, dq3
        if large_p:
            dp0l = (dp0 + abs(p(first, 5) - 2 * p(first, 4) + p(first, 3)) + 1) >> 1
            dp3l = (dp3 + abs(p(last, 5) - 2 * p(last, 4) + p(last, 3)) + 1) >> 1
        if large_q:
            dq0l = (dq0 + abs(q(first, 3) - 2 * q(first, 4) + q(first, 5)) + 1) >> 1
            dq3l = (dq3 + abs(q(last, 3) - 2 * q(last, 4) + q(last, 5)) + 1) >> 1
        if dp0l + dq0l + dp3l + dq3l < beta:
            long_p = len_p if large_p else 3
            long_q = len_q if large_q else 3
            if (luma_strong_long_ok(first, 2 * (dp0l + dq0l), beta, tc, long_p, long_q, large_p, large_q)
                    and luma_strong_long_ok(last, 2 * (dp3l + dq3l), beta, tc, long_p, long_q,
                                            large_p, large_q)):
                for line in lines:
                    luma_long_filter(line, tc, long_p, long_q)
                return "long"

    # short filters
    if dp0 + dq0 + dp3 + dq3 >= beta:
        return "none"
    side_threshold = (beta + (beta >> 1)) >> 3
    filter_p1 = filter_q1 = False
    if len_p > 1 and len_q > 1:
        filter_p1 = dp0 + dp3 < side_threshold
        filter_q1 = dq0 + dq3 < side_threshold
    strong = False
    if len_p > 2 and len_q > 2:
        strong = (luma_strong_short_ok(first, 2 * (dp0 + dq0), beta, tc)
                  and luma_strong_short_ok(last, 2 * (dp3 + dq3), beta, tc))
    for line in lines:
        if strong:
            luma_strong_short_filter(line, tc)
        else:
            luma_weak_filter(line, tc, filter_p1, filter_q1)
    return "strong" if strong else "weak"


# chroma

def chroma_strong_filter(line, tc, one_sided):
    p3, p2, p1, p0 = p(line, 3), p(line, 2), p(line, 1), p(line, 0)
    q0, q1, q2, q3 = q(line, 0), q(line, 1), q(line, 2), q(line, 3)
    if one_sided:
        line[7] = clip3(p0 - tc, p0 + tc, (3 * p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3)
        line[8] = clip3(q0 - tc, q0 + tc, (2 * p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4) >> 3)
    else:
        line[5] = clip3(p2 - tc, p2 + tc, (3 * p3 + 2 * p2 + p1 + p0 + q0 + 4) >> 3)
        line[6] = clip3(p1 - tc, p1 + tc, (2 * p3 + p2 + 2 * p1 + p0 + q0 + q1 + 4) >> 3)
        line[7] = clip3(p0 - tc, p0 + tc, (p3 + p2 + p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3)
        line[8] = clip3(q0 - tc, q0 + tc, (p2 + p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4) >> 3)
    line[9] = clip3(q1 - tc, q1 + tc, (p1 + p0 + q0 + 2 * q1 + q2 + 2 * q3 + 4) >> 3)
    line[10] = clip3(q2 - tc, q2 + tc, (p0 + q0 + q1 + 2 * q2 + 3 * q3 + 4) >> 3)


def chroma_weak_filter(line, tc):
    p1, p0, q0, q1 = p(line, 1), p(line, 0), q(line, 0), q(line, 1)
    delta = clip3(-tc, tc, (4 * (q0 - p0) + p1 - q1 + 4) >> 3)
    line[7] = clip_sample(p0 + delta)
    line[8] = clip_sample(q0 - delta)


def chroma_decision_samples(line, one_sided):
    """p3..p0 and q0..q3 as the decisions see them (p1 stands in for p2 and p3 one-sided)."""
    p1, p0 = p(line, 1), p(line, 0)
    p2 = p1 if one_sided else p(line, 2)
    p3 = p1 if one_sided else p(line, 3)
    return p3, p2, p1, p0, q(line, 0), q(line, 1), q(line, 2), q(line, 3)


def chroma_strong_ok(samples, d, beta, tc):
    p3, p2, p1, p0, q0, q1, q2, q3 = samples
    return (d < (beta >> 2) and abs(p3 - p0) + abs(q0 - q3) < (beta >> 3)
            and abs(p0 - q0) < ((5 * tc + 1) >> 1))


def filter_chroma_segment(lines, edge, beta_offset, tc_offset, ctu_row_boundary):
    """Filter one 4-line chroma segment in place, as two halves of two lines."""
    bs, len_p, len_q, qp = unpack_edge(edge)
    if ctu_row_boundary:
        len_p = min(len_p, 1)
    large = len_q >= 3
    if not (bs == 2 or (bs == 1 and large)):
        return "off"
    one_sided = len_p < 3
    tc, beta = thresholds(qp, bs, beta_offset, tc_offset)

    decisions = []
    for half in (lines[0:2], lines[2:4]):
        strong = False
        if large:
            first = chroma_decision_samples(half[0], one_sided)
            second = chroma_decision_samples(half[1], one_sided)
            d0 = abs(first[1] - 2 * first[2] + first[3]) + abs(first[6] - 2 * first[5] + first[4])
            d1 = abs(second[1] - 2 * second[2] + second[3]) + abs(second[6] - 2 * second[5] + second[4])
            if d0 + d1 < beta:
                strong = (chroma_strong_ok(first, 2 * d0, beta, tc)
                          and chroma_strong_ok(second, 2 * d1, beta, tc))
        for line in half:
            if strong:
                chroma_strong_filter(line, tc, one_sided)
            else:
                chroma_weak_filter(line, tc)
        decisions.append(("one-sided" if one_sided else "strong") if strong else "weak")
    return "/".join(decisions)


# whole picture

def deblock(frame, reverse=False, decisions=None):
    """Vertical edges of the whole picture, then horizontal edges. Returns new planes.

    With standard-consistent side info no segment reads what another segment of the same
    direction writes, so the order inside a direction does not matter; reverse checks that.
    A list passed as decisions receives (comp, vertical, x, y, decision) for every segment
    with a nonzero bs.
    """
    work = [np.pad(plane, PAD, mode="edge") for plane in frame.planes]
    edges = [
        (0, frame.ver_luma, frame.hor_luma, 4),
        (1, frame.ver_chroma[0], frame.hor_chroma[0], 4),
        (2, frame.ver_chroma[1], frame.hor_chroma[1], 4),
    ]

    for vertical in (True, False):
        for comp, ver, hor, step in edges:
            plane = work[comp]
            grid = ver if vertical else hor
            rows, cols = np.nonzero(grid & 3)
            ctu_size = CTU if comp == 0 else CTU // 2
            segments = list(zip(rows.tolist(), cols.tolist()))
            for row, col in reversed(segments) if reverse else segments:
                edge = int(grid[row, col])
                x, y = step * col, step * row
                if (vertical and x == 0) or (not vertical and y == 0):
                    raise ValueError(f"nonzero bs on the picture edge at ({x}, {y}) comp {comp}")
                if comp > 0 and (x if vertical else y) % 8:
                    raise ValueError(f"nonzero bs off the chroma grid at ({x}, {y}) comp {comp}")
                ctb = frame.ctb_at(x, y, comp)
                beta_offset, tc_offset = ctb.beta_offset[comp], ctb.tc_offset[comp]
                if vertical:
                    window = plane[PAD + y:PAD + y + 4, PAD + x - 8:PAD + x + 8]
                    lines = window.tolist()
                else:
                    window = plane[PAD + y - 8:PAD + y + 8, PAD + x:PAD + x + 4]
                    lines = window.T.tolist()
                boundary = (not vertical) and y % ctu_size == 0
                if comp == 0:
                    decision = filter_luma_segment(lines, edge, beta_offset, tc_offset, boundary)
                else:
                    decision = filter_chroma_segment(lines, edge, beta_offset, tc_offset, boundary)
                if decisions is not None:
                    decisions.append((comp, vertical, x, y, decision))
                result = np.array(lines, np.int64)
                if vertical:
                    window[:, :] = result
                else:
                    window[:, :] = result.T

    return [plane[PAD:-PAD, PAD:-PAD].copy() for plane in work]
