#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist

set -u

if [ $# -lt 5 ] || [ $# -gt 6 ]; then
  echo "usage: $0 LABEL WORK_DIR NETLIST TOP CHAINS [TILE_NETLIST]" >&2
  exit 2
fi
label=$1
work=$2
netlist=$3
top=$4
chain_count=$5
tile_netlist=${6:-}
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
threads=${CHECKS_SCAN_THREADS:-2}

fail() {
  echo "FAIL  shift $label: $*"
  exit 1
}

# tools and inputs
for tool in "$python" yosys verilator timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
if [ -n "$tile_netlist" ]; then
  [ -f "$tile_netlist" ] || fail "no tile netlist $tile_netlist"
fi
rm -rf "$work"
mkdir -p "$work"
echo "check_scan_shift: $label, $netlist${tile_netlist:+ with $tile_netlist}"

# trace the chains and write the testbench
"$python" "$here/check_scan_shift.py" --netlist "$netlist" --top "$top" --chains "$chain_count" \
  ${tile_netlist:+--tile-netlist "$tile_netlist"} \
  --testbench "$work/scan_shift_tb.sv" --cells "$work/cells.txt" --extra-models "$work/extra_models.sv" \
  | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
[ -f "$work/scan_shift_tb.sv" ] || fail "no testbench written (trace status $trace_status)"
chains=$(grep -c "trace chain" "$work/trace.log")
[ "$chains" -eq "$chain_count" ] || fail "$chains chains traced, $chain_count expected"

# cell models from the kit's Liberty
echo "check_scan_shift: cell models from $(wc -l < "$work/cells.txt") cell types"
{
  while read -r library; do
    echo "read_liberty -ignore_miss_func $library"
  done < "$work/cells.txt.libs"
  echo "select -none"
  while read -r cell; do
    echo "select -add $cell"
  done < "$work/cells.txt"
  echo "write_verilog -noattr -selected $work/cell_models.v"
} > "$work/cell_models.ys"
yosys -q -l "$work/cell_models.log" -s "$work/cell_models.ys" >/dev/null 2>&1 || fail "yosys stopped, see $work/cell_models.log"
while read -r cell; do
  grep -q "^module $cell(" "$work/cell_models.v" || fail "no model for $cell"
done < "$work/cells.txt"

# build
echo "check_scan_shift: building with Verilator on $threads threads"
start=$(date +%s)
timeout 3600 verilator --binary --timing -j "$threads" -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
  "$work/cell_models.v" "$work/extra_models.sv" ${tile_netlist:+"$tile_netlist"} "$netlist" "$work/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "Verilator build stopped, see $work/build.log"; }
echo "check_scan_shift: built in $(( $(date +%s) - start )) s"

# shift
start=$(date +%s)
timeout 1800 "$work/obj/scan_shift_tb" > "$work/shift.log" 2>&1 || { tail -20 "$work/shift.log"; fail "simulation stopped, see $work/shift.log"; }
echo "check_scan_shift: simulated in $(( $(date +%s) - start )) s"
grep -E "^scan_shift_tb" "$work/shift.log" | head -40
grep -E "^(PASS|FAIL)" "$work/shift.log"
grep -q "^scan_shift_tb: done" "$work/shift.log" || fail "simulation did not finish"
results=$(grep -cE "^(PASS|FAIL)  shift chain" "$work/shift.log")
[ "$results" -eq "$chains" ] || fail "$results shift results for $chains chains"

# verdict
passes=$(grep -cE "^PASS  shift chain" "$work/shift.log")
if [ "$trace_status" -ne 0 ] || [ "$passes" -ne "$chains" ]; then
  echo "FAIL  shift $label: $passes of $chains chains shift correctly, trace status $trace_status"
  exit 1
fi
echo "PASS  shift $label: all $chains chains shift correctly"
