#!/usr/bin/env bash
# Tile floorplan check on bad inputs

set -uo pipefail

if [ $# -ne 4 ]; then
  echo "usage: run_tile_floorplan_cases.sh PLACED_ODB VARS_TCL LOG_DIR WORK_DIR" >&2
  exit 2
fi
placed=$1
vars=$2
logs=$3
work=$4
cases=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases/../.." && pwd)
mkdir -p "$work"
misses=0

# run one case and expect the named checks to fail
expect_failures() {
  local name=$1
  shift
  local checks=$1
  shift
  echo "case $name: expecting $checks to fail"
  env "$@" openroad -no_init -exit -threads 4 "$root/scripts/check_tile_floorplan.tcl" \
    > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "MISS  $name: the check passed"
    misses=$((misses + 1))
  fi
  for check in $checks; do
    if grep -q "^FAIL  $check " "$work/$name.log"; then
      echo "seen  $name: $(grep "^FAIL  $check " "$work/$name.log" | head -1 | cut -c1-160)"
    else
      echo "MISS  $name: $check did not fail"
      misses=$((misses + 1))
    fi
  done
}

good="CHECK_DB=$placed CHECK_SDC=$root/constraints/vrs_tile.sdc CHECK_VARS=$vars CHECK_PLAN=$root/flow/vrs_tile/plan.tcl CHECK_LOGS=$logs"

# plan faults
expect_failures wrong_edge ports $good CHECK_PLAN="$cases/tile_plan_wrong_edge.tcl"
expect_failures wrong_shape aspect $good CHECK_PLAN="$cases/tile_plan_wrong_shape.tcl"
expect_failures wrong_layers "routing_layers supply_pins" $good CHECK_PLAN="$cases/tile_plan_wrong_layers.tcl"
expect_failures barred_cells "masters" $good CHECK_PLAN="$cases/tile_plan_barred_cells.tcl"
expect_failures wrong_utilization utilization $good CHECK_UTILIZATION="20 30"

# constraint faults
expect_failures bad_sdc "sdc_matches constrained" $good CHECK_SDC="$cases/vrs_tile_bad.sdc"

# log faults
mkdir -p "$work/bad_logs"
cp "$cases/tile_flow_bad.log" "$work/bad_logs/"
expect_failures bad_logs flow_logs $good CHECK_LOGS="$work/bad_logs"

# database faults
echo "case db_faults: writing $work/faults.odb"
if ! env CHECK_FAULT_DB="$work/faults.odb" openroad -no_init -exit -threads 4 \
    -db "$placed" "$cases/tile_db_faults.tcl" > "$work/db_faults_build.log" 2>&1; then
  echo "MISS  db_faults: the faulty database could not be written"
  misses=$((misses + 1))
else
  expect_failures db_faults "placement legality masters slvt_share supply_connections grid_VDD" \
    $good CHECK_DB="$work/faults.odb"
fi

if [ $misses -ne 0 ]; then
  echo "run_tile_floorplan_cases: $misses misses"
  exit 1
fi
echo "run_tile_floorplan_cases: every check failed on its bad input"
