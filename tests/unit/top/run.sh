#!/usr/bin/env bash
# Build and run one unit test of the top: run.sh TEST [BUILD_DIR]
# ICG_MODEL may name another simulation model of ICGx2_ASAP7_75t_R.
set -euo pipefail
test=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${2:-$root/build/unit/top}/$test
ICG_MODEL=${ICG_MODEL:-$(dirname "$0")/../models/ICGx2_ASAP7_75t_R.sv}
if [ -z "${ICG_MODEL:-}" ] || [ ! -f "$ICG_MODEL" ]; then
  echo "TEST FAIL: ICG_MODEL not set or missing"
  exit 1
fi
rtl="${RTL_DIR:-$root/rtl}"
files=("$rtl/rtc_pkg.sv" "$rtl/rtc_clock_gate.sv" "$ICG_MODEL")
warnings=()
case $test in
  tb_tile_steer) files+=("$rtl/rtc_tile_steer.sv") ;;
  tb_out_merge)
    files+=("$rtl/rtc_out_merge.sv" "$rtl/rtc_cout_fifo.sv")
    # An unconnected pin must stop the build, because -Wno-style hides it and the simulation then runs
    # with the pin undriven
    warnings=(-Wwarn-PINMISSING -Werror-PINMISSING)
    ;;
  tb_meta_merge) files+=("$rtl/rtc_meta_merge.sv") ;;
  tb_axil_regs)  files+=("$rtl/rtc_axil_regs.sv" "$rtl/rtc_counters.sv") ;;
  tb_kopje_rtc)
    slice_files=("$rtl"/rtc_sram_64x256.sv "$rtl"/rtc_sram_256x32.sv "$rtl"/rtc_ingress.sv "$rtl"/rtc_transpose.sv
                 "$rtl"/rtc_coder.sv "$rtl"/rtc_exp_coder.sv "$rtl"/rtc_mant_predictor.sv "$rtl"/rtc_pack.sv
                 "$rtl"/rtc_egress.sv "$rtl"/rtc_meta_buffer.sv "$rtl"/rtc_slice.sv
                 "$root"/tb/models/fakeram7_64x256.sv "$root"/tb/models/fakeram7_256x32.sv)
    # SLICE_MODEL lists files that stand in for the slice files of the same name
    for model in ${SLICE_MODEL:-}; do
      for i in "${!slice_files[@]}"; do
        if [ "$(basename "${slice_files[$i]}")" = "$(basename "$model")" ]; then slice_files[$i]=$model; fi
      done
    done
    files+=("$rtl"/rtc_reset_pipe.sv "$rtl"/rtc_tile_steer.sv "$rtl"/rtc_out_merge.sv "$rtl"/rtc_cout_fifo.sv
            "$rtl"/rtc_meta_merge.sv "$rtl"/rtc_axil_regs.sv "$rtl"/rtc_counters.sv "$rtl"/kopje_rtc.sv
            "${slice_files[@]}")
    ;;
  *) echo "TEST FAIL: unknown test $test"; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style "${warnings[@]}" -O1 --top-module "$test" \
  -Mdir "$out" -o sim "${files[@]}" "$root/tests/unit/top/$test.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "TEST FAIL: build"; exit 1; }
"$out/sim" "${@:3}" | tee "$out/run.log"
grep -q "^TEST PASS" "$out/run.log"
