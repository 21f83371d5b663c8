#!/usr/bin/env bash
# Runs every unit test of the RTL and ends with a count of passed and failed tests.
cd "$(dirname "$0")/../.."
logs=build/unit/logs
mkdir -p "$logs"
passed=0
failed=0

run() {
  local name=$1
  shift
  if timeout 1200 "$@" > "$logs/$name.log" 2>&1; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $logs/$name.log)"
    failed=$((failed + 1))
  fi
}

run coder bash tests/unit/coder/run.sh
run ingress bash tests/unit/ingress/run.sh
run egress bash tests/unit/egress/run.sh
run slice bash tests/unit/slice/run.sh
for test in tb_tile_steer tb_out_merge tb_meta_merge tb_axil_regs tb_kopje_rtc; do
  run "top_$test" bash tests/unit/top/run.sh "$test"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
