#!/usr/bin/env bash
# Idle run on spine faults that lose or repeat a word

set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:?usage: idle_enable_cases.sh WORK}
mkdir -p "$work"
period_ns=0.9434
misses=0

# look for the expected text in a run's failure line
expect_failure() {
  local name=$1
  local log=$2
  local expected=$3
  local failure
  failure=$(grep -m 1 "^BENCH FAIL" "$log" 2> /dev/null)
  echo "  ${failure:-no failure line}"
  if ! grep -q "^BENCH PASS" "$log" 2> /dev/null && echo "$failure" | grep -qF "$expected"; then
    echo "SEEN  $name: $expected"
  else
    echo "MISS  $name: no failure on '$expected'"
    misses=$((misses + 1))
  fi
}

# copy the RTL, apply one patch and build the bench on the copy
build_patched() {
  local name=$1
  local patch=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  if ! patch -s -p1 -d "$work/$name" < "$patch"; then
    echo "MISS  $name: $patch did not apply"
    misses=$((misses + 1))
    return 1
  fi
  echo "running +test=idle on rtl with $patch"
  BENCH_BUILD="$work/$name/bench" BENCH_RTL="$work/$name/rtl" tb/run_bench.sh idle
  return 0
}

# run the clean RTL
echo "running +test=idle on rtl"
if BENCH_BUILD="$work/clean" tb/run_bench.sh idle; then
  echo "SEEN  clean RTL: +test=idle passes"
else
  echo "MISS  clean RTL: +test=idle fails"
  misses=$((misses + 1))
fi

# hold one spine word back a cycle
echo "running +test=idle +idle_fault=late on rtl"
timeout 120 "$work/clean/obj/vrs_tb" +test=idle +idle_fault=late +period_ns=$period_ns > "$work/clean/idle_late.log" 2>&1
expect_failure "late word" "$work/clean/idle_late.log" "tile 2 alone: the word of tile 2 for fine quad 1190015 reached its bank in cycle"

# register the input buffer's gate enables
if build_patched registered tests/cases/idle_registered_enable.patch; then
  expect_failure "registered enable" "$work/registered/bench/test=idle.log" \
    "bank 6 tile 0 export 0 word lost, a word unlike every word delivered before arrived in its place"
  echo "running +test=idle +idle_part=spine on rtl with the registered enable"
  timeout 120 "$work/registered/bench/obj/vrs_tb" +test=idle +idle_part=spine +period_ns=$period_ns \
    > "$work/registered/bench/idle_spine.log" 2>&1
  expect_failure "registered enable, spine cases alone" "$work/registered/bench/idle_spine.log" \
    "bank 3 tile 0 export 0 word lost, a word unlike every word delivered before arrived in its place"
fi

# send a bank word twice
if build_patched repeated tests/cases/idle_repeated_word.patch; then
  expect_failure "repeated word" "$work/repeated/bench/test=idle.log" \
    "bank 6 got a word from tile 0 with none outstanding, a repeat of the word already delivered for fine quad 007c000"
  echo "running +test=idle +idle_part=spine on rtl with the repeated word"
  timeout 120 "$work/repeated/bench/obj/vrs_tb" +test=idle +idle_part=spine +period_ns=$period_ns \
    > "$work/repeated/bench/idle_spine.log" 2>&1
  expect_failure "repeated word, spine cases alone" "$work/repeated/bench/idle_spine.log" \
    "with none outstanding, a repeat of the word already delivered for fine quad"
fi

echo "$misses misses"
[ $misses -eq 0 ]
