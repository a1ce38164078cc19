#!/usr/bin/env bash
# Idle-power check on planted faults

set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:?usage: idle_cases.sh WORK}
mkdir -p "$work"
misses=0

# ungated clock branch
python3 tests/cases/idle_free_clock.py "$IDLE_TILE_NETLIST" "$work/idle_free_clock.v" || exit 1
echo "idle_cases: running the check on a tile with an ungated clock branch"
IDLE_WORK="$work/free_clock" IDLE_TILE_NETLIST="$work/idle_free_clock.v" IDLE_TOP_NETLIST= \
  scripts/check_idle_power.sh > "$work/free_clock.out" 2>&1
status=$?
cat "$work/free_clock.out"

# Every tile must fail on its own ratio, not only the block's missing line.
failed=$(grep -cE "^FAIL idle power u_tile_[0-7]: .* full load, [0-9.]+% \(limit" "$work/free_clock.out")
if [ $status -ne 0 ] && [ "$failed" -eq 8 ]; then
  echo "SEEN  ungated clock branch: all 8 tiles over the idle limit"
else
  echo "MISS  ungated clock branch: $failed of 8 tiles failed on their ratio"
  misses=$((misses + 1))
fi

# clock network traced from a clock that the tile does not have
# The tile has no pclk, so the trace finds no network in any tile instance,
# while the tiles' ratios still pass.
echo "idle_cases: running the check with the clock network traced from pclk alone"
IDLE_WORK="$work/no_network" IDLE_CLOCK_PORTS=pclk IDLE_TOP_NETLIST= \
  scripts/check_idle_power.sh > "$work/no_network.out" 2>&1
status=$?
cat "$work/no_network.out"

failed=$(grep -cE "^FAIL clock network u_tile_[0-7]: no cells traced from ports none$" "$work/no_network.out")
passed=$(grep -cE "^PASS idle power u_tile_[0-7]: " "$work/no_network.out")
if [ $status -ne 0 ] && [ "$failed" -eq 8 ] && [ "$passed" -eq 8 ]; then
  echo "SEEN  no clock network: all 8 tiles failed on their empty network"
else
  echo "MISS  no clock network: $failed of 8 tiles failed on an empty network ($passed ratios passed)"
  misses=$((misses + 1))
fi

[ $misses -eq 0 ] || exit 1
