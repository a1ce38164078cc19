#!/usr/bin/env bash
# Bogra-VRS block testbench runs

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

runs=(
  "+test=smoke"
  "+test=rates"
  "+test=masks"
  "+test=random +seed=1"
  "+test=contention"
  "+test=apb"
  "+test=resets"
  "+test=latency"
  "+test=workload"
  "+test=virus"
  "+test=idle"
  "+test=order"
)
period_ns=0.9434

# select runs by name
# A name that is not in the list runs as a test of its own, such as one case of +test=order. An unknown
# name then fails in the testbench instead of selecting nothing.
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    found=0
    for run in "${runs[@]}"; do
      case "$run" in "+test=$name"|"+test=$name "*) selected+=("$run"); found=1 ;; esac
    done
    [ $found -eq 1 ] || selected+=("+test=$name")
  done
  runs=("${selected[@]}")
fi

# build
rtl_dir=${BENCH_RTL:-rtl}
echo "building vrs_tb from $rtl_dir"
rtl=("$rtl_dir/vrs_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/vrs_pkg.sv" ] || rtl+=("$file")
done
if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" --top-module vrs_tb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o vrs_tb \
    tb/cell_models.sv "${rtl[@]}" model/vrs_model.sv tb/vrs_tb_pkg.sv tb/vrs_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# run
failures=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/vrs_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    printf "%-24s pass  %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf "%-24s FAIL  %6.2f s  %s\n" "$name" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error' "$log")"
    failures=$((failures + 1))
  fi
done

echo "$failures of ${#runs[@]} runs failed"
[ $failures -eq 0 ]
