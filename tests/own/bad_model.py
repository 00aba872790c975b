#!/usr/bin/env python3
"""Copy of a hand-off model with one port's arcs scaled or one arc taken out."""

import re
import sys

SCALE_PIN, SCALE = "flt_valid", 1.5
REMOVE_PIN, REMOVE_TYPE = "rec_valid", "setup_rising"


def pin_span(text, pin):
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    }\n", start)
    return start, end


def groups(body):
    """start and end of each timing group in a pin's body"""
    for match in re.finditer(r"\n      timing\(\) \{", body):
        end = body.index("\n      }", match.start()) + len("\n      }")
        yield match.start(), end


def scaled(group):
    def number(match):
        return f"{float(match.group(0)) * SCALE:.2f}"

    def values(match):
        return re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", number, match.group(0))

    def table(match):
        return re.sub(r"values\(.*?\);", values, match.group(0), flags=re.S)

    return re.sub(r"cell_(?:rise|fall)\(\w+\) \{.*?\}", table, group, flags=re.S)


def main():
    kind, source, target = sys.argv[1:4]
    text = open(source).read()
    start, end = pin_span(text, SCALE_PIN if kind == "scale" else REMOVE_PIN)
    body = text[start:end]
    touched = 0
    pieces = []
    last = 0
    for group_start, group_end in groups(body):
        group = body[group_start:group_end]
        pieces.append(body[last:group_start])
        if kind == "scale" and "timing_type : rising_edge" in group:
            group = scaled(group)
            touched += 1
        elif kind == "remove" and f"timing_type : {REMOVE_TYPE};" in group:
            group = ""
            touched += 1
        pieces.append(group)
        last = group_end
    pieces.append(body[last:])
    if touched == 0:
        sys.exit(f"bad model: no arc of {kind} found in {source}")
    with open(target, "w") as out:
        out.write(text[:start] + "".join(pieces) + text[end:])
    if kind == "scale":
        print(f"bad model: {touched} clock-to-output groups of {SCALE_PIN} scaled by {SCALE} in {target}")
    else:
        print(f"bad model: the {REMOVE_TYPE} group of {REMOVE_PIN} taken out in {target}")


if __name__ == "__main__":
    main()
