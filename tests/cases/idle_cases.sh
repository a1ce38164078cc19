#!/usr/bin/env bash
# Idle-power check on a tile with an ungated clock branch

set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:?usage: idle_cases.sh WORK}
mkdir -p "$work"

python3 tests/cases/idle_free_clock.py "$IDLE_TILE_NETLIST" "$work/idle_free_clock.v" || exit 1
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
  exit 1
fi
