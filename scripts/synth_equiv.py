#!/usr/bin/env python3
"""Equivalence of two syntheses of one level (1_synth_hier.v before and after an RTL change that should not
change the logic). Modules whose text is identical are equal. Each other module is proved with Yosys:
flop and macro output nets are named after their instances so that state elements match, nets and cells
that synthesis named (_NNNN_) are left unmatched, and equiv_make, equiv_struct, equiv_simple and
equiv_induct must leave no unproven point. Exit status 0 only when every module is equal or proved."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

# The enable latch of the kit's clock gate is left out, so two gates match only when their enables match
CLOCK_GATE_MODEL = """module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""

STATE_CELL = re.compile(r"\n  (DFFHQNx1_ASAP7_75t_R|fakeram7_\w+|rtc_slice) (\\\S+ |\S+) \((.*?)\n  \);", re.S)


def modules(path):
    text = Path(path).read_text()
    found = {}
    for match in re.finditer(r"(?:^|\n)(module (\S+) ?\((.*?)\nendmodule)", text, re.S):
        found[match.group(2)] = match.group(1)
    if not found:
        sys.exit(f"synth_equiv: no module in {path}")
    return found


def name_state(text):
    names = {}
    for match in STATE_CELL.finditer(text):
        instance = match.group(2).strip().lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\((_\d+_)\s*\)", match.group(3)):
            if match.group(1).startswith("DFF") and pin != "QN":
                continue
            names[net] = "\\" + instance + "." + pin + " "
    return re.sub(r"\b_\d+_\b", lambda token: names.get(token.group(0), token.group(0)), text)


def prove(name, gold, gate, out, liberty, macro_libs, timeout):
    tag = "m" + hashlib.md5(name.encode()).hexdigest()[:8]
    for side, text in (("gold", gold), ("gate", gate)):
        body = text.replace("module " + name, "module " + side, 1)
        (out / f"{tag}_{side}.v").write_text(name_state(body) + "\n")
    script = out / f"{tag}.ys"
    script.write_text(f"""read_liberty -ignore_miss_func {liberty}
read_liberty -lib {' '.join(macro_libs)}
read_verilog {out / 'clock_gate_model.v'}
read_verilog {out / (tag + '_gold.v')}
read_verilog {out / (tag + '_gate.v')}
hierarchy -check
proc
flatten gold gate
rename -hide gold/w:_* gate/w:_* gold/c:_* gate/c:_*
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_induct
equiv_status -assert
""")
    log = out / f"{tag}.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], timeout=timeout,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        return f"undecided (time-out after {timeout} s, {log})"
    counts = re.findall(r"Found (\d+) \$equiv cells in equiv", log.read_text())
    if result.returncode == 0 and counts:
        return f"proved ({counts[-1]} points)"
    return f"FAIL (see {log})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("out")
    parser.add_argument("--liberty", default="build/tech/lib/asap7_TT.lib")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "clock_gate_model.v").write_text(CLOCK_GATE_MODEL)
    before = modules(args.before)
    after = modules(args.after)
    if set(before) != set(after):
        print(f"FAIL  module sets differ: {sorted(set(before) ^ set(after))}")
        return 1

    failed = 0
    for name in sorted(before):
        if before[name] == after[name]:
            print(f"equal   {name}")
            continue
        verdict = prove(name, before[name], after[name], out, Path(args.liberty).resolve(),
                        [str(Path(lib).resolve()) for lib in args.macro_lib], args.timeout)
        print(f"{verdict.split()[0]:7} {name}: {verdict}")
        failed += not verdict.startswith("proved")
    print(f"{len(before) - failed} of {len(before)} modules equal or proved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
