#!/usr/bin/env bash
# Sign-off of a built level (rtc_slice or kopje_rtc, both when none is named): the sign-off command, then
# the project's own checks of that level. Every check runs even when an earlier one fails; the summary lists
# each with its verdict, and the script fails when any did. Run from the repository's root after make has
# built the level to GDS. The top's checks read the slice's sign-off run (its levels check and parasitics).
set -uo pipefail
cd "$(dirname "$0")/.."

levels=${1:-rtc_slice kopje_rtc}
out=build/checks
mkdir -p "$out"
threads=${THREADS:-4}
summary=()
failed=0

has() {
  [[ " $levels " == *" $1 "* ]]
}

check() {
  local level=$1 name=$2
  shift 2
  has "$level" || return 0
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    summary+=("pass  $name")
  else
    summary+=("FAIL  $name (see $out/$name.log)")
    failed=1
  fi
  tail -n 3 "$out/$name.log"
}

# The sign-off command, slice first: the top's levels check reads the slice's run. Both record their
# figures in runs/signoff.csv. The top runs at most eight checks at a time, because its mutant bench
# stopped building while eleven other checks ran beside it (run 17) and built alone. RELEASE=1 applies the
# release bars instead, under which an open item fails. That run compares its figures with the record, so
# it cannot write them, and it follows a recording run.
# SIGNOFF=0 leaves the command out and runs our own checks on the sign-off folders that are there.
mode=(--record)
[ "${RELEASE:-0}" = 1 ] && mode=(--release)
if [ "${SIGNOFF:-1}" = 1 ]; then
  check rtc_slice signoff_rtc_slice signoff run signoff/rtc_slice.toml "${mode[@]}" -j "$threads"
  check kopje_rtc signoff_kopje_rtc signoff run signoff/kopje_rtc.toml "${mode[@]}" -j "$(( threads < 8 ? threads : 8 ))"
else
  summary+=("skip  signoff (SIGNOFF=0)")
fi

# The slice's final layout is the one after its ECO
slice=build/rtc_slice/eco
chains=build/rtc_slice/scan_chains.txt
top=build/kopje_rtc
slice_spef=build/signoff/rtc_slice/parasitics/{corner}.spef
top_spef=build/signoff/kopje_rtc/parasitics/{corner}.spef

# Scan shift through every chain, and the four-state run after reset
check rtc_slice scan_shift_rtc_slice python3 scripts/scan_shift_sim.py --netlist $slice/6_final.v \
  --chains $chains --jobs "$threads" --out $out/scan_rtc_slice
check kopje_rtc scan_shift_kopje_rtc python3 scripts/scan_shift_sim.py --netlist $top/6_final.v \
  --chains $top/scan_chains.txt --slice-netlist $slice/6_final.v --slice-chains $chains \
  --jobs "$threads" --out $out/scan_kopje_rtc
check kopje_rtc four_state python3 scripts/four_state_sim.py --slice-netlist $slice/6_final.v --out $out/four_state

# Flat timing across the hierarchy, every mode and corner. Its six sessions run three at a time, because each
# holds about 6 GB with the eight slice extractions and gains little from more threads (on the top's clock-tree
# database a session took 6.5 minutes on three threads and 7.9 on one).
flat_jobs=$(( threads < 3 ? threads : 3 ))
check kopje_rtc flat_timing python3 scripts/flat_timing.py --top kopje_rtc \
  --netlist $top/6_final.v --netlist $slice/6_final.v --spef "$top_spef" \
  --instances u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7 \
  --block-spef "$slice_spef" --jobs "$flat_jobs" --threads "$threads" \
  --sdc func=sdc/kopje_rtc.func.sdc --sdc shift=sdc/kopje_rtc.shift.sdc --out $out/flat_timing

# Clock insertion and skew at port and crossing registers, and clock-network slew
check rtc_slice clock_skew_rtc_slice env LEVEL=rtc_slice SKEW_DB=$slice/6_final.odb SKEW_SPEF="$slice_spef" \
  SKEW_CROSSING=none SKEW_OUT=$out/skew_rtc_slice openroad -no_splash -no_init -exit scripts/clock_skew.tcl
check kopje_rtc clock_skew_kopje_rtc env LEVEL=kopje_rtc SKEW_DB=$top/6_final.odb SKEW_SPEF="$top_spef" \
  SKEW_CROSSING_LIMIT_PS=50 SKEW_OUT=$out/skew_kopje_rtc openroad -no_splash -no_init -exit scripts/clock_skew.tcl
check rtc_slice clock_slew_rtc_slice env LEVEL=rtc_slice SLEW_DB=$slice/6_final.odb SLEW_SPEF="$slice_spef" \
  SLEW_OUT=$out/slew_rtc_slice openroad -no_splash -no_init -exit scripts/clock_slew.tcl
check kopje_rtc clock_slew_kopje_rtc env LEVEL=kopje_rtc SLEW_DB=$top/6_final.odb SLEW_SPEF="$top_spef" \
  SLEW_OUT=$out/slew_kopje_rtc openroad -no_splash -no_init -exit scripts/clock_slew.tcl

# Threshold mix and utilization
check rtc_slice cell_mix_rtc_slice python3 scripts/cell_mix.py --floorplan build/rtc_slice/2_floorplan.odb \
  --final $slice/6_final.odb --out $out/cells_rtc_slice
check kopje_rtc cell_mix_kopje_rtc python3 scripts/cell_mix.py --floorplan $top/2_floorplan.odb \
  --final $top/6_final.odb --block rtc_slice=$slice/6_final.odb --target none --out $out/cells_kopje_rtc

# Flow correlation: unit R and C against the routed slice's extraction, stage margins at both levels
check rtc_slice correlate_rc python3 scripts/correlate_rc.py --level rtc_slice --build-dir $slice --threads "$threads" --out $out/rc
check rtc_slice stage_margins_rtc_slice python3 scripts/stage_margins.py --level rtc_slice --threads "$threads" \
  --out $out/margins_rtc_slice
check kopje_rtc stage_margins_kopje_rtc python3 scripts/stage_margins.py --level kopje_rtc --threads "$threads" \
  --out $out/margins_kopje_rtc

# The committed bump array is the one the top's grid gives
check kopje_rtc bump_sources sh -c "BUMP_ODB=$top/6_final.odb BUMP_TOML=$out/bumps.toml openroad -no_init -exit \
  scripts/bump_sources.tcl && diff signoff/kopje_rtc.bumps.toml $out/bumps.toml"

echo
printf '%s\n' "${summary[@]}" | tee "$out/summary_${levels// /_}.txt"
exit $failed
