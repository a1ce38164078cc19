#!/usr/bin/env bash
# IR check on planted drops and a missing file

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

[ $misses -eq 0 ]
