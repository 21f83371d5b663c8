#!/usr/bin/env python3
"""Flat setup and hold across the hierarchy, one sta session per mode and corner."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SESSION = pathlib.Path(__file__).resolve().with_suffix(".tcl")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True,
                        help="Verilog netlist, once for each level")
    parser.add_argument("--spef", required=True,
                        help="the top's SPEF; {corner} is replaced by the corner's name")
    parser.add_argument("--instances", nargs="*", default=[],
                        help="hardened block copies, each read with --block-spef by path")
    parser.add_argument("--block-spef", help="the block's SPEF; {corner} as for --spef")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--paths", type=int, default=5,
                        help="worst boundary paths listed per check")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="leave the clocks ideal, for a level whose tree is not built yet")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--threads", type=int, default=4, help="threads in all")
    parser.add_argument("--root", default=str(ROOT), help="where tech.tcl's paths start")
    parser.add_argument("--out", required=True, help="build folder for the report and logs")
    arguments = parser.parse_args()
    if arguments.instances and not arguments.block_spef:
        parser.error("--instances needs --block-spef")
    return arguments


def absolute(path):
    return str(pathlib.Path(path).resolve())


def run_session(arguments, mode, sdc, corner, folder):
    stem = folder / f"{mode}_{corner}"
    result = stem.with_suffix(".tsv")
    result.unlink(missing_ok=True)
    blocks = []
    for instance in arguments.instances:
        blocks += [instance, absolute(arguments.block_spef.format(corner=corner))]
    environment = dict(os.environ)
    environment.update({
        "FLAT_TECH": arguments.tech,
        "FLAT_CORNER": corner,
        "FLAT_NETLISTS": " ".join(absolute(netlist) for netlist in arguments.netlist),
        "FLAT_TOP": arguments.top,
        "FLAT_SPEF": absolute(arguments.spef.format(corner=corner)),
        "FLAT_BLOCK_SPEF": " ".join(blocks),
        "FLAT_SDC": absolute(sdc),
        "FLAT_IDEAL": "1" if arguments.ideal_clocks else "0",
        "FLAT_PATHS": str(arguments.paths),
        "FLAT_RESULT": str(result),
    })
    threads = max(1, arguments.threads // arguments.jobs)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(SESSION)]
    start = time.monotonic()
    with open(stem.with_suffix(".log"), "w") as log:
        code = subprocess.call(command, cwd=arguments.root, env=environment,
                               stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    rows = []
    if result.exists():
        rows = [line.rstrip("\n").split("\t") for line in result.open()]
    return mode, corner, code, seconds, rows


def ps(value):
    return f"{float(value):.1f}"


def main():
    arguments = parse_arguments()
    modes = []
    for entry in arguments.sdc:
        mode, _, sdc = entry.partition("=")
        if not sdc:
            sys.exit(f"--sdc {entry}: write MODE=FILE")
        modes.append((mode, absolute(sdc)))
    arguments.tech = absolute(pathlib.Path(arguments.root) / arguments.tech)
    folder = pathlib.Path(arguments.out).resolve() / "flat_timing"
    folder.mkdir(parents=True, exist_ok=True)

    sessions = [(mode, sdc, corner) for mode, sdc in modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda session: run_session(arguments, *session, folder), sessions))

    misses = []
    lines = [f"Flat timing of {arguments.top}, times in ps",
             f"netlists: {' '.join(arguments.netlist)}",
             f"top SPEF: {arguments.spef}"]
    if arguments.instances:
        lines.append(f"block SPEF: {arguments.block_spef} at {' '.join(arguments.instances)}")
    if arguments.ideal_clocks:
        lines.append("clocks: ideal (no tree built), so these figures are for development only")
    lines += ["", f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'viol':>6} "
              f"{'hold WNS':>10} {'hold TNS':>11} {'viol':>6} {'unannotated':>11} {'run s':>6}"]
    crossings = []
    budgets = []
    for mode, corner, code, seconds, rows in results:
        session = f"{mode} {corner}"
        log = folder / f"{mode}_{corner}.log"
        if code != 0 or ["done"] not in rows:
            errors = [line.strip() for line in log.open() if line.startswith(("Error", "[ERROR"))]
            misses.append(f"{session}: sta stopped ({errors[-1] if errors else f'exit {code}, see {log}'})")
            lines.append(f"{mode:6} {corner:6} {'no result':>10}")
            continue
        slack = {row[1]: row[2:] for row in rows if row[0] == "slack"}
        unannotated = {row[1]: int(row[2]) for row in rows if row[0] == "annotation"}
        setup, hold = slack["setup"], slack["hold"]
        lines.append(f"{mode:6} {corner:6} {ps(setup[0]):>10} {ps(setup[1]):>11} {setup[2]:>6} "
                     f"{ps(hold[0]):>10} {ps(hold[1]):>11} {hold[2]:>6} "
                     f"{sum(unannotated.values()):>11} {seconds:>6.0f}")
        for check, figures in (("setup", setup), ("hold", hold)):
            if float(figures[0]) < 0:
                misses.append(f"{session}: {check} WNS {ps(figures[0])} ps, {figures[2]} endpoints")
        for scope, count in unannotated.items():
            if count:
                misses.append(f"{session}: {count} driven nets without parasitics, wholly or in part, in {scope}")
        budgets.append((mode, corner, {row[1]: float(row[2]) for row in rows if row[0] == "budget"}))
        for row in rows:
            if row[0] != "crossing":
                continue
            check, instance, way = row[1:4]
            if row[4] == "none":
                misses.append(f"{session}: no {check} path {way} through {instance}")
                continue
            crossings.append((mode, corner, check, float(row[4]), instance, way, row[5], row[6]))

    clocks = sorted({clock for _, _, means in budgets for clock in means})
    if clocks:
        lines += ["", "Mean clock arrival at the top's own registers, which the port budgets count from",
                  f"{'mode':6} {'corner':6} " + " ".join(f"{clock:>10}" for clock in clocks)]
        for mode, corner, means in budgets:
            lines.append(f"{mode:6} {corner:6} " + " ".join(f"{ps(means[clock]) if clock in means else '-':>10}"
                                                           for clock in clocks))

    if crossings:
        lines += ["", "Worst slack across a block boundary, with its block",
                  f"{'mode':6} {'corner':6} {'setup in':>20} {'setup out':>20} {'hold in':>20} {'hold out':>20}"]
        worst_paths = []
        for mode, _ in modes:
            for corner in arguments.corners:
                cells = []
                for check in ("setup", "hold"):
                    found = [entry for entry in crossings if entry[:3] == (mode, corner, check)]
                    worst_paths += sorted(found, key=lambda entry: entry[3])[:arguments.paths]
                    for way in ("in", "out"):
                        going = [entry for entry in found if entry[5] == way]
                        if going:
                            worst = min(going, key=lambda entry: entry[3])
                            cells.append(f"{worst[3]:.1f} {worst[4]}")
                        else:
                            cells.append("-")
                if any(cell != "-" for cell in cells):
                    lines.append(f"{mode:6} {corner:6} " + " ".join(f"{cell:>20}" for cell in cells))
        lines += ["", f"Worst paths across a block boundary ({arguments.paths} per mode, corner and check)",
                  f"{'mode':6} {'corner':6} {'check':5} {'slack':>8} {'block':10} {'way':3} startpoint -> endpoint"]
        for entry in worst_paths:
            mode, corner, check, slack, instance, way, start, finish = entry
            lines.append(f"{mode:6} {corner:6} {check:5} {slack:>8.1f} {instance:10} {way:3} {start} -> {finish}")

    lines += [""] + [f"MISS  {miss}" for miss in misses]
    lines.append("flat timing: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    (folder.parent / "flat_timing.rpt").write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
