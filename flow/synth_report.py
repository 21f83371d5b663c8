#!/usr/bin/env python3
"""Cells and flops of a synthesized level by unit (instance under the top), from Yosys's netlists."""

import argparse
import collections
import re
import sys

KINDS = [("flops", r"^(DFF|SDF)"), ("clock gates", r"^ICG"), ("buffers", r"^BUF"), ("ties", r"^TIE"),
         ("macros", r"^(fakeram|rtc_slice$)")]


def kind_of(cell):
    for kind, pattern in KINDS:
        if re.match(pattern, cell):
            return kind
    return "gates"


def read_modules(path):
    """{module: [(cell type, instance name)]} of a structural Verilog netlist."""
    modules, current = {}, None
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"^\s*module\s+(\\\S+|\w+)", line):
                current = match.group(1).lstrip("\\")
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current and (match := instance.match(line)) and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign", "reg"):
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    if not modules:
        sys.exit(f"synth_report: no module in {path}")
    return modules


def flatten(modules, name, counts):
    for cell, _ in modules[name]:
        if cell in modules:
            flatten(modules, cell, counts)
        else:
            counts[kind_of(cell)] += 1
            counts[cell] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("hierarchical")
    parser.add_argument("flat")
    parser.add_argument("out")
    args = parser.parse_args()

    modules = read_modules(args.hierarchical)
    if args.top not in modules:
        sys.exit(f"synth_report: {args.top} is not in {args.hierarchical}")
    units = collections.OrderedDict()
    own = collections.Counter()
    for cell, name in modules[args.top]:
        if cell in modules:
            units.setdefault(name, (cell, collections.Counter()))
            flatten(modules, cell, units[name][1])
        else:
            own[kind_of(cell)] += 1
            own[cell] += 1
    flat = read_modules(args.flat)
    if list(flat) != [args.top]:
        sys.exit(f"synth_report: {args.flat} is not flat: {', '.join(flat)}")
    total = collections.Counter()
    for cell, _ in flat[args.top]:
        total[kind_of(cell)] += 1
        total[cell] += 1

    columns = ["gates", "buffers", "flops", "clock gates", "ties", "macros"]
    rows = []
    for name, (module, counts) in units.items():
        rows.append((name, module, counts))
        for cell, inner in modules[module]:
            if cell in modules:
                below = collections.Counter()
                flatten(modules, cell, below)
                rows.append((f"  {name}.{inner}", cell, below))
    rows.append(("(top's own cells)", args.top, own))
    lines = [f"Cells of {args.top} by unit (indented rows are parts of the unit above), from the netlist before flattening",
             "",
             f"{'unit':<30} {'module':<20} " + " ".join(f"{column:>11}" for column in columns) + f" {'all':>8}"]
    summed = collections.Counter()
    for name, module, counts in rows:
        values = [counts[column] for column in columns]
        if not name.startswith(" "):
            summed.update({column: counts[column] for column in columns})
        lines.append(f"{name:<30} {module.split('$')[0]:<20} " + " ".join(f"{value:>11}" for value in values) + f" {sum(values):>8}")
    lines.append(f"{'sum of units':<30} {'':<20} " + " ".join(f"{summed[column]:>11}" for column in columns)
                 + f" {sum(summed[column] for column in columns):>8}")
    lines += ["",
              f"Flat netlist {args.flat}: " + ", ".join(f"{total[column]} {column}" for column in columns)
              + f", {sum(total[column] for column in columns)} cells in all",
              f"cells less buffers and ties (the size check counts these): {sum(total[column] for column in columns) - total['buffers'] - total['ties']}",
              "",
              "Threshold flavour of the standard cells (flat netlist):"]
    cells = {cell: count for cell, count in total.items() if cell not in columns and "_ASAP7_75t_" in cell}
    standard = sum(cells.values())
    for flavour in ("R", "L", "SL"):
        count = sum(value for cell, value in cells.items() if cell.endswith(f"_ASAP7_75t_{flavour}"))
        lines.append(f"  {flavour:<3} {count:>8}  {100.0 * count / max(standard, 1):5.1f}%")
    lines += ["", "Cell types (flat netlist):"]
    for cell, count in sorted(cells.items(), key=lambda item: -item[1]):
        lines.append(f"  {cell:<28} {count:>8}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rows) + 8]))


if __name__ == "__main__":
    main()
