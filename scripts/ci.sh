#!/usr/bin/env bash
# Continuous-integration checks

set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
tile_odb=build/vrs_tile/results/asap7/vrs_tile/base/3_place.odb
top_netlist=build/vrs_top/synth.v

# run one named check, logging its output
check() {
  local name=$1
  shift
  echo "ci: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: $name passed"
    echo pass > "$out/$name.result"
  else
    echo "ci: $name FAILED, last lines of $out/$name.log:"
    tail -20 "$out/$name.log"
    echo fail > "$out/$name.result"
  fi
}

# fail on a signoff verdict other than PASS or PARTIAL
signoff_check() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF PARTIAL\|^SIGNOFF PASS" "$log"
}

# function checks at both levels
(
  check top_function signoff_check "$out/top_function.signoff" signoff/vrs_top.toml \
    --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_top_function
  check tile_function signoff_check "$out/tile_function.signoff" signoff/vrs_tile.toml \
    --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_tile_function
) &

# tile flow through placement, floorplan checks and early sign-off
(
  check tile_flow make --no-print-directory ci-flow
  check tile_early signoff_check "$out/tile_early.signoff" signoff/vrs_tile.toml \
    --early "$tile_odb" -j 4 --out build/signoff/ci_tile_early
) &

# four-state reset check, and the same check on a lost reset
(
  check four_state scripts/check_four_state.sh
  check four_state_case tests/cases/run_four_state_case.sh
  check virus_count_cases tests/cases/virus_count_cases.sh build/virus_cases
  check idle_enable_cases tests/cases/idle_enable_cases.sh build/idle_enable_cases
  check tile_source_cases make --no-print-directory -f flow/vrs_top.mk check-top-tile-source-cases
  check eco_compare_cases make --no-print-directory -f flow/vrs_top.mk eco-top-compare-cases
  check grt_gate_cases make --no-print-directory -f flow/vrs_top.mk top-grt-gate-cases
) &

# top synthesis and early sign-off
(
  check top_synth make --no-print-directory ci-top-synth
  check top_early signoff_check "$out/top_early.signoff" signoff/vrs_top.toml \
    --early "$top_netlist" -j 4 --out build/signoff/ci_top_early
) &

wait

# summary
passed=$(grep -l pass "$out"/*.result | wc -l)
failed=$(grep -l fail "$out"/*.result | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 13 ]
