#!/usr/bin/env python3
"""Draw the placement of each unit as a small PNG, one colour a unit.

usage: unit_map.py PLACEMENT_CSV OUT_PNG [--scale 4]

PLACEMENT_CSV is written by flow/place_dump.py (x, y, unit, cells). Each tile
takes the colour of the unit with most cells in it; lanes are shades of blue
and green, ports of orange and red, the MACs purple, the SRAM controller
brown, the free list black, the register, SPI and clock units gold and the
rest grey. A legend is written beside the
picture's name as text.
"""
import argparse
import os
import struct
import sys
import zlib

COLOURS = {
    "lane0": (31, 119, 180), "lane1": (23, 190, 207), "lane2": (44, 160, 44), "lane3": (152, 223, 138),
    "port0": (255, 127, 14), "port1": (214, 39, 40), "port2": (255, 187, 120), "port3": (240, 90, 150),
    "sram": (140, 86, 75), "freelist": (0, 0, 0), "mdpack": (188, 189, 34), "control": (255, 215, 0),
    "other": (170, 170, 170),
}
MAC = (148, 103, 189)
BACKGROUND = (255, 255, 255)


def colour(unit):
    return MAC if unit.startswith("mac") else COLOURS.get(unit, COLOURS["other"])


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    best = {}
    counts = {}
    with open(args.csv) as handle:
        header = handle.readline().strip()
        if header != "x,y,unit,cells":
            sys.exit("unit_map: unexpected header in " + args.csv)
        for number, line in enumerate(handle, 2):
            parts = line.strip().split(",")
            if len(parts) != 4:
                sys.exit("unit_map: line %d of %s is not x,y,unit,cells" % (number, args.csv))
            x, y, unit, cells = int(parts[0]), int(parts[1]), parts[2], int(parts[3])
            counts[unit] = counts.get(unit, 0) + cells
            if cells > best.get((x, y), ("", 0))[1]:
                best[(x, y)] = (unit, cells)
    if not best:
        sys.exit("unit_map: no placed cells in " + args.csv)

    columns = max(x for x, _ in best) + 2
    rows = max(y for _, y in best) + 2
    width, height = columns * args.scale, rows * args.scale
    pixels = bytearray(BACKGROUND * (width * height))
    for (x, y), (unit, _) in best.items():
        paint = bytes(colour(unit))
        for row in range(y * args.scale, (y + 1) * args.scale):
            start = (row * width + x * args.scale) * 3
            pixels[start:start + 3 * args.scale] = paint * args.scale
    write_png(args.png, width, height, pixels)
    legend = os.path.splitext(args.png)[0] + ".txt"
    with open(legend, "w") as handle:
        for unit in sorted(counts):
            handle.write("%-9s rgb%s  %d cells\n" % (unit, colour(unit), counts[unit]))
    print("unit_map: %d tiles, %dx%d, %d bytes, legend in %s" % (len(best), width, height,
                                                                 os.path.getsize(args.png), legend))
    return 0


if __name__ == "__main__":
    sys.exit(main())
