#!/bin/sh
# Builds and runs the unit testbench of rtc_ingress and rtc_transpose with Verilator.
# Usage, from the repository root: tests/unit/ingress/run.sh [seed]  (ICG_MODEL may name another clock-gate model)
# The kit ships no simulation model of its clock gate, and none is kept in the repository.
set -e
ICG_MODEL=${ICG_MODEL:-$(dirname "$0")/../models/ICGx2_ASAP7_75t_R.sv}
if [ -z "$ICG_MODEL" ] || [ ! -f "$ICG_MODEL" ]; then
  echo "ICG_MODEL must name a simulation model of ICGx2_ASAP7_75t_R"
  exit 2
fi
out=${BUILD_DIR:-build/unit/ingress}
seed=${1:-1}
mkdir -p "$out"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_ingress -Mdir "$out/obj" \
  rtl/rtc_clock_gate.sv rtl/rtc_sram_64x256.sv tb/models/fakeram7_64x256.sv "$ICG_MODEL" \
  rtl/rtc_ingress.sv rtl/rtc_transpose.sv tests/unit/ingress/tb_ingress.sv > "$out/build.log" 2>&1 \
  || { echo "build failed, see $out/build.log"; exit 1; }
"$out/obj/Vtb_ingress" +seed=$seed | tee "$out/run.log"
grep -q '^TEST PASS$' "$out/run.log" || exit 1
