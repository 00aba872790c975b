#!/usr/bin/env python3
"""Filter-enable combinations of the CTBs that the bench runs drive, with the latency of their units."""

import argparse
import itertools
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.fields import CtbParams, unpack_edge  # noqa: E402
from model.registers import ADDR_NEXT_SIZE  # noqa: E402
from model.stream import Item, read_hex, take_units  # noqa: E402

CTU = 64
LATENCY_LIMIT = 1024
SAO_TYPES = ("off", "band", "edge")
AXES = ("deblocking", "sao_luma", "sao_chroma", "alf_luma", "alf_cb", "alf_cr", "ccalf_cb", "ccalf_cr")
AXIS_SIZES = dict(zip(AXES, (2, 3, 3, 2, 2, 2, 2, 2)))
FULL_PRODUCT = list(itertools.product(*[range(AXIS_SIZES[axis]) for axis in AXES]))

# settings that reach the samples of one output component
PROJECTIONS = {
    "luma": ("deblocking", "sao_luma", "alf_luma"),
    "Cb": ("deblocking", "sao_chroma", "alf_cb", "ccalf_cb"),
    "Cr": ("deblocking", "sao_chroma", "alf_cr", "ccalf_cr"),
}

LATENCY_LINE = re.compile(r"LATENCY unit (\d+) picture (\d+) row (\d+) column (\d+) cycles (-?\d+)\s*$")
SUMMARY_LINE = re.compile(r"SUMMARY test (\S+) case (\S+): .* (\d+) units timed")
FIGURE_LINE = re.compile(r"FIGURE (latency_m(?:in|ax)_cycles) (-?\d+)\s*$")

# tests that the bench runs on another case unless +case= names one
DEFAULT_CASE = {"stalls": "basic", "core_reset": "basic", "reg_reset": "basic"}
RUN_ORDER = ("workload", "basic", "ctb_mix", "edges", "sizes", "filters_off", "framing", "long_edge",
             "first_flags", "stalls,seed=1", "core_reset", "reg_reset")


def bench_latency(path=ROOT / "tb" / "ilf_tb.sv"):
    match = re.search(r"localparam int LATENCY = (\d+);", path.read_text())
    return int(match.group(1))


def run_name(plusargs):
    return re.sub(r" \+", ",", plusargs.strip()).lstrip("+")


def run_case(plusargs):
    options = dict(re.findall(r"\+(\w+)=(\S+)", plusargs))
    test = options.get("test", "basic")
    return options.get("case", DEFAULT_CASE.get(test, test))


# side info

def filtered(segment, chroma):
    bs, _, len_q, _ = unpack_edge(segment)
    if chroma:
        return bs == 2 or (bs == 1 and len_q == 3)
    return bs != 0


def deblocking_on(edge_words):
    """True when the block filters at least one edge segment whose Q side lies in the CTB."""
    for index, word in enumerate(edge_words):
        chroma = index % 3 == 2
        for field in range(4):
            if filtered((word >> (14 * field)) & 0x3FFF, chroma):
                return True
    return False


def combination(words):
    ctb = CtbParams.from_words(words[:4])
    return (int(deblocking_on(words[4:])), ctb.sao_luma_type, ctb.sao_chroma_type,
            ctb.alf_luma, ctb.alf_cb, ctb.alf_cr, int(ctb.ccalf_cb != 0), int(ctb.ccalf_cr != 0))


def picture_sizes(regs):
    sizes = {}
    for line in regs[:-1]:
        picture, address, data = (line >> 40) & 0xFFF, (line >> 32) & 0xFF, line & 0xFFFFFFFF
        if (line >> 52) & 0xF == 2 and address == ADDR_NEXT_SIZE:
            sizes[picture] = (data & 0x1FFF, (data >> 16) & 0x1FFF)
    return [sizes[picture] for picture in sorted(sizes)]


def read_case(folder):
    """One entry a unit, in input order: picture, row, column, combination, malformed."""
    sizes = picture_sizes(read_hex(folder / "regs.hex"))
    places, counts = [], []
    for picture, (width, height) in enumerate(sizes):
        for row in range((height + CTU - 1) // CTU):
            for column in range((width + CTU - 1) // CTU):
                unit_width = min(CTU, width - CTU * column)
                unit_height = min(CTU, height - CTU * row)
                places.append((picture, row, column))
                counts.append(4 + 3 * (unit_width // 8) * (unit_height // 8))

    side = [Item((line >> 65) & 1, (line >> 64) & 1, line & ((1 << 64) - 1))
            for line in read_hex(folder / "side.hex")[:-1]]
    taken, _ = take_units(side, counts)
    flags = read_hex(folder / "units.hex")[:-1]
    if len(flags) != len(places):
        raise ValueError(f"{folder.name}: {len(flags)} lines in units.hex against {len(places)} units")

    return [{"picture": picture, "row": row, "column": column, "combination": combination(words),
             "malformed": bool(flag >> 31)}
            for (picture, row, column), (words, *_), flag in zip(places, taken, flags)]


# bench logs

def read_log(path):
    units = defaultdict(list)
    summary = None
    figures = {}
    verdict = "no verdict"
    for line in path.read_text(errors="replace").splitlines():
        match = LATENCY_LINE.match(line)
        if match:
            unit, picture, row, column, cycles = map(int, match.groups())
            units[unit].append((picture, row, column, cycles))
        match = SUMMARY_LINE.match(line)
        if match:
            summary = (match.group(2), int(match.group(3)))
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        if line.startswith("BENCH "):
            verdict = line.strip()
    return units, summary, figures, verdict


def check_log(name, case, case_units, path, latency):
    """Latency per unit of one run, and what is wrong with the log."""
    problems = []
    if not path.exists():
        return {}, [f"{name}: no log at {path}"]
    lines, summary, figures, verdict = read_log(path)
    if verdict != "BENCH PASS":
        problems.append(f"{name}: {verdict}")
    if summary is None:
        problems.append(f"{name}: no SUMMARY line")
    elif Path(summary[0]).name != case:
        problems.append(f"{name}: the log ran case {summary[0]}, expected {case}")

    measured = {}
    count = 0
    for unit, entries in sorted(lines.items()):
        if unit >= len(case_units) or case_units[unit]["malformed"]:
            problems.append(f"{name}: latency line for unit {unit}, which is not a well-formed unit of {case}")
            continue
        place = tuple(case_units[unit][key] for key in ("picture", "row", "column"))
        for picture, row, column, cycles in entries:
            count += 1
            if (picture, row, column) != place:
                problems.append(f"{name}: unit {unit} logged at picture {picture} row {row} column "
                                f"{column}, the case has it at {place}")
            if cycles != latency:
                problems.append(f"{name}: unit {unit} latency {cycles} cycles, expected {latency}")
            if cycles > LATENCY_LIMIT:
                problems.append(f"{name}: unit {unit} latency {cycles} cycles, above {LATENCY_LIMIT}")
        measured[unit] = [entry[3] for entry in entries]

    missing = [unit for unit, entry in enumerate(case_units) if not entry["malformed"] and unit not in measured]
    if missing:
        problems.append(f"{name}: no latency for well-formed units {missing}")
    if summary and summary[1] != count:
        problems.append(f"{name}: {count} latency lines against {summary[1]} units timed")
    values = [cycles for entries in measured.values() for cycles in entries]
    if values and (figures.get("latency_min_cycles"), figures.get("latency_max_cycles")) != (min(values), max(values)):
        problems.append(f"{name}: latency figures {figures} disagree with the lines ({min(values)} to {max(values)})")
    return measured, problems


# reports

def describe(key):
    deblocking, sao_luma, sao_chroma, *enables = key
    names = ("Y", "Cb", "Cr", "CC-Cb", "CC-Cr")
    on = "+".join(name for name, bit in zip(names, enables) if bit) or "none"
    return (f"deblocking {'on' if deblocking else 'off'}, SAO {SAO_TYPES[sao_luma]}/{SAO_TYPES[sao_chroma]}, "
            f"ALF and CC-ALF {on}")


def alf_pattern(key):
    return "".join(name if bit else "-" for name, bit in zip("YBR", key[3:6]))


def ccalf_pattern(key):
    return "".join(name if bit else "-" for name, bit in zip("BR", key[6:8]))


def rst_table(header, rows):
    """A simple table. A cell may be a list of lines, which continue under an empty first column."""
    rows = [[cell if isinstance(cell, list) else [str(cell)] for cell in row] for row in rows]
    widths = [max(len(line) for row in rows + [[[name] for name in header]] for line in row[i])
              for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [rule, line(header), rule]
    for row in rows:
        for index in range(max(len(cell) for cell in row)):
            lines.append(line([cell[index] if index < len(cell) else "" for cell in row]))
    return "\n".join(lines + [rule])


def class_table(driven, latencies):
    """One row per SAO pair and ALF pattern, with the CC-ALF patterns reached with deblocking on and off."""
    order = {name: index for index, name in enumerate(RUN_ORDER)}
    rows = []
    for sao_luma, sao_chroma in itertools.product(range(3), range(3)):
        for alf in itertools.product((0, 1), repeat=3):
            cells = []
            runs, values = set(), []
            for deblocking in (1, 0):
                found = []
                for ccalf in itertools.product((0, 1), repeat=2):
                    key = (deblocking, sao_luma, sao_chroma, *alf, *ccalf)
                    if key in driven:
                        found.append(ccalf_pattern(key))
                        runs |= driven[key]
                        values += latencies[key]
                cells.append(" ".join(found))
            if not runs:
                continue
            if not values:
                latency = "not run"
            elif min(values) == max(values):
                latency = f"{min(values):,}"
            else:
                latency = f"{min(values):,} to {max(values):,}"
            names = sorted(runs, key=lambda name: order.get(name, len(order)))
            rows.append([SAO_TYPES[sao_luma], SAO_TYPES[sao_chroma], alf_pattern((0, 0, 0, *alf)),
                         cells[0], cells[1], textwrap.wrap(", ".join(names), 34), str(len(values)), latency])
    header = ("SAO Y", "SAO C", "ALF", "CC-ALF, dbk on", "CC-ALF, dbk off", "runs", "units", "latency")
    return rst_table(header, rows)


def coverage_matrix(driven):
    """Combinations driven out of the eight (deblocking and CC-ALF) of each SAO pair and ALF pattern."""
    patterns = list(itertools.product((0, 1), repeat=3))
    header = ("SAO Y/C",) + tuple(alf_pattern((0, 0, 0, *alf)) for alf in patterns)
    rows = []
    for sao_luma, sao_chroma in itertools.product(range(3), range(3)):
        counts = [sum((deblocking, sao_luma, sao_chroma, *alf, *ccalf) in driven
                      for deblocking in (0, 1) for ccalf in itertools.product((0, 1), repeat=2))
                  for alf in patterns]
        rows.append([f"{SAO_TYPES[sao_luma]}/{SAO_TYPES[sao_chroma]}"] + [str(count or "-") for count in counts])
    return rst_table(header, rows)


def projections(driven):
    """States of each output component that some CTB reaches, out of all of them."""
    reached = {}
    for name, axes in PROJECTIONS.items():
        indices = [AXES.index(axis) for axis in axes]
        states = {tuple(key[i] for i in indices) for key in driven}
        total = 1
        for axis in axes:
            total *= AXIS_SIZES[axis]
        reached[name] = (len(states), total)
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=Path, help="folder with run.NAME.log of every bench run")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--table", action="store_true", help="print the class table in reStructuredText")
    parser.add_argument("--missing", action="store_true", help="list every combination that no run drives")
    parser.add_argument("--run", action="append", metavar="PLUSARGS",
                        help="read this run instead of those of the design file, for example "
                             "'+test=ctb_mix +case=enable_sweep' (repeatable)")
    parser.add_argument("--all", action="store_true",
                        help="fail unless every combination is driven and, with --logs, timed")
    args = parser.parse_args()

    latency = bench_latency()
    runs = args.run or json.loads(args.design.read_text())["bench"]["plusargs"]
    cases = {}
    problems = []
    driven = defaultdict(set)
    latencies = defaultdict(list)

    for plusargs in runs:
        name = run_name(plusargs)
        case = run_case(plusargs)
        if case not in cases:
            cases[case] = read_case(args.cases / case)
        units = cases[case]
        measured = {}
        if args.logs:
            measured, found = check_log(name, case, units, args.logs / f"run.{name}.log", latency)
            problems += found

        combinations = set()
        for index, unit in enumerate(units):
            if unit["malformed"]:
                continue
            key = unit["combination"]
            combinations.add(key)
            driven[key].add(name.removeprefix("test="))
            latencies[key] += measured.get(index, [])
        values = [cycles for entries in measured.values() for cycles in entries]
        timed = f"latency {min(values)} to {max(values)} over {len(values)} units" if values else "no latency read"
        print(f"{name:24s} case {case:12s} {len(combinations):3d} combinations, {timed}")

    unused = sorted(path.name for path in args.cases.iterdir()
                    if path.is_dir() and path.name not in cases)
    missing = [key for key in FULL_PRODUCT if key not in driven]
    print(f"union: {len(driven)} of {len(FULL_PRODUCT)} combinations driven, {len(missing)} driven by no run")
    if unused:
        print(f"cases that no run reads: {', '.join(unused)}")
    for name, (reached, total) in projections(driven).items():
        print(f"{name}: {reached} of {total} states reached")

    if args.missing:
        for key in missing:
            print(f"not driven: {describe(key)}")
    if args.table:
        print(class_table(driven, latencies))
        print()
        print(coverage_matrix(driven))

    if args.all:
        timed = [key for key in FULL_PRODUCT if latencies[key]] if args.logs else list(driven)
        if len(timed) < len(FULL_PRODUCT):
            untimed = [key for key in FULL_PRODUCT if key not in timed]
            problems.append(f"{len(timed)} of {len(FULL_PRODUCT)} combinations driven"
                            f"{' and timed' if args.logs else ''}, first missing: {describe(untimed[0])}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL latency over the combinations: {len(problems)} problems")
        return 1
    if args.logs:
        values = [value for entries in latencies.values() for value in entries]
        print(f"PASS latency over the combinations: {len(driven)} combinations, "
              f"{len(values)} unit latencies, all {latency} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
