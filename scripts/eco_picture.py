#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py   Picture of an ECO's cells against its start layout
# ==============================================================================
"""Draw the standard cells of an area of a DEF as a PNG: cells of the start
DEF in grey, cells that the ECO added in red, fillers and empty rows black.

Usage: eco_picture.py --start START.def --final FINAL.def --lef A.lef ...
                      --area X0 Y0 X1 Y1 --png OUT.png [--scale PIXELS_PER_UM]
"""

import argparse
import re
import struct
import sys
import zlib

import numpy

COMPONENT_RE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILLER_RE = re.compile(r"^(FILLER|TAPCELL|DECAP)", re.IGNORECASE)

GREY = (150, 150, 150)
RED = (230, 40, 40)
BLOCK = (60, 90, 140)


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    cells, units, inside = {}, 1000, False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT_RE.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units, orient)
    if not cells:
        raise SystemExit(f"eco_picture: no placed components in {path}")
    return cells


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--scale", type=float, default=4.0)
    parser.add_argument("--png", required=True)
    args = parser.parse_args(argv)

    sizes = read_sizes(args.lef)
    start = read_components(args.start)
    final = read_components(args.final)
    x0, y0, x1, y1 = args.area
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    added = drawn = 0
    for name, (master, x, y, orient) in final.items():
        if master not in sizes:
            raise SystemExit(f"eco_picture: {master} of {name} is in no LEF")
        if FILLER_RE.match(master):
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if x > x1 or y > y1 or x + size_x < x0 or y + size_y < y0:
            continue
        new = name not in start
        added += new
        drawn += 1
        color = RED if new else BLOCK if size_y > 10 else GREY
        left, right = max(0, int((x - x0) * args.scale)), min(width, int((x + size_x - x0) * args.scale))
        bottom, top = max(0, int((y - y0) * args.scale)), min(height, int((y + size_y - y0) * args.scale))
        image[bottom:top, left:max(right, left + 1)] = color
    write_png(args.png, image)
    print(f"picture: {args.png}, {drawn} cells in the area, {added} of them added by the ECO")


if __name__ == "__main__":
    sys.exit(main())
