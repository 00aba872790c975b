#!/usr/bin/env python3
"""Draws the static drop of one supply net over the die as a PNG, from the sign-off run's voltage table."""

import csv
import struct
import sys
import zlib

SCALE = 1.0
BIN_UM = 2.0
BACKGROUND = (245, 245, 245)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    # white through yellow to red
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


def main(voltage_csv, image_path, supply, full_scale_mv, die_width, die_height):
    drops = {}
    worst = (0.0, 0.0, 0.0, "")
    with open(voltage_csv) as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop_mv = 1000.0 * (supply - voltage if supply > 0.0 else voltage)
            x, y = float(row["X location"]), float(row["Y location"])
            cell = (int(x / BIN_UM), int(y / BIN_UM))
            drops[cell] = max(drops.get(cell, 0.0), drop_mv)
            if drop_mv > worst[0]:
                worst = (drop_mv, x, y, row["Instance"])
    if not drops:
        sys.exit(f"drop_map: no rows in {voltage_csv}")

    width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]
    step = int(BIN_UM * SCALE)
    for (bin_x, bin_y), drop_mv in drops.items():
        shade = colour(drop_mv / full_scale_mv)
        for y in range(bin_y * step, min((bin_y + 1) * step, height)):
            row = pixels[height - 1 - y]
            for x in range(bin_x * step, min((bin_x + 1) * step, width)):
                row[x] = shade
    write_png(image_path, width, height, pixels)
    print(f"worst drop {worst[0]:.2f} mV at {worst[3]} ({worst[1]:.1f}, {worst[2]:.1f}); "
          f"full red at {full_scale_mv} mV, {len(drops)} bins of {BIN_UM} um")


if __name__ == "__main__":
    if len(sys.argv) != 7:
        sys.exit("usage: drop_map.py NET.voltage.csv IMAGE.png SUPPLY_V(0 for ground) FULL_SCALE_MV DIE_WIDTH DIE_HEIGHT")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), float(sys.argv[5]), float(sys.argv[6]))
