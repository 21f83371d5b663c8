#!/usr/bin/env python3
"""Picture of a global route's overflow over the top's floorplan, as a PNG.

Reads the router's congestion report (congestion_report_file) and the slices' outlines from the floorplan
stage's log ("macro NAME MASTER ORIENT x1 y1 x2 y2" lines), and draws the die with the slices in grey and
each routing cell's overflow in red, darker for more. With --heatmap it reads one layer's routing heat map
instead (scripts/gr_layer_maps.tcl) and draws one pixel a routing cell, a cell over capacity in orange and
one more than 15% over in red.
"""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
)
MACRO = re.compile(r"^macro (\S+) \S+ \S+ ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$", re.M)
DIE = re.compile(r"^die_um\s+([\d.]+) x ([\d.]+)$", re.M)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def heatmap_picture(heatmap, macros, out):
    rows = list(csv.reader(open(heatmap)))[1:]
    if not rows:
        sys.exit(f"{heatmap}: no routing cells")
    cell = 0.57
    width = max(int(round(float(row[2]) / cell)) for row in rows)
    height = max(int(round(float(row[3]) / cell)) for row in rows)
    pixels = bytearray([255] * (width * height * 3))

    def put(x, y, colour):
        index = ((height - 1 - y) * width + x) * 3
        pixels[index:index + 3] = bytes(colour)

    for _, x1, y1, x2, y2 in macros:
        for y in range(int(float(y1) / cell), int(float(y2) / cell)):
            for x in range(int(float(x1) / cell), int(float(x2) / cell)):
                put(x, y, (215, 215, 215))
    over = 0
    for x1, y1, _, _, value in rows:
        value = float(value)
        if value <= 100:
            continue
        over += 1
        x, y = int(round(float(x1) / cell)), int(round(float(y1) / cell))
        colour = (230, 120, 0) if value < 115 else (220, 0, 0)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    put(x + dx, y + dy, colour)
    write_png(out, width, height, pixels)
    print(f"{out}: {width} x {height} pixels, {over} routing cells over capacity")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="global route congestion report, or with --heatmap a layer's heat map (CSV)")
    parser.add_argument("floorplan_log", help="floorplan stage log with die_um and macro lines")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    parser.add_argument("--heatmap", action="store_true", help="the first argument is a heat map of one layer")
    args = parser.parse_args()

    if args.heatmap:
        macros = MACRO.findall(Path(args.floorplan_log).read_text())
        if not macros:
            sys.exit(f"{args.floorplan_log}: no macro lines")
        heatmap_picture(args.report, macros, args.out)
        return

    text = Path(args.report).read_text()
    entries = ENTRY.findall(text)
    if text.strip() and not entries:
        sys.exit(f"{args.report}: no overflow entries could be read")
    log = Path(args.floorplan_log).read_text()
    die = DIE.search(log)
    macros = MACRO.findall(log)
    if not die or not macros:
        sys.exit(f"{args.floorplan_log}: no die_um line or no macro lines")

    scale = args.um_per_pixel
    width = int(float(die.group(1)) / scale) + 1
    height = int(float(die.group(2)) / scale) + 1
    pixels = bytearray([255] * (width * height * 3))
    overflow = [0] * (width * height)

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            index = ((height - 1 - y) * width + x) * 3
            pixels[index:index + 3] = bytes(colour)

    for _, x1, y1, x2, y2 in macros:
        for y in range(int(float(y1) / scale), int(float(y2) / scale)):
            for x in range(int(float(x1) / scale), int(float(x2) / scale)):
                put(x, y, (200, 200, 200))
    for _, _, _, amount, x1, y1, x2, y2 in entries:
        for y in range(int(float(y1) / scale), int(float(y2) / scale) + 1):
            for x in range(int(float(x1) / scale), int(float(x2) / scale) + 1):
                if 0 <= x < width and 0 <= y < height:
                    overflow[y * width + x] += int(amount)
    for y in range(height):
        for x in range(width):
            amount = overflow[y * width + x]
            if amount:
                shade = max(0, 200 - 40 * amount)
                put(x, y, (255 if amount < 5 else 160, shade, shade))
    for x in range(width):
        put(x, 0, (0, 0, 0))
        put(x, height - 1, (0, 0, 0))
    for y in range(height):
        put(0, y, (0, 0, 0))
        put(width - 1, y, (0, 0, 0))

    write_png(args.out, width, height, pixels)
    total = sum(int(entry[3]) for entry in entries)
    print(f"{args.out}: {width} x {height} pixels, {len(entries)} overflowing edges, overflow {total}")


if __name__ == "__main__":
    main()
