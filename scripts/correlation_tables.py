#!/usr/bin/env python3
"""The RC and stage-margin correlation of a make signoff run as two reStructuredText tables (doc/correlation.rst)."""

import argparse
import re
import sys
from pathlib import Path

RC_HEADER = ("layer", "value", "used", "extracted", "difference", "wire", "result")
MARGIN_HEADER = ("checkpoint", "parasitics and clocks", "stage margin", "worst", "mean of worst 1,000",
                 "to sign-off", "result")
LEVELS = ("rtc_slice", "kopje_rtc")


class InputError(Exception):
    pass


class Stopped(Exception):
    """The check ran but stopped before its table, as its log says."""


def read_table(path, header):
    """Rows of the table that a check printed with columns padded to the header, and the lines after it."""
    if not path.is_file():
        raise InputError(f"missing {path}")
    lines = path.read_text().splitlines()
    failures = [line for line in lines if line.startswith("FAIL  inputs  ")]
    if failures:
        raise Stopped(failures[0][len("FAIL  inputs  "):])
    for number, line in enumerate(lines):
        if line.split() == " ".join(header).split() and line.startswith(header[0]):
            break
    else:
        raise InputError(f"{path}: no table with the columns {', '.join(header)}")

    # Column starts from the header, each field being padded to at least its title
    starts = []
    position = 0
    for title in header:
        position = lines[number].find(title, position)
        if position < 0:
            raise InputError(f"{path}: column {title} out of order")
        starts.append(position)
        position += len(title)
    ends = starts[1:] + [None]

    rows = []
    for line in lines[number + 1:]:
        if not line.strip():
            break
        for start in starts[1:]:
            if len(line) > start and line[start - 2:start] != "  ":
                raise InputError(f"{path}: unparsed row: {line}")
        rows.append(tuple(line[start:end].strip() for start, end in zip(starts, ends)))
    if not rows:
        raise InputError(f"{path}: the table has no rows")
    rest = lines[number + 1 + len(rows):]
    results = [line for line in rest if line.startswith("RESULT ")]
    if len(results) != 1 or results[0] not in ("RESULT PASS", "RESULT FAIL"):
        raise InputError(f"{path}: no RESULT line after the table")
    return lines[:number], rows, [line for line in rest if line.strip()]


def list_table(title, header, rows, widths):
    text = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, field in enumerate(row):
            bullet = "* -" if index == 0 else "  -"
            value = field.replace("*", "\\*")
            text.append(f"   {bullet} {value}".rstrip())
    return text


def rc_part(checks, run, commit):
    log = checks / "correlate_rc.log"
    try:
        _, rows, after = read_table(log, RC_HEADER)
    except Stopped as stop:
        return [f"The RC correlation (scripts/correlate_rc.py) on the layout of run {run} (commit {commit}) stopped "
                f"before its table, so it gives no figures: {stop}."], "stopped"
    if not (checks / "rc" / "layer_caps.csv").is_file():
        raise InputError(f"missing {checks / 'rc' / 'layer_caps.csv'}, the extraction by layer of this run")
    for row in rows:
        if row[-1] not in ("pass", "FAIL", "too little wire to fit"):
            raise InputError(f"{log}: unknown result in row {' '.join(row)}")
    counts = [re.match(r"(\d+) values judged, (\d+) outside \d+%: (.*)$", line) for line in after]
    counts = [match for match in counts if match]
    skipped = [line.split(": ", 1)[1] for line in after if line.startswith("not judged, too little wire to fit: ")]
    if len(counts) != 1 or len(skipped) != 1:
        raise InputError(f"{log}: no count of judged values")
    judged, outside, names = counts[0].groups()
    result = after[-1].split()[1]

    text = [f"Per-layer unit R and C of the estimation used before detailed routing (flow/tech/layer_rc.csv) "
            f"against extraction of the routed slice, from scripts/correlate_rc.py on the layout of run {run} (commit {commit}). "
            f"R is fitted by least squares to each net's extracted R, routed length and cuts by layer, and C is the "
            f"extraction split by layer. The difference is the used value over the extracted one, less one, and "
            f"must be within 5%. Of {judged} values judged, {outside} lie outside"
            f"{'' if names == 'none' else ' (' + names + ')'}, so the check reads {result}.", ""]
    text += list_table(f"Unit R and C against extraction, run {run} ({commit})", RC_HEADER, rows,
                       (12, 12, 10, 10, 10, 18, 10))
    if skipped[0] != "none":
        text += ["", f"Values left unjudged for too little wire: {skipped[0]}."]
    return text, result


def margin_part(origins):
    """origins: (level, run, commit, checks folder) for each level with stage margins."""
    header = ("level",) + MARGIN_HEADER
    rows = []
    results = {}
    sources = []
    stopped = []
    for level, run, commit, checks in origins:
        log = checks / f"stage_margins_{level}.log"
        try:
            before, level_rows, after = read_table(log, MARGIN_HEADER)
        except Stopped as stop:
            stopped.append(f"{level} ({stop})")
            results[level] = "stopped"
            continue
        source = next((line for line in before if line.startswith("setup slack in ps at")), None)
        if source is None:
            raise InputError(f"{log}: no line naming the sign-off figure")
        sources.append(f"{level} {source.split('; sign-off from ', 1)[1]}")

        # The sessions' own figures must be the ones in the table, or the folder holds another run
        for row in level_rows:
            if row[0] == "sign-off":
                continue
            figures = checks / f"margins_{level}" / f"{row[0]}.txt"
            if not figures.is_file():
                raise InputError(f"missing {figures}")
            session = dict(line.split(None, 1) for line in figures.read_text().splitlines() if line.strip())
            if f"{float(session['mean_ps']):.1f}" != row[4]:
                raise InputError(f"{figures}: mean {session['mean_ps']} ps, while {log} gives {row[4]}")
        rows += [(level,) + row for row in level_rows]
        results[level] = after[-1].split()[1]

    verdicts = ", ".join(f"{level} {result}" for level, result in results.items() if result != "stopped")
    levels = [origin[0] for origin in origins]
    left_out = [level for level in LEVELS if level not in levels]
    runs = sorted({(run, commit) for _, run, commit, _ in origins})
    if len(runs) == 1:
        layouts = f"the layouts of run {runs[0][0]} (commit {runs[0][1]})"
        title = f"run {runs[0][0]} ({runs[0][1]})"
    else:
        layouts = " and ".join(f"the {level} layout of run {run} (commit {commit})" for level, run, commit, _ in origins)
        title = ", ".join(f"{level} run {run} ({commit})" for level, run, commit, _ in origins)
    text = [f"Mean setup slack of the worst 1,000 endpoints at each checkpoint from placement on, at SS in "
            f"functional mode, against the signed-off mean, from scripts/stage_margins.py on {layouts}. "
            f"Each checkpoint must lie within 25 ps of sign-off."]
    if verdicts:
        text[0] += f" The check reads {verdicts}."
    if stopped:
        text[0] += f" The check stopped before its table on {'; '.join(stopped)}, so it gives no figures there."
    if left_out:
        text[0] += f" This run has no figures for {', '.join(left_out)}."
    if rows:
        text += [""]
        text += list_table(f"Stage margins against sign-off, {title}", header, rows,
                           (10, 12, 22, 18, 8, 12, 10, 8))
        text += ["", "Sign-off's mean comes from " + "; ".join(sources) + "."]
    return text, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the run's number in runs/runs.rst")
    parser.add_argument("--commit", required=True, help="the commit that the run was made from")
    parser.add_argument("--checks", type=Path, default=Path("build/checks"), help="the run's check folder")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS,
                        help="levels with stage margins in this run")
    parser.add_argument("--level-from", nargs=4, action="append", default=[],
                        metavar=("LEVEL", "RUN", "COMMIT", "CHECKS"),
                        help="take a level's stage margins from another run's check folder")
    parser.add_argument("--out", type=Path, default=Path("doc/correlation.rst"))
    args = parser.parse_args()

    origins = [(level, args.run, args.commit, args.checks) for level in args.levels]
    for level, run, commit, checks in args.level_from:
        if level not in LEVELS:
            print(f"correlation_tables: unknown level {level}")
            return 1
        origins = [origin for origin in origins if origin[0] != level] + [(level, run, commit, Path(checks))]
    origins.sort(key=lambda origin: LEVELS.index(origin[0]))

    try:
        rc_text, rc_result = rc_part(args.checks, args.run, args.commit)
        margin_text, margin_results = margin_part(origins)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"correlation_tables: {error}")
        return 1

    command = f"scripts/correlation_tables.py --run {args.run} --commit {args.commit}"
    if list(args.levels) != list(LEVELS):
        command += f" --levels {' '.join(args.levels)}"
    for level, run, commit, checks in args.level_from:
        command += f" --level-from {level} {run} {commit} {checks}"
    lines = [f".. Generated by {command} from the check outputs in {args.checks}. Do not edit.", ""]
    lines += rc_text + [""] + margin_text
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: RC {rc_result}, stage margins "
          + ", ".join(f"{level} {result}" for level, result in margin_results.items()))
    return 1 if "stopped" in [rc_result, *margin_results.values()] else 0


if __name__ == "__main__":
    sys.exit(main())
