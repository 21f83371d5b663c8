#!/usr/bin/env python3
"""Global-route overflow or detailed-route violations of the top, counted by region of its floorplan and by layer."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MACRO = re.compile(r"^macro (\S+) \S+ \S+ ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$", re.M)
DIE = re.compile(r"^die_um\s+([\d.]+) x ([\d.]+)$", re.M)
CONGESTION = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)(?: on Layer (\S+))?"
)
VIOLATION = re.compile(
    r"violation type: ([^\n]+)\n(?:\t[^\n]*\n)*?\tbbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
    r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)"
)

# Band along a slice's outline that counts as its edge, where the top's wires reach its pins
EDGE_BAND = 2.0


def region(x, y, slices):
    left = min(s[0] for s in slices)
    right = max(s[2] for s in slices)
    bottom = min(s[1] for s in slices)
    top = max(s[3] for s in slices)
    for x1, y1, x2, y2 in slices:
        if x1 <= x <= x2 and y1 <= y <= y2:
            near = min(x - x1, x2 - x, y - y1, y2 - y) < EDGE_BAND
            return "slice edge" if near else "over a slice"
    if x < left:
        return "west strip"
    if x > right:
        return "east strip"
    if y > top:
        return "north strip"
    if y < bottom:
        return "below the south row"
    rows = sorted({(s[1], s[3]) for s in slices})
    if len(rows) > 1 and rows[0][1] <= y <= rows[1][0]:
        return "channel between the rows"
    return "column channels"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="global route congestion report, or detailed route DRC report with --drc")
    parser.add_argument("floorplan_log", help="floorplan stage log with the macro lines")
    parser.add_argument("--drc", action="store_true", help="the report is the detailed router's")
    args = parser.parse_args()

    slices = [tuple(float(v) for v in m[1:]) for m in MACRO.findall(Path(args.floorplan_log).read_text())]
    if not slices:
        sys.exit(f"{args.floorplan_log}: no macro lines")
    text = Path(args.report).read_text()
    listed = text.count("violation type:")

    counts = Counter()
    layers = Counter()
    kinds = Counter()
    if args.drc:
        entries = VIOLATION.findall(text)
        for kind, x1, y1, x2, y2, layer in entries:
            where = region((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2, slices)
            counts[where] += 1
            layers[(where, layer)] += 1
            kinds[kind.strip()] += 1
    else:
        entries = CONGESTION.findall(text)
        for _, _, _, amount, x1, y1, x2, y2, layer in entries:
            where = region((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2, slices)
            counts[where] += int(amount)
            layers[(where, layer or "all")] += int(amount)
    if len(entries) != listed:
        sys.exit(f"{args.report}: read {len(entries)} of {listed} entries")

    unit = "violations" if args.drc else "overflow"
    print(f"{args.report}: {len(entries)} entries, {unit} {sum(counts.values())}")
    for where, amount in counts.most_common():
        by_layer = ", ".join(f"{layer} {n}" for (w, layer), n in sorted(layers.items()) if w == where)
        print(f"  {where:28s} {amount:8d}   {by_layer}")
    if args.drc:
        print("  by kind: " + ", ".join(f"{kind} {n}" for kind, n in kinds.most_common()))


if __name__ == "__main__":
    main()
