#!/usr/bin/env python3
"""Draws the global route's overflow over the die, with the macros, as a PNG."""

import re
import struct
import sys
import zlib

SCALE = 2.0
BACKGROUND = (245, 245, 245)
MACRO = (150, 170, 200)
OUTLINE = (60, 60, 60)


def read_die_and_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    die = None
    macros = []
    units = 1000
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) / units for n in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*-\s+\S+\s+(fakeram\S*)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match:
                    width, height = sizes[match.group(1)]
                    x, y = int(match.group(2)) / units, int(match.group(3)) / units
                    macros.append((x, y, x + width, y + height))
    return die, macros


def read_overflow(report_path):
    boxes = []
    congestion = 0
    with open(report_path) as report:
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                congestion = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                boxes.append((*(float(value) for value in found.groups()), congestion))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(report_path, def_path, image_path, lef_paths):
    (die_width, die_height), macros = read_die_and_macros(def_path, lef_paths)
    boxes = read_overflow(report_path)
    width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(box, colour):
        x1, y1, x2, y2 = (int(value * SCALE) for value in box[:4])
        for y in range(max(y1, 0), min(y2 + 1, height)):
            row = pixels[height - 1 - y]
            for x in range(max(x1, 0), min(x2 + 1, width)):
                row[x] = colour

    for macro in macros:
        fill(macro, MACRO)
    # Each overflowing gcell is drawn a little larger than it is, so that single cells show.
    for x1, y1, x2, y2, congestion in boxes:
        shade = max(0, 200 - 60 * congestion)
        fill((x1 - 1, y1 - 1, x2 + 1, y2 + 1), (220, shade, shade))
    for x in range(width):
        pixels[0][x] = pixels[height - 1][x] = OUTLINE
    for y in range(height):
        pixels[y][0] = pixels[y][width - 1] = OUTLINE
    write_png(image_path, width, height, pixels)
    print(f"{len(boxes)} overflowing gcell edges drawn on {die_width:.1f} x {die_height:.1f} um")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: congestion_map.py CONGESTION.rpt PLACED.def IMAGE.png LEF...")
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
