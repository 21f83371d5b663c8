#!/bin/sh
# Builds and runs the unit testbenches of rtc_egress and rtc_meta_buffer in Verilator and, four-state, in Icarus.
# Usage, from the repository root: tests/unit/egress/run.sh [egress|meta]...  (default both)
# Each testbench runs with +phase=0 and +phase=1 (cfg_phase of the slice; only rtc_egress reads it).
set -e
out=$(pwd)/build/h_egress/unit
mkdir -p "$out"
cp "$(dirname "$0")/../models/ICGx2_ASAP7_75t_R.sv" "$out/icg_model.sv"
status=0
for unit in ${*:-egress meta}; do
  case $unit in
    egress) top=tb_rtc_egress; files="rtl/rtc_egress.sv rtl/rtc_sram_64x256.sv tb/models/fakeram7_64x256.sv" ;;
    meta)   top=tb_rtc_meta_buffer; files="rtl/rtc_meta_buffer.sv rtl/rtc_sram_256x32.sv tb/models/fakeram7_256x32.sv" ;;
    *) echo "unknown unit $unit"; exit 2 ;;
  esac
  files="$files rtl/rtc_clock_gate.sv $out/icg_model.sv tests/unit/egress/$top.sv"

  echo "== $top, Verilator"
  if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $top -Mdir "$out/$top" \
       $files > "$out/$top.build.log" 2>&1; then
    for phase in 0 1; do
      echo "-- +phase=$phase"
      "$out/$top/V$top" +phase=$phase > "$out/$top.$phase.log" 2>&1 || true
      grep -v '^- ' "$out/$top.$phase.log"
      grep -q '^TEST PASS' "$out/$top.$phase.log" || status=1
      grep -q -E '^TEST FAIL|^ERROR' "$out/$top.$phase.log" && status=1
    done
  else
    echo "build failed, see $out/$top.build.log"
    status=1
  fi

  echo "== $top, Icarus"
  if iverilog -g2012 -o "$out/$top.vvp" -s $top $files > "$out/$top.iverilog.log" 2>&1; then
    for phase in 0 1; do
      echo "-- +phase=$phase"
      vvp -n "$out/$top.vvp" +phase=$phase > "$out/$top.$phase.vvp.log" 2>&1 || true
      grep -v 'finish called' "$out/$top.$phase.vvp.log"
      grep -q '^TEST PASS' "$out/$top.$phase.vvp.log" || status=1
      grep -q -E '^TEST FAIL|^ERROR' "$out/$top.$phase.vvp.log" && status=1
    done
  else
    echo "build failed, see $out/$top.iverilog.log"
    status=1
  fi
done
exit $status
