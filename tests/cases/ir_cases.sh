#!/usr/bin/env bash
# IR checks on planted drops, missing files and garbled inputs

set -uo pipefail
cd "$(dirname "$0")/../.."

tile_ir=${1:?usage: ir_cases.sh TILE_IR}
work=build/checks_block/cases/ir
mkdir -p "$work/tile" "$work/top" "$work/top_missing"
misses=0

# tile with 14 mV on VDD under one cell, against 5 mV at every tile from the top
header="Instance,Terminal,Layer,X location,Y location,Voltage"
grep "^Supply voltage" "$tile_ir/VDD.log" > "$work/tile/VDD.log" || { echo "ir_cases: no supply in $tile_ir/VDD.log"; exit 1; }
{
  echo "$header"
  echo "FILLER_0_0,VDD,M1,1.0000,1.0000,0.699900"
  echo "planted_deep_drop,VDD,M1,40.0000,36.0000,0.686000"
} > "$work/tile/VDD.voltage.csv"
{
  echo "$header"
  echo "FILLER_0_0,VSS,M1,1.0000,1.0000,0.000500"
} > "$work/tile/VSS.voltage.csv"
for rail in VDD VSS; do
  {
    echo "$header"
    for index in 0 1 2 3 4 5 6 7; do
      if [ $rail = VDD ]; then echo "u_tile_$index,VDD,M1,$((index * 119)).0000,37.0000,0.695000"
      else echo "u_tile_$index,VSS,M1,$((index * 119)).0000,37.0000,0.004000"; fi
    done
    if [ $rail = VDD ]; then echo "spine_cell,VDD,M1,480.0000,100.0000,0.696000"
    else echo "spine_cell,VSS,M1,480.0000,100.0000,0.004000"; fi
  } > "$work/top/$rail.voltage.csv"
done

python3 scripts/check_ir_1p25.py --tile "$work/tile" --top "$work/top" > "$work/deep_drop.out" 2>&1
status=$?
cat "$work/deep_drop.out"
failed=$(grep -c "^FAIL ir VDD u_tile_[0-7]: .* + 14.000 mV tile" "$work/deep_drop.out")
if [ $status -ne 0 ] && [ "$failed" -eq 8 ] && ! grep -q "^FAIL ir VSS" "$work/deep_drop.out"; then
  echo "SEEN  deep tile drop: VDD fails at all 8 tiles, VSS passes"
else
  echo "MISS  deep tile drop: $failed of 8 tiles failed on VDD"
  misses=$((misses + 1))
fi

# top without its VSS file
cp "$work/top/VDD.voltage.csv" "$work/top_missing/"
python3 scripts/check_ir_1p25.py --tile "$work/tile" --top "$work/top_missing" > "$work/missing.out" 2>&1
status=$?
cat "$work/missing.out"
if [ $status -ne 0 ] && grep -q "^FAIL ir_1p25: missing .*top_missing/VSS.voltage.csv" "$work/missing.out"; then
  echo "SEEN  missing VSS file of the top: the check fails"
else
  echo "MISS  missing VSS file of the top"
  misses=$((misses + 1))
fi

# clean inputs for the IR report
# Each region of the top gets one cell, and the band a second one in the
# channel between two tile columns. Each tile instance gets a feed row at
# its centre.
report=$work/report
mkdir -p "$report/tile" "$report/good"
echo "Supply voltage   : 7.00e-01 V" > "$report/tile/VDD.log"
cp "$report/tile/VDD.log" "$report/good/VDD.log"
level() {
  awk -v rail="$1" -v drop="$2" 'BEGIN { printf "%.6f", rail == "VDD" ? 0.7 - drop / 1000 : drop / 1000 }'
}
for rail in VDD VSS; do
  {
    echo "$header"
    echo "tile_cell,$rail,M1,36.0000,44.5000,$(level $rail 1.0)"
  } > "$report/tile/$rail.voltage.csv"
  {
    echo "$header"
    for index in 0 1 2 3 4 5 6 7; do
      if [ $index -lt 4 ]; then y=39.6900; else y=164.9700; fi
      x=$(awk -v column=$((index % 4)) 'BEGIN { printf "%.4f", 56.592 + column * 119.232 }')
      echo "u_tile_$index,$rail,M1,$x,$y,$(level $rail 2.0)"
    done
    echo "ring_south_cell,$rail,M1,200.0000,0.5400,$(level $rail 3.0)"
    echo "ring_north_cell,$rail,M1,200.0000,203.8500,$(level $rail 3.0)"
    echo "spine_band,$rail,M1,240.0000,99.9000,$(level $rail 5.0)"
    echo "channel_cell,$rail,M1,116.2000,40.0000,$(level $rail 4.0)"
    echo "strip_cell,$rail,M1,500.0000,100.0000,$(level $rail 4.0)"
  } > "$report/good/$rail.voltage.csv"
done

report_run() {
  local name=$1 top=$2 def=$3
  rm -f "$report/$name.rst"
  python3 scripts/ir_report.py --tile "$report/tile" --top "$top" --def "$def" \
    --lef tests/cases/ir_report_tile.lef --run "case $name" --table "$report/$name.rst" > "$report/$name.out" 2>&1
  status=$?
  cat "$report/$name.out"
}

# clean inputs pass
report_run good "$report/good" tests/cases/ir_report_top.def
passed=$(grep -c "^PASS ir_report " "$report/good.out")
if [ $status -eq 0 ] && [ "$passed" -eq 48 ] && ! grep -q "^FAIL" "$report/good.out" && [ -f "$report/good.rst" ]; then
  echo "SEEN  clean report inputs: 48 figures pass"
else
  echo "MISS  clean report inputs: $passed of 48 figures pass, status $status"
  misses=$((misses + 1))
fi

# 14 mV on VDD at one cell of the north ring, over the top's share at virus
# power (2.00% against 1.9%) but within 3% at 1.25 times (2.50%)
mkdir -p "$report/ring"
cp "$report/good/VDD.log" "$report/good/VSS.voltage.csv" "$report/ring/"
sed 's/^ring_north_cell,VDD,M1,200.0000,203.8500,.*/ring_north_cell,VDD,M1,200.0000,203.8500,0.686000/' \
  "$report/good/VDD.voltage.csv" > "$report/ring/VDD.voltage.csv"
report_run ring "$report/ring" tests/cases/ir_report_top.def
failed=$(grep -c "^FAIL" "$report/ring.out")
if [ $status -ne 0 ] && [ "$failed" -eq 1 ] \
  && grep -q "^FAIL ir_report VDD north_ring at 1x: 2.000% (14.000 mV, at ring_north_cell" "$report/ring.out" \
  && grep -q "^PASS ir_report VDD north_ring at 1.25x: 2.500%" "$report/ring.out"; then
  echo "SEEN  north ring drop: VDD north_ring fails at virus power, nothing else fails"
else
  echo "MISS  north ring drop: $failed FAIL lines, status $status"
  misses=$((misses + 1))
fi

# 16 mV on VSS at the feed of u_tile_3, with the tile's own 1 mV over the
# tile total at virus power (2.43% against 2.4%) and at 1.25 times (3.04%)
mkdir -p "$report/feed"
cp "$report/good/VDD.log" "$report/good/VDD.voltage.csv" "$report/feed/"
sed 's/^u_tile_3,VSS,\(.*\),0.002000$/u_tile_3,VSS,\1,0.016000/' \
  "$report/good/VSS.voltage.csv" > "$report/feed/VSS.voltage.csv"
report_run feed "$report/feed" tests/cases/ir_report_top.def
failed=$(grep -c "^FAIL" "$report/feed.out")
if [ $status -ne 0 ] && [ "$failed" -eq 2 ] \
  && grep -q "^FAIL ir_report VSS u_tile_3 at 1x: 2.429% (17.000 mV, 16.000 mV top" "$report/feed.out" \
  && grep -q "^FAIL ir_report VSS u_tile_3 at 1.25x: 3.036%" "$report/feed.out"; then
  echo "SEEN  deep feed drop: VSS u_tile_3 fails at virus power and at 1.25 times, nothing else fails"
else
  echo "MISS  deep feed drop: $failed FAIL lines, status $status"
  misses=$((misses + 1))
fi

# garbled voltage in the top's VSS file
mkdir -p "$report/garbled"
cp "$report/good/VDD.log" "$report/good/VDD.voltage.csv" "$report/garbled/"
sed 's/^spine_band,VSS,M1,240.0000,99.9000,0\.00/spine_band,VSS,M1,240.0000,99.9000,0.0O/' \
  "$report/good/VSS.voltage.csv" > "$report/garbled/VSS.voltage.csv"
report_run garbled "$report/garbled" tests/cases/ir_report_top.def
garbled="^FAIL ir_report: .*garbled/VSS.voltage.csv line 12: unparsed number '0.0O5000'"
if [ $status -ne 0 ] && grep -q "$garbled" "$report/garbled.out" \
  && ! grep -q "^PASS" "$report/garbled.out" && [ ! -f "$report/garbled.rst" ]; then
  echo "SEEN  garbled voltage: unparsed number on line 12, no figure and no table"
else
  echo "MISS  garbled voltage: status $status"
  misses=$((misses + 1))
fi

# top without any cell in the strip on VDD
mkdir -p "$report/no_strip"
cp "$report/good/VDD.log" "$report/good/VSS.voltage.csv" "$report/no_strip/"
grep -v "^strip_cell," "$report/good/VDD.voltage.csv" > "$report/no_strip/VDD.voltage.csv"
report_run no_strip "$report/no_strip" tests/cases/ir_report_top.def
if [ $status -ne 0 ] && grep -q "^FAIL ir_report: VDD: no top cell in the region strip" "$report/no_strip.out"; then
  echo "SEEN  empty strip: the report fails on the region without rows"
else
  echo "MISS  empty strip: status $status"
  misses=$((misses + 1))
fi

# layout without u_tile_5
grep -v "^ *- u_tile_5 " tests/cases/ir_report_top.def > "$report/no_tile_5.def"
report_run no_tile_5 "$report/good" "$report/no_tile_5.def"
if [ $status -ne 0 ] \
  && grep -q "^FAIL ir_report: tile instances in .*: missing \['u_tile_5'\], unexpected \[\]" "$report/no_tile_5.out"; then
  echo "SEEN  missing tile instance: the report fails on u_tile_5"
else
  echo "MISS  missing tile instance: status $status"
  misses=$((misses + 1))
fi

[ $misses -eq 0 ]
