#!/usr/bin/env python3
"""Port timing of a hand-off model against the routed block at one corner."""

import argparse
import json
import re
import sys

KINDS = ["setup", "hold", "late", "early"]
GROUPS = ["rec", "side", "flt", "wack", "prog", "reg", "rst", "scan"]


def number(text):
    return None if text == "none" else float(text)


def read_figures(path, problems):
    clocks, latencies, ports = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"no figures in {path} ({error.strerror})")
        return clocks, latencies, ports
    pattern = re.compile(r"^(-?[0-9.]+|none)$")
    for count, line in enumerate(lines, 1):
        words = line.replace("{", "").replace("}", "").split()
        try:
            if words[0] == "CLOCK" and len(words) == 4 and words[2] == "slew":
                clocks[words[1]] = number(words[3])
            elif words[0] == "LATENCY" and len(words) == 6 and words[2::2] == ["min", "max"]:
                latencies[words[1]] = (number(words[3]), number(words[5]))
            elif words[0] == "PORT" and words[2] in ("input", "output"):
                keys = words[3::2]
                values = words[4::2]
                expected = ["setup", "hold"] + (["late", "early"] if words[2] == "output" else [])
                if keys != expected or not all(pattern.match(value) for value in values):
                    raise ValueError
                ports[words[1]] = (words[2], dict(zip(keys, map(number, values))))
            else:
                raise ValueError
        except (ValueError, IndexError):
            problems.append(f"{path}:{count}: unparsed line '{line}'")
    if not ports:
        problems.append(f"{path} gives no port")
    return clocks, latencies, ports


def read_tree(path, problems):
    """min and max clock tree path tables of each clock pin of the model"""
    try:
        text = open(path).read()
    except OSError as error:
        problems.append(f"no model {path} ({error.strerror})")
        return {}
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    trees = {}
    for pin, body in re.findall(r'pin\("(\w+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for group in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for template, values in re.findall(r"cell_(?:rise|fall)\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\)", group):
                table = (templates.get(template), [float(value) for value in values.split(",")])
                trees.setdefault(pin, {}).setdefault(kind.group(1)[:3], []).append(table)
    return trees


def at_slew(table, slew):
    index, values = table
    if index is None or len(index) != len(values):
        return values[0]
    if slew <= index[0]:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]


def group_of(port):
    prefix = port.split("_")[0]
    return prefix if prefix in GROUPS else "other"


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:+.1f}" if abs(high - low) < 0.05 else f"{low:+.1f} to {high:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("block")
    parser.add_argument("model")
    parser.add_argument("--model-lib", required=True)
    parser.add_argument("--bar-ps", type=float)
    args = parser.parse_args()

    # The bar is 1% of the core period, and never under 5 ps.
    period_ps = 1000.0 * json.load(open("design.json"))["clocks"][0]["period_ns"]
    bar = args.bar_ps if args.bar_ps is not None else max(5.0, 0.01 * period_ps)

    problems = []
    block_clocks, block_latencies, block_ports = read_figures(args.block, problems)
    _, _, model_ports = read_figures(args.model, problems)
    trees = read_tree(args.model_lib, problems)
    tag = f"models ({args.corner})"

    # ports and figures on one side only
    for port in sorted(set(block_ports) - set(model_ports)):
        problems.append(f"{port} is missing in the model")
    for port in sorted(set(model_ports) - set(block_ports)):
        problems.append(f"{port} is in the model but not on the block")

    # difference per port, model less block
    differences = {}
    misses = []
    worst = None
    for port in sorted(set(block_ports) & set(model_ports)):
        direction, block = block_ports[port]
        model_direction, model = model_ports[port]
        if model_direction != direction:
            problems.append(f"{port} is an {direction} on the block and an {model_direction} in the model")
            continue
        for key in block:
            if block[key] is None and model[key] is None:
                continue
            if model[key] is None:
                problems.append(f"{port} {key} is timed on the block ({block[key]:.1f} ps) and not in the model")
                continue
            if block[key] is None:
                problems.append(f"{port} {key} is timed in the model ({model[key]:.1f} ps) and not on the block")
                continue
            difference = model[key] - block[key]
            differences.setdefault((group_of(port), direction, key), []).append(difference)
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, port, key, block[key], model[key])
            if abs(difference) > bar:
                misses.append((abs(difference), f"{port} {key}: block {block[key]:.1f} ps, model {model[key]:.1f} ps, "
                                                f"difference {difference:+.1f} ps"))

    # table by port group
    print(f"{tag}: model less block in ps, bar {bar:.1f} ps (late and early: clock to output)")
    print(f"{'group':8} {'direction':9} {'ports':>5}" + "".join(f"  {kind:>16}" for kind in KINDS))
    for group in GROUPS + ["other"]:
        for direction in ("input", "output"):
            rows = [differences.get((group, direction, kind), []) for kind in KINDS]
            count = sum(1 for port, (side, _) in block_ports.items() if group_of(port) == group and side == direction)
            if count == 0:
                continue
            print(f"{group + '_':8} {direction:9} {count:5}" + "".join(f"  {span(row):>16}" for row in rows))

    # latency of each clock, on the block and as the model implies it
    for clock in sorted(block_latencies):
        low, high = block_latencies[clock]
        slew = block_clocks.get(clock)
        tree = trees.get(clock, {})
        if slew is None or "min" not in tree or "max" not in tree:
            problems.append(f"no clock tree path of {clock} in {args.model_lib}")
            continue
        model_low = min(at_slew(table, slew) for table in tree["min"])
        model_high = max(at_slew(table, slew) for table in tree["max"])
        print(f"FIGURE model_{args.corner}_{clock}_block_arrival_ps {low:.1f} to {high:.1f}")
        print(f"FIGURE model_{args.corner}_{clock}_model_tree_ps {model_low:.1f} to {model_high:.1f} (slew {slew:.1f} ps)")
    if not block_latencies:
        problems.append(f"{args.block} gives no clock arrival")

    if worst is not None:
        difference, port, key, block_value, model_value = worst
        print(f"FIGURE model_{args.corner}_worst_difference_ps {difference:+.1f} "
              f"({port} {key}, block {block_value:.1f}, model {model_value:.1f})")

    # The largest differences are listed first, after every missing port or arc.
    problems += [text for _, text in sorted(misses, key=lambda miss: -miss[0])]
    for problem in problems[:20]:
        print(f"FAIL {tag}: {problem}")
    if len(problems) > 20:
        print(f"FAIL {tag}: {len(problems) - 20} more")
    if problems or worst is None:
        print(f"FAIL {tag}: {len(problems)} problems")
        return 1
    print(f"PASS {tag}: every port within {bar:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
