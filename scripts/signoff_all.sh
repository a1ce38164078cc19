#!/usr/bin/env bash
# Whole sign-off of the block

set -u
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
times=$out/times.txt
results=$out/results.txt
: > "$times"
: > "$results"

# run one step, timing it
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "signoff_all: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name pass" >> "$results"
    echo "signoff_all: $name passed"
  else
    echo "$name FAIL" >> "$results"
    echo "signoff_all: $name FAILED, last lines of $out/$name.log:"
    tail -15 "$out/$name.log"
  fi
  local seconds=$(( $(date +%s) - start ))
  printf "%-22s %6d s\n" "$name" "$seconds" >> "$times"
}

# sign-off run of one level with the release bars (the whole run, and
# nothing may be open) on JOBS jobs, passing only on SIGNOFF PASS
signoff_level() {
  local name=$1
  local jobs=$2
  local verdict=$out/${name#vrs_}_verdict.txt
  signoff run "signoff/$name.toml" --release --out "$out/${name#vrs_}_full" -j "$jobs" | tee "$verdict"
  grep -q "^SIGNOFF PASS" "$verdict"
}

# tile from synthesis to GDS
step tile_build make --no-print-directory tile-signoff-inputs

# The tile's supply sources come from the block grid and are committed, so
# a grid that moves them fails here. They and the tile's sign-off run
# beside the block's build on four jobs, since the build holds eight to
# twelve threads.
(
  step tile_sources sh -c "make --no-print-directory feed-tile && git diff --exit-code signoff/vrs_tile.sources.toml"
  step tile_signoff signoff_level vrs_tile 4
) &
tile_side=$!

# top from synthesis to GDS
step top_build make --no-print-directory top-signoff-inputs
step top_sources sh -c "make --no-print-directory feed-top && git diff --exit-code signoff/vrs_top.sources.toml"

# Wait for the tile's whole run, which the top's levels check reads.
wait "$tile_side"

# The top's sign-off runs beside the own checks that read only the flow's
# databases and netlists. The checks that read its netlist, parasitics and
# IR follow it.
step top_signoff signoff_level vrs_top 8 &
top_side=$!
for check in four-state check-tile check-top-floorplan check-scan-top check-scan-shift check-slvt \
  check-gated top-region-use; do
  step "$check" make --no-print-directory "$check"
done
wait "$top_side"
for check in check-flat-timing check-flat-skew check-idle-power check-ir-1p25; do
  step "$check" make --no-print-directory "$check"
done

# hand-off views
step views make --no-print-directory views

# summary
echo "signoff_all: run times"
cat "$times"
failed=$(grep -c FAIL "$results")
passed=$(grep -c pass "$results")
echo "signoff_all: $passed passed, $failed failed"
grep -h "^SIGNOFF" "$out"/tile_signoff.log "$out"/top_signoff.log
[ "$failed" -eq 0 ]
