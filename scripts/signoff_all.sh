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
# nothing may be open), passing only on SIGNOFF PASS
signoff_level() {
  local name=$1
  local verdict=$out/${name#vrs_}_verdict.txt
  signoff run "signoff/$name.toml" --release --out "$out/${name#vrs_}_full" -j 8 | tee "$verdict"
  grep -q "^SIGNOFF PASS" "$verdict"
}

# tile, then top, from synthesis to GDS
step tile_build make --no-print-directory tile-signoff-inputs
step top_build make --no-print-directory top-signoff-inputs

# The tile's supply sources come from the block grid and are committed, so
# a grid that moves them fails here.
step tile_sources sh -c "make --no-print-directory feed-tile && git diff --exit-code signoff/vrs_tile.sources.toml"
step top_sources sh -c "make --no-print-directory feed-top && git diff --exit-code signoff/vrs_top.sources.toml"

# sign-off of each level, the tile first for the top's levels check
step tile_signoff signoff_level vrs_tile
step top_signoff signoff_level vrs_top

# the project's own checks
for check in four-state check-tile check-top-floorplan check-scan-top check-scan-shift check-slvt \
  check-gated check-flat-timing check-flat-skew check-idle-power check-ir-1p25 top-region-use; do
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
