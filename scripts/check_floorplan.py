#!/usr/bin/env python3
"""Holds a placed DEF of ilf_top and the flow's settings to the floorplan and scan targets."""

import os
import re
import sys
from collections import defaultdict

UTILIZATION_RANGE = (53.0, 62.0)
MAX_DIE_AREA = 140500
EDGE_TOLERANCE = 0.5
CLOCK_PIN_TOLERANCE = 2.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
ORIENTATION = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"check_floorplan: {name} is not set; run it from make")
    return value


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": defaultdict(set)}
    section = None
    body = []
    with open(path) as def_file:
        lines = def_file.readlines()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section, body = words[0], []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def clean(name):
    return name.replace("\\", "")


def parse_section(design, section, body):
    dbu = design["dbu"]
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            status = next((w for w in words if w in ("PLACED", "FIXED", "FIRM", "UNPLACED", "COVER")), "UNPLACED")
            place = re.search(r"(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            design["components"][clean(words[1])] = {
                "master": words[2],
                "status": status,
                "at": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            layer = re.search(r"LAYER\s+(\w+)", statement)
            place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"USE\s+(\w+)", statement)
            direction = re.search(r"DIRECTION\s+(\w+)", statement)
            design["pins"][clean(words[1])] = {
                "direction": direction.group(1) if direction else "INPUT",
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][clean(words[1])] = [(clean(a), clean(b)) for a, b in terminals]
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
                design["special_layers"][clean(words[1])].add(layer)
        elif section == "BLOCKAGES":
            box = [int(n) / dbu for n in re.findall(r"-?\d+", statement.split("RECT")[-1])][:4]
            design["blockages"].append({"placement": "PLACEMENT" in words, "soft": "SOFT" in words, "box": box})


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, ok, rule, detail):
        (self.passes if ok else self.failures).append(f"{rule}: {detail}")


def contains(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def main(def_path):
    masters = read_lef([setting("TECH_LEF"), *setting("SC_LEF").split(), *setting("ADDITIONAL_LEFS").split()])
    design = read_def(def_path)
    dbu = design["dbu"]
    check = Checker()

    die = [n / dbu for n in design["die"]]
    margin = float(setting("CORE_MARGIN"))
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]

    # fixed outline
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        wanted = [float(n) for n in setting(name).split()]
        check.expect(len(wanted) == 4 and all(abs(a - b) < 0.001 for a, b in zip(box, wanted)), "outline",
                     f"{name} is {' '.join(f'{n:.3f}' for n in box)}, fixed at {setting(name)}")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    check.expect(die_area <= MAX_DIE_AREA, "outline", f"die {die_area:.0f} um2, at most {MAX_DIE_AREA}")
    halo = float(setting("MACRO_HALO"))
    channel = float(setting("BANK_CHANNEL"))
    components = design["components"]

    def box_of(name):
        part = components[name]
        width, height = masters[part["master"]]["size"]
        if part["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = part["at"]
        return [x, y, x + width, y + height]

    # utilization
    cell_area = macro_area = 0.0
    for part in components.values():
        width, height = masters[part["master"]]["size"]
        if masters[part["master"]]["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check.expect(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1], "utilization",
                 f"{utilization:.1f}% of {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um "
                 f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), allowed {UTILIZATION_RANGE}")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    check.expect(abs(aspect - float(setting("CORE_ASPECT_RATIO"))) < 0.05, "outline",
                 f"height over width {aspect:.3f}, planned {setting('CORE_ASPECT_RATIO')}")

    # macros
    by_master = defaultdict(list)
    for name, part in components.items():
        if masters[part["master"]]["class"] == "BLOCK":
            by_master[part["master"]].append(name)
    banks = sorted(by_master["fakeram7_256x256"], key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    check.expect(len(banks) == 8, "macros", f"{len(banks)} line-buffer banks, 8 planned")
    check.expect(len(by_master["fakeram_256x128"]) == 1 and len(by_master["fakeram_256x64"]) == 1, "macros",
                 "one filter-set memory and one side-info memory")
    macro_names = [n for names in by_master.values() for n in names]
    boxes = {name: box_of(name) for name in macro_names}
    for name in macro_names:
        part = components[name]
        check.expect(part["status"] in ("FIXED", "FIRM", "PLACED") and part["at"] is not None, "macros", f"{name} placed")
        check.expect(contains(core, boxes[name]), "macros", f"{name} inside the core")
        x, y = part["at"]
        check.expect(abs(x * dbu - round(x * dbu)) < 1e-6 and abs(y * dbu - round(y * dbu)) < 1e-6, "macros",
                     f"{name} on the manufacturing grid")
        for other in macro_names:
            if other > name:
                a, b = boxes[name], boxes[other]
                apart = a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1]
                check.expect(apart, "macros", f"{name} and {other} do not overlap")
    for index, name in enumerate(banks):
        want = "R180" if index % 2 == 0 else "MX"
        got = ORIENTATION.get(components[name]["orient"], components[name]["orient"])
        check.expect(got == want, "orientation", f"{name} is {got}, planned {want}")
        check.expect(abs(boxes[name][3] - core[3]) < EDGE_TOLERANCE, "macros", f"{name} on the north edge")
        if index % 2 == 1:
            gap = boxes[name][0] - boxes[banks[index - 1]][2]
            check.expect(abs(gap - channel) < EDGE_TOLERANCE, "macros",
                         f"channel of pair {index // 2} is {gap:.2f} um, planned {channel}")
        if index > 0:
            check.expect(boxes[name][0] > boxes[banks[index - 1]][0], "macros", f"{name} east of the bank before it")
    for name in by_master["fakeram_256x128"]:
        got = ORIENTATION.get(components[name]["orient"])
        check.expect(got == "R0", "orientation", f"{name} is {got}, pins facing west planned")
        check.expect(abs(boxes[name][2] - core[2]) < EDGE_TOLERANCE and abs(boxes[name][3] - core[3]) < EDGE_TOLERANCE,
                     "macros", f"{name} in the north-east corner")
    middle = (die[0] + die[2]) / 2
    for name in by_master["fakeram_256x64"]:
        centre = (boxes[name][0] + boxes[name][2]) / 2
        check.expect(abs(boxes[name][1] - core[1]) < EDGE_TOLERANCE and abs(centre - middle) < 0.1 * (core[2] - core[0]),
                     "macros", f"{name} on the south edge under the middle")

    # keep-outs
    hard = [b["box"] for b in design["blockages"] if b["placement"] and not b["soft"]]
    soft = [b["box"] for b in design["blockages"] if b["placement"] and b["soft"]]
    for name in macro_names:
        box = boxes[name]
        wanted = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        check.expect(any(contains(b, [max(wanted[0], core[0]), max(wanted[1], core[1]), min(wanted[2], core[2]),
                                      min(wanted[3], core[3])]) for b in hard),
                     "keep-outs", f"{name} has a {halo} um placement halo")
        for row in design["rows"]:
            x, y = row[0] / dbu, row[1] / dbu
            inside = wanted[0] + 0.01 < x < wanted[2] - 0.01 and wanted[1] + 0.01 < y < wanted[3] - 0.01
            if inside:
                check.expect(False, "keep-outs", f"a row starts at ({x}, {y}) within the halo of {name}")
    for pair in range(len(banks) // 2):
        left, right = boxes[banks[2 * pair]], boxes[banks[2 * pair + 1]]
        gap = [left[2], left[1], right[0], left[3]]
        check.expect(any(contains(b, gap) for b in soft), "keep-outs", f"channel of pair {pair} under a soft blockage")

    # pins
    strip = (core[1], min(boxes[n][1] for n in banks) if banks else core[3])
    sides = {"west": ("rec_", "side_"), "east": ("flt_", "wack_", "prog_"),
             "south": ("reg_", "scan_", "clk", "rst_n")}
    misplaced = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            misplaced["unplaced"].append(name)
            continue
        x, y = pin["at"]
        side = next(s for s, prefixes in sides.items() if any(name.startswith(p) for p in prefixes))
        if side == "west":
            ok = abs(x - die[0]) < EDGE_TOLERANCE and strip[0] <= y <= strip[1]
        elif side == "east":
            ok = abs(x - die[2]) < EDGE_TOLERANCE and strip[0] <= y <= strip[1]
        else:
            ok = abs(y - die[1]) < EDGE_TOLERANCE
        if not ok:
            misplaced[side].append(name)
        if pin["layer"] and int(pin["layer"][1:]) > int(TOP_SIGNAL_LAYER[1:]):
            misplaced["above " + TOP_SIGNAL_LAYER].append(name)
    for side in ("west", "east", "south", "unplaced", "above " + TOP_SIGNAL_LAYER):
        names = misplaced.get(side, [])
        check.expect(not names, "pin sides", f"{side}: {len(names)} pins out of place {names[:4]}")
    clock = design["pins"].get("clk")
    check.expect(clock is not None and abs(clock["at"][0] - middle) < CLOCK_PIN_TOLERANCE, "pin sides",
                 f"clk at x = {clock['at'][0] if clock else None}, middle {middle:.2f}")

    # routing layers and supplies
    check.expect(setting("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, "routing layers",
                 f"signals up to {setting('MAX_ROUTING_LAYER')}, planned {TOP_SIGNAL_LAYER}")
    check.expect(setting("MIN_ROUTING_LAYER") in ("M1", "M2"), "routing layers", f"signals from {setting('MIN_ROUTING_LAYER')}")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        check.expect({"M1", "M2", "M5", "M6", "M8", "M9"} <= layers, "routing layers",
                     f"{net} grid on {sorted(layers)}")
        supply_pins = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND") and p["layer"]]
        check.expect(supply_pins and all(p["layer"] == SUPPLY_PIN_LAYER for p in supply_pins), "routing layers",
                     f"supply pins on {sorted({p['layer'] for p in supply_pins})}, planned {SUPPLY_PIN_LAYER}")
    signal_special = [n for n in design["special_layers"] if n not in ("VDD", "VSS")]
    check.expect(not signal_special, "routing layers", f"special wiring only on supplies {signal_special[:4]}")

    # scan chains
    check_scan(design, masters, check)

    for line in check.failures:
        print("FAIL", line)
    print(f"check_floorplan: {len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


def check_scan(design, masters, check):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, terminals in design["nets"].items():
        for comp, pin in terminals:
            net_of[(comp, pin)] = net
            if comp == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((comp, pin))
                else:
                    driver[net] = (comp, pin)
                continue
            direction = masters[components[comp]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))

    def master(comp):
        return components[comp]["master"]

    def is_buffer(comp):
        return master(comp).startswith(("BUF", "HB"))

    def is_repeater(comp):
        return master(comp).startswith(("BUF", "HB", "INV"))

    flops = [c for c, part in components.items() if part["master"].startswith("SDFH")]
    plain = [c for c, part in components.items() if re.match(r"(DFF|DHL|DLL|SDFL)", part["master"])]
    check.expect(not plain, "scan chains", f"{len(plain)} flops without scan {plain[:3]}")

    def clock_root(comp):
        net = net_of.get((comp, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            if master(source).startswith("ICG"):
                net = net_of.get((source, "CLK"))
            else:
                inputs = [p for p, d in masters[master(source)]["pins"].items() if d == "INPUT"]
                net = net_of.get((source, inputs[0])) if len(inputs) == 1 else None
        return None

    def source_of(net):
        for _ in range(64):
            if net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN" or not is_repeater(source):
                return source, pin
            net = net_of.get((source, "A"))
        return None

    def next_scan_input(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in loads.get(current, []):
                if comp == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and master(comp).startswith("SDFH"):
                    found.append((comp, pin))
                elif is_buffer(comp) and (comp, "Y") in net_of:
                    queue.append(net_of[(comp, "Y")])
        return found

    domain = {flop: clock_root(flop) for flop in flops}
    chains = int(setting("SCAN_CHAINS"))
    core_chains = int(setting("SCAN_CORE_CHAINS"))
    covered = set()
    lengths = {}
    for chain in range(chains):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        order, net, ending = [], start, None
        while net is not None and len(order) <= len(flops):
            steps = next_scan_input(net)
            flop_steps = [s for s in steps if s[0] != "PIN"]
            port_steps = [s for s in steps if s[0] == "PIN" and s[1] == f"scan_out[{chain}]"]
            if port_steps and not flop_steps:
                ending = "scan_out"
                break
            if len(flop_steps) != 1:
                break
            flop = flop_steps[0][0]
            order.append(flop)
            net = net_of.get((flop, "QN"))
        ok = ending == "scan_out" and order
        check.expect(ok, "scan chains", f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({len(order)} flops)")
        if not ok:
            continue
        lengths[chain] = len(order)
        covered.update(order)
        want = "reg_clk" if chain >= core_chains else "clk"
        wrong = [f for f in order if domain[f] != want]
        check.expect(not wrong, "scan chains", f"chain {chain} holds only {want} flops, {len(wrong)} others {wrong[:2]}")
        last = order[-1]
        source = source_of(net_of.get((last, "D"), ""))
        first_stage = source is not None and (source[0] == "PIN" or (
            master(source[0]).startswith("SDFH") and domain.get(source[0]) != domain[last]))
        check.expect(not first_stage, "scan chains", f"chain {chain} does not end on a synchronizer's first stage ({last})")
    missing = len(flops) - len(covered)
    check.expect(missing == 0, "scan chains", f"{missing} of {len(flops)} scan flops on no chain")
    core_lengths = [length for chain, length in lengths.items() if chain < core_chains]
    check.expect(core_lengths and max(core_lengths) - min(core_lengths) <= 1, "scan chains",
                 f"clk chains balanced, lengths {min(core_lengths or [0])} to {max(core_lengths or [0])}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py PLACED.def")
    sys.exit(main(sys.argv[1]))
