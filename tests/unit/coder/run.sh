#!/usr/bin/env bash
# Builds and runs the rtc_coder unit testbench with Verilator; exits non-zero on any failure.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/h_coder}
mkdir -p "$out"

cp "$(dirname "$0")/../models/ICGx2_ASAP7_75t_R.sv" "$out/icg_model.sv"

verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rtc_coder_tb -Mdir "$out/obj" -o rtc_coder_tb \
  "$out/icg_model.sv" \
  "$root/rtl/rtc_pkg.sv" "$root/rtl/rtc_clock_gate.sv" \
  "$root/rtl/rtc_exp_coder.sv" "$root/rtl/rtc_mant_predictor.sv" \
  "$root/rtl/rtc_pack.sv" "$root/rtl/rtc_coder.sv" \
  "$root/tests/unit/coder/rtc_coder_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

status=0
runs=(
  "+test=directed"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=alternate +seed=4"
  "+test=stall +seed=5"
  "+test=rate +seed=6"
  "+test=rate +seed=7"
  "+test=raw_rate"
)
for args in "${runs[@]}"; do
  log="$out/run_$(echo "$args" | tr -c 'a-z0-9\n' '_').log"
  # shellcheck disable=SC2086
  "$out/obj/rtc_coder_tb" $args "$@" > "$log" 2>&1 || true
  if grep -q '^PASS' "$log" && ! grep -q -E 'FAIL|Assertion failed|%Error' "$log"; then
    echo "pass  $args: $(grep '^test ' "$log")"
  else
    echo "FAIL  $args (see $log)"
    grep -m 8 -E 'FAIL|Error|Assert' "$log" || tail -n 5 "$log"
    status=1
  fi
done
exit $status
