#!/bin/sh
# Builds and runs the rtc_slice smoke test in Verilator and, four-state, in Icarus, from the repository root.
# Each simulation runs with +phase=0 and +phase=1 (cfg_phase). Extra arguments go to every run
# (e.g. +verilator+seed+5 for Verilator).
set -e
out=$(pwd)/build/h_egress/slice
mkdir -p "$out"
cp "$(dirname "$0")/../models/ICGx2_ASAP7_75t_R.sv" "$out/icg_model.sv"
files="rtl/rtc_pkg.sv rtl/rtc_clock_gate.sv rtl/rtc_sram_64x256.sv rtl/rtc_sram_256x32.sv
       rtl/rtc_ingress.sv rtl/rtc_transpose.sv rtl/rtc_exp_coder.sv rtl/rtc_mant_predictor.sv rtl/rtc_pack.sv
       rtl/rtc_coder.sv rtl/rtc_egress.sv rtl/rtc_meta_buffer.sv rtl/rtc_slice.sv
       tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv $out/icg_model.sv tests/unit/slice/tb_rtc_slice.sv"
status=0

# The reference coder's loops are kept rolled in the testbench, and light C++ optimization keeps the build short.
echo "== Verilator"
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_rtc_slice -Mdir "$out/obj" \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --output-split 20000 $files > "$out/build.log" 2>&1; then
  for phase in 0 1; do
    echo "-- +phase=$phase"
    "$out/obj/Vtb_rtc_slice" +phase=$phase "$@" > "$out/run.$phase.log" 2>&1 || true
    grep -v '^- ' "$out/run.$phase.log"
    grep -q '^TEST PASS' "$out/run.$phase.log" || status=1
  done
else
  echo "build failed, see $out/build.log"
  status=1
fi

# Icarus has no concurrent assertions, which some units carry.
echo "== Icarus"
if iverilog -g2012 -gno-assertions -o "$out/tb_rtc_slice.vvp" -s tb_rtc_slice $files > "$out/iverilog.log" 2>&1; then
  for phase in 0 1; do
    echo "-- +phase=$phase"
    vvp -n "$out/tb_rtc_slice.vvp" +phase=$phase "$@" > "$out/vvp.$phase.log" 2>&1 || true
    grep -v 'finish called' "$out/vvp.$phase.log"
    grep -q '^TEST PASS' "$out/vvp.$phase.log" || status=1
  done
else
  echo "build failed, see $out/iverilog.log"
  status=1
fi
exit $status
