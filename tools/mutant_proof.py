#!/usr/bin/env python3
"""Proves each surviving sign-off mutant equal to the design, or not, with eqcheck."""
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time

GRACE = 120


def fail(message):
    print(f"FAIL mutant proof: {message}")
    sys.exit(2)


def run(command, log, cwd=None, limit=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None


def read_mutants(folder):
    path = os.path.join(folder, "mutants.csv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "number" not in rows[0] or "change" not in rows[0]:
        fail(f"{path} has no mutants or lacks the columns number and change")
    return rows


def split_select(text):
    # signoff switches its mutants by a plusarg, which a reference cannot hold, so the select
    # vector is tied to a constant instead.
    start = text.find("module signoff_select")
    if start < 0:
        fail("mutated.v has no module signoff_select")
    end = text.index("endmodule", start) + len("endmodule")
    text = text[:start] + text[end:]
    match = re.search(r"\n\s*signoff_select\s+\S+\s*\(\s*\.on\((\w+)\)\s*\);", text)
    if not match:
        fail("mutated.v has no instance of signoff_select")
    wire = match.group(1)
    declaration = re.search(r"\n(\s*)wire \[(\d+):0\] " + re.escape(wire) + r";\n", text)
    if not declaration:
        fail(f"mutated.v does not declare the select vector {wire}")
    width = int(declaration.group(2)) + 1
    text = text[:match.start()] + text[match.end():]

    # eqcheck does not pair registers by names such as _123_, and a shift register of such
    # registers can then lose its partners, so every such name gets a plain one.
    text = re.sub(r"(?<![\w$\\.])_(\d+)_(?![\w$])", r"net\1", text)
    wire = re.sub(r"^_(\d+)_$", r"net\1", wire)
    return text, wire, width


def tie_select(text, wire, width, number):
    value = f"{width}'d0" if number is None else f"{width}'d1 << {number}"
    anchor = f"wire [{width - 1}:0] {wire};\n"
    return text.replace(anchor, anchor + f"  assign {wire} = {value};\n", 1)


def build_netlist(rtl_text, folder, top, libraries, threads):
    # The original and every mutant take exactly this path, so their netlists differ only around
    # the mutant. eqcheck takes no x in a gate netlist, so an x of the RTL is read as 0 on both sides.
    os.makedirs(folder, exist_ok=True)
    rtl = os.path.join(folder, "rtl.v")
    with open(rtl, "w") as handle:
        handle.write(rtl_text)

    command = ["gatesyn", "ref", "--top", top, "--threads", str(threads)]
    for library in libraries:
        command += ["--lib", library]
    command += ["--findings", os.path.join(folder, "ref.findings"), "-o", os.path.join(folder, "ref.v"),
                "--json", os.path.join(folder, "ref.json"), rtl]
    if run(command, os.path.join(folder, "ref.log")) != 0:
        return f"gatesyn ref failed, see {folder}/ref.log"

    script = (f"read_json {folder}/ref.json; hierarchy -top {top}; techmap; setundef -zero; "
              f"setundef -undriven -zero; opt_clean; write_verilog -noattr -noexpr {folder}/netlist.v")
    if run(["yosys", "-q", "-p", script], os.path.join(folder, "gates.log")) != 0:
        return f"Yosys failed, see {folder}/gates.log"
    return None


def write_job(folder, top, libraries, threads, budget):
    lines = [
        "input_paths:",
        "  - ['in/original.v', 'in/boxes']",
        "  - ['in/mutant.v', 'in/boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(libraries) + "]",
        "registers: paired",
        # A mutant in a clock gate's enable otherwise leaves the flops behind it without partners.
        "clock_gates: as_enables",
        "fine_cells: both",
        "clock: [clk, reg_clk]",
        # With two clocks the control rule would refuse the register-port crossing.
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: trace.vcd",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def difference(report):
    comparison = report.get("comparison") or {}
    differences = comparison.get("differences") or []
    if not differences:
        return report.get("why") or "no difference listed"
    first = differences[0]
    point = first.get("golden") or first.get("candidate")
    values = ""
    for failing in (report.get("diagnosis") or {}).get("failing") or []:
        if failing.get("golden") == point and len(failing.get("values") or []) == 2:
            values = f" (original {failing['values'][0]}, mutant {failing['values'][1]})"
            break
    frames = first.get("frames")
    return f"at {point}{values}" + (f" in frame {frames}" if frames else "")


def prove(original, mutant_folder, top, libraries, threads, budget):
    job = os.path.join(mutant_folder, "job")
    shutil.rmtree(job, ignore_errors=True)
    os.makedirs(os.path.join(job, "in"))

    # eqcheck refuses links, so the original netlist is shared by a hard link.
    os.link(os.path.join(original, "netlist.v"), os.path.join(job, "in", "original.v"))
    os.link(os.path.join(mutant_folder, "netlist.v"), os.path.join(job, "in", "mutant.v"))
    shutil.copy(os.path.join(original, "ref.v.boxes"), os.path.join(job, "in", "boxes"))
    write_job(job, top, libraries, threads, budget)

    start = time.time()
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(job, "eqcheck.out"), cwd=job,
                 limit=budget + GRACE)
    seconds = time.time() - start
    report_path = os.path.join(job, "report.json")
    report = json.load(open(report_path)) if os.path.isfile(report_path) else {}

    if status is None:
        return "UNDECIDED", f"eqcheck did not stop {GRACE} s after its budget", seconds
    if status == 0:
        return "PROVED EQUIVALENT", "", seconds
    if status == 1:
        return "DIFFERS", difference(report), seconds
    reason = report.get("why") or f"eqcheck exit {status}, see {job}/eqcheck.out"
    return "UNDECIDED", f"exit {status}: {reason}", seconds


def module_of(change):
    match = re.match(r"(\S+\.s?v):(\d+):", change)
    if not match:
        return "?", "?"
    path = match.group(1)
    names = re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M) if os.path.isfile(path) else []
    return (names[0] if len(names) == 1 else "?"), f"{path}:{match.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", help="signoff's mutants folder, with mutants.csv and mutated.v")
    parser.add_argument("out", help="work folder, a real path that eqcheck accepts")
    parser.add_argument("--numbers", help="mutants to prove, comma-separated (default: every survivor)")
    parser.add_argument("--first-caught", action="store_true",
                        help="prove the first mutant that the bench caught, which has to differ")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=600, help="eqcheck's budget per mutant, seconds")
    args = parser.parse_args()

    libraries = os.environ.get("LIB_FILES", "").split()
    if not libraries:
        fail("LIB_FILES is empty")
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"no library {library}")
    top = json.load(open(args.design))["top"]
    out = os.path.realpath(args.out)
    if out != os.path.abspath(args.out):
        print(f"note: {args.out} is a link, working in {out}")

    rows = read_mutants(args.mutants)
    if args.numbers:
        wanted = [number.strip() for number in args.numbers.split(",") if number.strip()]
        known = {row["number"] for row in rows}
        missing = [number for number in wanted if number not in known]
        if missing:
            fail("no mutant " + ", ".join(missing) + " in mutants.csv")
        rows = [row for row in rows if row["number"] in wanted]
    elif args.first_caught:
        rows = [row for row in rows if row.get("verdict") == "caught"][:1]
        if not rows:
            fail("no caught mutant in mutants.csv")
    else:
        rows = [row for row in rows if row.get("verdict") == "survived"]
    if not rows:
        print("no survivors, nothing to prove")
        return 0

    mutated = os.path.join(args.mutants, "mutated.v")
    if not os.path.isfile(mutated):
        fail(f"no {mutated}")
    print(f"input: {os.path.join(args.mutants, 'mutants.csv')}")
    print(f"input: {mutated}")
    text, wire, width = split_select(open(mutated).read())

    os.makedirs(out, exist_ok=True)
    original = os.path.join(out, "original")
    problem = build_netlist(tie_select(text, wire, width, None), original, top, libraries, args.threads)
    if problem:
        fail(f"original: {problem}")

    results = []
    for row in rows:
        number = row["number"]
        module, place = module_of(row["change"])
        label = f"mutant {number} {module} {place}"
        if not number.isdigit() or int(number) >= width or f"{wire}[{number}]" not in text:
            results.append((label, "UNDECIDED", f"no gate of mutant {number} in mutated.v", 0.0))
        else:
            folder = os.path.join(out, f"mutant_{number}")
            problem = build_netlist(tie_select(text, wire, width, int(number)), folder, top, libraries,
                                    args.threads)
            if problem:
                results.append((label, "UNDECIDED", problem, 0.0))
            else:
                verdict, detail, seconds = prove(original, folder, top, libraries, args.threads, args.budget)
                results.append((label, verdict, detail, seconds))
        label, verdict, detail, seconds = results[-1]
        print(f"{label}: {verdict}" + (f" {detail}" if detail else "") + f" [{seconds:.0f} s]", flush=True)

    proved = sum(1 for result in results if result[1] == "PROVED EQUIVALENT")
    differing = sum(1 for result in results if result[1] == "DIFFERS")
    undecided = len(results) - proved - differing
    print(f"{proved} proved equivalent, {differing} differ, {undecided} undecided, of {len(results)}")
    with open(os.path.join(out, "verdicts.txt"), "w") as handle:
        for label, verdict, detail, seconds in results:
            handle.write(f"{label}: {verdict}" + (f" {detail}" if detail else "") + "\n")

    if undecided:
        return 2
    return 1 if differing else 0


if __name__ == "__main__":
    # Exit 1 means that a mutant differs, so a crash must not end with Python's own exit 1.
    try:
        sys.exit(main())
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
