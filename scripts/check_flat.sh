#!/usr/bin/env bash
# Flat timing and clock skew of the block in OpenSTA

set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

what=${1:-}
case "$what" in
  timing|skew) ;;
  *) echo "usage: check_flat.sh timing|skew" >&2; exit 2 ;;
esac

skew_limit_ps=${FLAT_SKEW_LIMIT_PS:-100}
work=${FLAT_WORK:-build/checks_block/flat}
jobs=${FLAT_JOBS:-2}
tiles=8
if [ "$what" = skew ]; then
  modes=${FLAT_SKEW_MODES:-func}
else
  modes=${FLAT_MODES:-func shift}
fi
corners=${FLAT_CORNERS:-SS FF}

stop() {
  echo "FAIL $*"
  exit 1
}

# inputs
[ -n "${FLOW_HOME:-}" ] || stop "flat: FLOW_HOME is not set"
command -v sta > /dev/null || stop "flat: sta is not on the path"
command -v signoff > /dev/null || stop "flat: the SDC's helpers are found beside signoff, which is not on the path"
tile_netlist=${FLAT_TILE_NETLIST:-}
top_netlist=${FLAT_TOP_NETLIST:-}
[ -f "$tile_netlist" ] || stop "flat: no tile netlist '$tile_netlist'"
[ -f "$top_netlist" ] || stop "flat: no top netlist '$top_netlist'"
for corner in $corners; do
  for level in TILE TOP; do
    variable=FLAT_${level}_SPEF_$corner
    [ -f "${!variable:-}" ] || stop "flat: no parasitics $variable='${!variable:-}'"
  done
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "flat: tile netlist $tile_netlist"
echo "flat: top netlist $top_netlist"

# libraries of a corner
# The ICG cells' clock arcs lose their 'when' condition, because OpenSTA
# passes no rising edge through a gate whose SE is held at 1 (shift mode).
libraries() {
  local corner=$1
  local folder="$work/liberty/$corner"
  mkdir -p "$folder"
  local list=()
  for vt in RVT LVT SLVT; do
    for kind in AO INVBUF OA SEQ SIMPLE; do
      local lib
      lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_2*.lib* 2> /dev/null | head -n 1)
      [ -n "$lib" ] || return 1
      if [ $kind = SEQ ]; then
        local patched="$folder/$(basename "$lib")"
        sed '/when : "(ENA) + (!ENA \* SE)";/d' "$lib" > "$patched"
        [ "$(grep -c 'when : "(ENA) + (!ENA \* SE)";' "$lib")" -gt 0 ] || return 1
        lib=$patched
      fi
      list+=("$lib")
    done
  done
  echo "${list[*]}"
}

# one session a mode and corner, kept while its inputs are unchanged
session() {
  local mode=$1 corner=$2
  local tile_spef_variable=FLAT_TILE_SPEF_$corner top_spef_variable=FLAT_TOP_SPEF_$corner
  local tile_spef=${!tile_spef_variable} top_spef=${!top_spef_variable}
  local folder="$work/${mode}_$corner"
  mkdir -p "$folder"
  local libs
  libs=$(libraries "$corner") || { echo "flat: no libraries for $corner" > "$folder/session.log"; return 1; }
  local key
  key=$( (echo "$mode $corner $libs"; sha256sum scripts/check_flat.tcl constraints/vrs_top.sdc "$tile_netlist" \
    "$top_netlist" "$tile_spef" "$top_spef" | cut -d' ' -f1) | sha256sum | cut -d' ' -f1)
  if [ -f "$folder/result.txt" ] && [ "$(cat "$folder/key" 2> /dev/null)" = "$key" ] \
      && [ "$(tail -n 1 "$folder/result.txt")" = end ]; then
    echo "flat: $mode $corner unchanged since the last session"
    return 0
  fi
  rm -f "$folder/result.txt" "$folder/key"
  echo "flat: $mode $corner session started"
  local start=$SECONDS
  (cd "$folder" && env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_ROOT="$root" FLAT_TILES=$tiles \
    FLAT_TILE_NETLIST="$(realpath "$root/$tile_netlist" 2> /dev/null || realpath "$tile_netlist")" \
    FLAT_TOP_NETLIST="$(realpath "$root/$top_netlist" 2> /dev/null || realpath "$top_netlist")" \
    FLAT_TILE_SPEF="$(realpath "$root/$tile_spef" 2> /dev/null || realpath "$tile_spef")" \
    FLAT_TOP_SPEF="$(realpath "$root/$top_spef" 2> /dev/null || realpath "$top_spef")" \
    FLAT_SDC="$root/constraints/vrs_top.sdc" FLAT_LIBS="$libs" FLAT_RESULT=result.txt \
    sta -no_splash -exit "$root/scripts/check_flat.tcl" > session.log 2>&1)
  local status=$?
  if [ $status -ne 0 ] || [ "$(tail -n 1 "$folder/result.txt" 2> /dev/null)" != end ]; then
    grep -v "STA-1212" "$folder/session.log" | tail -n 5
    echo "flat: $mode $corner session failed after $((SECONDS - start)) s"
    return 1
  fi
  echo "$key" > "$folder/key"
  echo "flat: $mode $corner session done in $((SECONDS - start)) s"
}

# sessions, at most $jobs at once
pids=()
names=()
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 5; done
    session "$mode" "$corner" &
    pids+=($!)
    names+=("$mode $corner")
  done
done
broken=0
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || { echo "FAIL flat: session ${names[$index]} did not finish"; broken=1; }
done
[ $broken -eq 0 ] || exit 1

# results
python3 - "$what" "$work" "$skew_limit_ps" "$modes" "$corners" << 'EOF'
import sys

what, work, limit, modes, corners = sys.argv[1:]
limit = float(limit)
failures = 0


def read(mode, corner):
    found = {"path": []}
    with open(f"{work}/{mode}_{corner}/result.txt") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "path":
                found["path"].append(words[1:])
            elif words[0] in ("reference", "internal"):
                found.setdefault(words[0], []).append(words[1:])
            elif words[0] == "slack":
                found[("slack", words[1])] = [float(value) for value in words[2:5]]
            else:
                found[words[0]] = words[1:]
    return found


def need(found, key, mode, corner):
    if key not in found:
        print(f"FAIL flat {mode} {corner}: no '{key}' line in the session's result")
        sys.exit(1)
    return found[key]


for mode in modes.split():
    for corner in corners.split():
        found = read(mode, corner)
        unannotated = int(need(found, "unannotated", mode, corner)[0])
        if unannotated:
            print(f"FAIL parasitics {mode} {corner}: {unannotated} loaded drivers without parasitics, "
                  f"such as {' '.join(found.get('unannotated_net', ['?']))}")
            failures += 1
        if what == "timing":
            for check in ("setup", "hold"):
                worst, negative, failing = need(found, ("slack", check), mode, corner)
                paths = [path for path in found["path"] if path[0] == check]
                if not paths:
                    print(f"FAIL {check} {mode} {corner}: no paths reported")
                    failures += 1
                    continue
                verdict = "PASS" if worst >= 0 else "FAIL"
                failures += verdict == "FAIL"
                print(f"{verdict} {check} {mode} {corner}: worst slack {worst:.1f} ps, TNS {negative:.1f} ps, "
                      f"{int(failing)} failing endpoints")
                for path in paths[:5]:
                    rank, slack, endpoint, startpoint = path[1], float(path[2]), path[3], path[4]
                    print(f"  {check} {mode} {corner} path {rank}: {slack:.1f} ps at {endpoint} from {startpoint}")
                for item in found.get("internal", []):
                    if item[0] == check:
                        print(f"  {check} {mode} {corner} between registers: {float(item[1]):.1f} ps at {item[2]} "
                              f"from {item[3]}")
            for item in found.get("reference", []):
                print(f"  ports of {item[0]} {mode} {corner} referenced to {item[2]} at {float(item[1]):.1f} ps")
        else:
            count, tile_count = (int(value) for value in need(found, "registers", mode, corner))
            early_time, early_name = need(found, "earliest", mode, corner)
            late_time, late_name = need(found, "latest", mode, corner)
            spread = float(late_time) - float(early_time)
            verdict = "PASS" if spread <= limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} skew {mode} {corner}: {spread:.1f} ps over {count} registers on clk "
                  f"({tile_count} in tiles, {count - tile_count} in the spine), limit {limit:g} ps")
            print(f"  earliest {early_name} at {float(early_time):.1f} ps, latest {late_name} at {float(late_time):.1f} ps")
sys.exit(1 if failures else 0)
EOF
