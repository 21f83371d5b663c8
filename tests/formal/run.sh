#!/bin/sh
# Runs the equivalence proofs of surviving mutants with SymbiYosys and ends with a count of passed and failed proofs.
# Usage, from the repository root: tests/formal/run.sh [output folder]   (default build/formal)
out=$(realpath -m "${1:-build/formal}")
mkdir -p "$out"
cd "$(dirname "$0")"
passed=0
failed=0
for proof in transpose_read_issue steer_column_load ingress_idle_fields; do
  if timeout 3600 sby -f -d "$out/$proof" $proof.sby > "$out/$proof.log" 2>&1 && grep -q 'DONE (PASS' "$out/$proof.log"; then
    echo "pass  $proof"
    passed=$((passed + 1))
  else
    echo "FAIL  $proof (see $out/$proof.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
