#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci_checks.sh
# Checks run on every landing
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# a signoff run counts here only when its verdict is PASS, OPEN or PARTIAL
signoff_ok() {
  local log=$1
  shift
  "$@" >"$log" 2>&1
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# ------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants of both levels, in the
# background beside the flow
# ------------------------------------------------------------------
signoff_ok "$out/top_function.log" \
  signoff run signoff/deint_top.toml --only lock,design,bench,coverage,mutants -j 5 --out "$out/signoff_top" &
top_function=$!
signoff_ok "$out/lane_function.log" \
  signoff run signoff/deint_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff_lane" &
lane_function=$!

# ------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------
make model-test >"$out/model_test.log" 2>&1
model_test=$?

# ------------------------------------------------------------------
# Flow: lane through global placement and its floorplan check, top
# synthesis, early checks of both levels
# ------------------------------------------------------------------
make lane-check NUM_CORES=4 >"$out/lane_place.log" 2>&1
lane_place=$?

lane_early=1
top_synth=1
top_early=1
if [ "$lane_place" -eq 0 ]; then
  signoff_ok "$out/lane_early.log" \
    signoff run signoff/deint_lane.toml --early build/flow/deint_lane/results/3_place.odb --out "$out/early_lane"
  lane_early=$?
  make lane-abstract top-synth NUM_CORES=4 >"$out/top_synth.log" 2>&1
  top_synth=$?
fi
if [ "$top_synth" -eq 0 ]; then
  signoff_ok "$out/top_early.log" \
    signoff run signoff/deint_top.toml --early build/flow/deint_top/results/1_synth.v --out "$out/early_top"
  top_early=$?
fi

wait "$top_function"
top_function=$?
wait "$lane_function"
lane_function=$?

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
passed=0
failed=0
for check in model_test top_function lane_function lane_place lane_early top_synth top_early; do
  result=${!check}
  log=$out/$check.log
  echo "=== $check"
  if [ -f "$log" ]; then
    grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^ +(fail|error)|^SIGNOFF|^figures|Ran [0-9]+ tests|^OK|^FAILED|FLW-|Error' "$log" | cut -c1-300 | tail -n 25
  fi
  if [ "$result" -eq 0 ]; then
    passed=$((passed + 1))
    echo "$check: passed"
  else
    failed=$((failed + 1))
    echo "$check: failed"
    [ -f "$log" ] && tail -n 20 "$log" | cut -c1-300
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
