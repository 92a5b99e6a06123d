#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py   Picture of an ECO's cells against its start layout
# ==============================================================================
"""Draw the cells of an area of a DEF as a PNG: cells of the start DEF in
grey, cells that the ECO added in red, macros and blocks in blue, fillers,
taps and empty rows black. The LEF and DEF readers are the cell checker's.

Usage: eco_picture.py --start START.def --final FINAL.def --lef A.lef ...
                      --area X0 Y0 X1 Y1 --png OUT.png [--scale PIXELS_PER_UM]
"""

import argparse
import struct
import sys
import zlib

import numpy

from check_cells import CheckError, Layout, read_lefs

GREY = (150, 150, 150)
RED = (230, 40, 40)
BLOCK = (60, 90, 140)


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

    try:
        masters, sites = read_lefs(args.lef)
        start = Layout(args.start, masters, sites)
        final = Layout(args.final, masters, sites)
    except CheckError as error:
        raise SystemExit(f"eco_picture: {error}")
    start_names = {name for name, _ in start.components}
    x0, y0, x1, y1 = args.area
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    added = drawn = 0
    for name, master in final.components:
        kind = final.kind(master)
        if kind in ("spacer", "tap"):
            continue
        if name not in final.places:
            raise SystemExit(f"eco_picture: {name} of {args.final} is not placed")
        x, y, orient = final.places[name]
        size_x, size_y = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if x > x1 or y > y1 or x + size_x < x0 or y + size_y < y0:
            continue
        new = name not in start_names
        added += new
        drawn += 1
        color = RED if new else BLOCK if kind == "block" else GREY
        left, right = max(0, int((x - x0) * args.scale)), min(width, int((x + size_x - x0) * args.scale))
        bottom, top = max(0, int((y - y0) * args.scale)), min(height, int((y + size_y - y0) * args.scale))
        image[bottom:top, left:max(right, left + 1)] = color
    write_png(args.png, image)
    print(f"picture: {args.png}, {drawn} cells in the area, {added} of them added by the ECO")


if __name__ == "__main__":
    sys.exit(main())
