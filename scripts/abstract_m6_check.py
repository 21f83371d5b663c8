#!/usr/bin/env python3
"""Checks that the slice abstract's M6 obstructions cover every M6 shape of the slice's GDS.

The top routes over a slice on M6 wherever the abstract leaves the layer open, so any slice metal there
shorts in all eight copies. Supply pin sections on M6 count as covered, since the top joins them from M7.
Needs the klayout Python module (run with $PYTHON_EXE).
"""

import argparse
import re
import sys

import klayout.db as kdb

M6 = (60, 0)


def lef_rects(path, macro):
    text = open(path).read()
    start = text.find(f"MACRO {macro}")
    if start < 0:
        sys.exit(f"{path}: no MACRO {macro}")
    body = text[start:text.index(f"END {macro}", start)]
    obstructions, pins = [], []
    obs_at = body.find("\n  OBS")
    if obs_at < 0:
        sys.exit(f"{path}: no OBS section in {macro}")
    for section, target in ((body[:obs_at], pins), (body[obs_at:], obstructions)):
        layer = None
        for line in section.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M6":
                target.append(tuple(float(v) for v in words[1:5]))
    return obstructions, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the slice abstract")
    parser.add_argument("gds", help="the slice's GDS")
    parser.add_argument("--macro", default="rtc_slice")
    args = parser.parse_args()

    obstructions, pins = lef_rects(args.lef, args.macro)
    if not obstructions:
        sys.exit(f"{args.lef}: no M6 obstruction")

    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.macro) or layout.top_cell()
    layer = layout.find_layer(*M6)
    if layer is None:
        sys.exit(f"{args.gds}: no M6 layer {M6[0]}/{M6[1]}")
    dbu = layout.dbu
    metal = kdb.Region(cell.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"{args.gds}: no M6 shape")

    covered = kdb.Region()
    for x1, y1, x2, y2 in obstructions + pins:
        covered.insert(kdb.DBox(x1, y1, x2, y2).to_itype(dbu))
    covered.merge()
    open_metal = metal - covered

    print(f"{args.lef}: {len(obstructions)} M6 obstructions, {len(pins)} M6 pin shapes; "
          f"{metal.count()} merged M6 shapes in {args.gds}")
    if open_metal.is_empty():
        print("abstract M6 check: PASS")
        return
    boxes = sorted((p.bbox().to_dtype(dbu) for p in open_metal.each()), key=lambda b: (b.bottom, b.left))
    for box in boxes[:10]:
        print(f"  open: ({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f})")
    print(f"abstract M6 check: FAIL, {open_metal.count()} pieces of slice M6 outside the obstructions")
    sys.exit(1)


if __name__ == "__main__":
    main()
