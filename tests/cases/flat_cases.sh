#!/usr/bin/env bash
# Flat timing and skew checks on planted faults

set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:?usage: flat_cases.sh WORK}
mkdir -p "$work"
misses=0

# The planted names are compared without the netlist's escapes.
plain() {
  sed 's/\\//g'
}

# slow data net: setup must fail at the planted D pin
python3 tests/cases/flat_bad_spef.py slow_data "$FLAT_TILE_SPEF_SS" "$work/flat_slow_data.spef" || exit 1
FLAT_TILE_SPEF_SS="$work/flat_slow_data.spef" FLAT_MODES=func FLAT_CORNERS=SS FLAT_WORK="$work/slow_data" \
  scripts/check_flat.sh timing > "$work/slow_data.out" 2>&1
status=$?
cat "$work/slow_data.out"
flop=$(head -n 1 "$work/flat_slow_data.txt")
first=$(grep "^  setup func SS path 1:" "$work/slow_data.out" | plain)
if [ $status -ne 0 ] && grep -q "^FAIL setup func SS" "$work/slow_data.out" \
    && echo "$first" | grep -qF "/$flop/D from"; then
  echo "SEEN  slow data net: setup fails first at $flop/D"
else
  echo "MISS  slow data net: the check did not fail at $flop/D"
  misses=$((misses + 1))
fi

# late clock leaf: skew must fail with a register of that leaf latest
python3 tests/cases/flat_bad_spef.py late_clock "$FLAT_TILE_SPEF_SS" "$work/flat_late_clock.spef" || exit 1
FLAT_TILE_SPEF_SS="$work/flat_late_clock.spef" FLAT_CORNERS=SS FLAT_WORK="$work/late_clock" \
  scripts/check_flat.sh skew > "$work/late_clock.out" 2>&1
status=$?
cat "$work/late_clock.out"
latest=$(grep "^  earliest" "$work/late_clock.out" | plain | sed -E 's/.*, latest u_tile_[0-9]+\/(.*)\/CLK at .*/\1/')
if [ $status -ne 0 ] && grep -q "^FAIL skew func SS" "$work/late_clock.out" \
    && grep -qxF "$latest" "$work/flat_late_clock.txt"; then
  echo "SEEN  late clock leaf: skew fails, latest register $latest"
else
  echo "MISS  late clock leaf: the check did not fail on the planted leaf"
  misses=$((misses + 1))
fi

# dropped top net: the parasitics test must name its driver alone
python3 tests/cases/flat_bad_spef.py dropped_net "$FLAT_TOP_SPEF_SS" "$work/flat_dropped_net.spef" || exit 1
FLAT_TOP_SPEF_SS="$work/flat_dropped_net.spef" FLAT_MODES=func FLAT_CORNERS=SS FLAT_WORK="$work/dropped_net" \
  scripts/check_flat.sh timing > "$work/dropped_net.out" 2>&1
status=$?
cat "$work/dropped_net.out"
driver=$(head -n 1 "$work/flat_dropped_net.txt")
reported=$(grep "^FAIL parasitics func SS: 1 loaded drivers without parasitics, such as " "$work/dropped_net.out" \
  | plain | sed 's/.*, such as //')
if [ $status -ne 0 ] && [ "$reported" = "$driver" ]; then
  echo "SEEN  dropped top net: the parasitics test names $driver alone"
else
  echo "MISS  dropped top net: the parasitics test did not name $driver alone"
  misses=$((misses + 1))
fi

[ $misses -eq 0 ]
