#!/usr/bin/env bash
# Idle against full-load power on the final netlists

set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

limit_pct=${IDLE_LIMIT_PCT:-15}
tiles=8
work=${IDLE_WORK:-build/checks_block/idle}
tile_netlist=${IDLE_TILE_NETLIST:-}
tile_spef=${IDLE_TILE_SPEF:-}
top_netlist=${IDLE_TOP_NETLIST:-}
top_spef=${IDLE_TOP_SPEF:-}
failures=0

stop() {
  echo "FAIL $*"
  exit 1
}

# inputs
[ -n "${FLOW_HOME:-}" ] || stop "idle_power: FLOW_HOME is not set"
for tool in verilator yosys sta python3; do
  command -v "$tool" > /dev/null || stop "idle_power: $tool is not on the path"
done
[ -f "$tile_netlist" ] || stop "idle_power: no tile netlist '$tile_netlist'"
[ -f "$tile_spef" ] || stop "idle_power: no tile parasitics '$tile_spef'"
if [ -n "$top_netlist" ]; then
  [ -f "$top_netlist" ] || stop "idle_power: no top netlist '$top_netlist'"
  [ -f "$top_spef" ] || stop "idle_power: no top parasitics '$top_spef'"
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "idle_power: tile netlist $tile_netlist, parasitics $tile_spef"
echo "idle_power: top netlist ${top_netlist:-none, the spine runs as RTL}"

# typical libraries
libs=()
for vt in RVT LVT SLVT; do
  for kind in AO INVBUF OA SEQ SIMPLE; do
    lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${kind}_${vt}_TT_nldm_2*.lib* 2> /dev/null | head -n 1)
    [ -n "$lib" ] || stop "idle_power: no TT library for $kind $vt"
    libs+=("$lib")
  done
done

# cell models
netlists=(--netlist "$tile_netlist")
[ -n "$top_netlist" ] && netlists+=(--netlist "$top_netlist")
python3 scripts/check_idle_models.py --out "$work/cells.sv" --work "$work/liberty" "${netlists[@]}" "${libs[@]}" \
  || stop "idle_power: no cell models"

# design files
# The tile netlist replaces every tile's RTL. With the top's netlist the
# spine is simulated from gates too, else from its RTL.
design=(rtl/vrs_pkg.sv "$work/cells.sv" "$tile_netlist")
if [ -n "$top_netlist" ]; then
  design+=("$top_netlist")
else
  for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/vrs_top.json'))['files']))"); do
    case "$file" in rtl/vrs_pkg.sv|rtl/vrs_tile*.sv) ;; *) design+=("$file") ;; esac
  done
fi
bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/vrs_top.json'))['bench']['files']))")
period_ns=$(python3 -c "import json; print(json.load(open('designs/vrs_top.json'))['clocks'][0]['period_ns'])")

# build
echo "idle_power: building the gate-level bench in $work/obj"
# The model is compiled without optimization, since its C++ is large and each
# run lasts only seconds.
if ! verilator --binary --timing --trace-saif --trace-underscore -j 2 --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style --top-module vrs_tb --Mdir "$work/obj" -o vrs_tb \
    "${design[@]}" $bench scripts/check_idle_window.sv > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  stop "idle_power: the gate-level bench did not build (see $work/build.log)"
fi

# runs and windows
run_bench() {
  local name=$1
  shift
  timeout 1200 "$work/obj/vrs_tb" +verilator+seed+1 +test=$name +period_ns=$period_ns "$@"
}

declare -A window_start window_end window_ns
for name in idle workload; do
  log="$work/$name.log"
  echo "idle_power: running +test=$name on the netlists"
  run_bench $name > "$log" 2>&1
  status=$?
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$log"; then
    stop "idle_power: +test=$name did not pass on the netlists (see $log)"
  fi
  if [ $name = idle ]; then
    line=$(grep -E "^\[[0-9]+\] idle: no traffic for [0-9]+ cycles$" "$log")
    [ -n "$line" ] || stop "idle_power: no quiet stretch in $log"
    first=$(echo "$line" | sed -E 's/^\[([0-9]+)\].*/\1/')
    length=$(echo "$line" | sed -E 's/.* for ([0-9]+) cycles/\1/')
    grep -qE "^\[$((first + length))\] idle: transfers swept" "$log" \
      || stop "idle_power: the quiet stretch in $log does not last $length cycles"
  else
    line=$(grep -E "^\[[0-9]+\] workload: [0-9]+ quads a tile, window of [0-9]+ cycles from cycle [0-9]+$" "$log")
    [ -n "$line" ] || stop "idle_power: no load window in $log"
    length=$(echo "$line" | sed -E 's/.*window of ([0-9]+) cycles.*/\1/')
    first=$(echo "$line" | sed -E 's/.*from cycle ([0-9]+)$/\1/')
  fi
  window_start[$name]=$first
  window_end[$name]=$((first + length))

  # two dumps, stopped at the window's ends
  for edge in start end; do
    if [ $edge = start ]; then cycle=$first; else cycle=$((first + length)); fi
    run_bench $name +power_stop_cycle=$cycle +power_file="$work/${name}_$edge.saif" > "$work/${name}_$edge.log" 2>&1
    grep -q "^POWER stop cycle $cycle " "$work/${name}_$edge.log" \
      || stop "idle_power: the $name run did not stop at cycle $cycle (see $work/${name}_$edge.log)"
  done
  start_ns=$(grep "^POWER stop" "$work/${name}_start.log" | sed -E 's/.*time_ns //')
  end_ns=$(grep "^POWER stop" "$work/${name}_end.log" | sed -E 's/.*time_ns //')
  window_ns[$name]="$start_ns to $end_ns ns"
  top_option=()
  [ -n "$top_netlist" ] && top_option=(--top-netlist "$top_netlist")
  python3 scripts/check_idle_saif.py --start "$work/${name}_start.saif" --end "$work/${name}_end.saif" \
    --out "$work/$name.activity" --tile-netlist "$tile_netlist" "${top_option[@]}" --tiles $tiles \
    || stop "idle_power: no window activity for $name"
  echo "idle_power: $name window cycles ${window_start[$name]} to ${window_end[$name]} (${window_ns[$name]})"
done

# power at the typical corner
clock_ports=${IDLE_CLOCK_PORTS:-clk pclk}
echo "idle_power: power of both windows in sta, clock network traced from ports $clock_ports"
env IDLE_ROOT="$root" IDLE_LIBS="${libs[*]}" IDLE_TILES=$tiles IDLE_CLOCK_PORTS="$clock_ports" \
  IDLE_TILE_NETLIST="$tile_netlist" IDLE_TILE_SPEF="$tile_spef" IDLE_TILE_SDC=constraints/vrs_tile.sdc \
  IDLE_TOP_NETLIST="$top_netlist" IDLE_TOP_SPEF="$top_spef" IDLE_TOP_SDC=constraints/vrs_top.sdc \
  IDLE_RUNS="idle workload" IDLE_ACTIVITY_IDLE="$work/idle.activity" IDLE_ACTIVITY_WORKLOAD="$work/workload.activity" \
  IDLE_RESULT="$work/power.txt" \
  sta -no_splash -exit scripts/check_idle_power.tcl > "$work/power.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/power.txt" 2> /dev/null)" != end ]; then
  grep -v "STA-1212" "$work/power.log" | tail -n 10
  stop "idle_power: the power session did not finish (see $work/power.log)"
fi

# results
python3 - "$work/power.txt" "$limit_pct" "$tiles" "${top_netlist:+block}" \
  "${window_start[idle]} to ${window_end[idle]} (${window_ns[idle]})" \
  "${window_start[workload]} to ${window_end[workload]} (${window_ns[workload]})" << 'EOF'
import sys

path, limit, tiles, block, idle_window, load_window = sys.argv[1:]
limit = float(limit)
power = {}
network = {}
ports = None
failures = 0
with open(path) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "annotated":
            run, scope, count, total = words[1], words[2], int(words[3]), int(words[4])
            share = 100.0 * count / total if total else 0.0
            verdict = "PASS" if share >= 95.0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} activity {run} {scope}: {count} of {total} cell pins from the simulation ({share:.1f}%, at least 95%)")
        elif words[0] == "power":
            power[(words[1], words[2])] = float(words[3])
        elif words[0] == "clock":
            network[(words[1], words[2])] = (float(words[3]), int(words[4]))
        elif words[0] == "clock_ports":
            ports = words[1:]
        elif words[0] != "end":
            print(f"FAIL idle power: unreadable line in {path}: {line.strip()}")
            failures += 1
print(f"idle_power: idle window cycles {idle_window}; full-load window cycles {load_window}")
names = [f"u_tile_{index}" for index in range(int(tiles))]
if block:
    names.append("block")
for name in names:
    if ("idle", name) not in power or ("workload", name) not in power:
        print(f"FAIL idle power {name}: no result")
        failures += 1
        continue
    idle, load = power[("idle", name)], power[("workload", name)]
    if load <= 0:
        print(f"FAIL idle power {name}: no full-load power")
        failures += 1
        continue
    ratio = 100.0 * idle / load
    verdict = "PASS" if ratio <= limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} idle power {name}: {idle * 1e3:.3f} mW idle, {load * 1e3:.3f} mW full load, {ratio:.1f}% (limit {limit:g}%)")
if block and ("idle", "spine") in power and power[("workload", "spine")] > 0:
    idle, load = power[("idle", "spine")], power[("workload", "spine")]
    print(f"  spine alone: {idle * 1e3:.3f} mW idle, {load * 1e3:.3f} mW full load, {100.0 * idle / load:.1f}%")
if not block:
    print("FAIL idle power block: no netlist of the top, so the spine's share is not measured")
    failures += 1

# clock network share per part
if ports is None:
    print("FAIL clock network: the power session named no clock ports")
    failures += 1
    ports = []
print(f"idle_power: clock network traced from ports {', '.join(ports) or 'none'}")
rows = []
for name in names[:int(tiles)] + (["spine"] if block else []):
    keys = [(run, name) for run in ("idle", "workload")]
    if any(key not in network or key not in power for key in keys):
        print(f"FAIL clock network {name}: no result")
        failures += 1
        continue
    (idle_clock, cells), (load_clock, _) = network[keys[0]], network[keys[1]]
    if cells == 0:
        print(f"FAIL clock network {name}: no cells traced from ports {', '.join(ports) or 'none'}")
        failures += 1
        continue
    if idle_clock <= 0 or load_clock <= 0:
        print(f"FAIL clock network {name}: zero power on {cells} cells ({idle_clock:.3e} W idle, {load_clock:.3e} W full load)")
        failures += 1
        continue
    rows.append((name, cells, power[keys[0]], idle_clock, power[keys[1]], load_clock))
if block and len(rows) == int(tiles) + 1:
    rows.append(("block", sum(row[1] for row in rows), power[("idle", "block")], sum(row[3] for row in rows),
                 power[("workload", "block")], sum(row[5] for row in rows)))
if rows:
    print("idle_power: clock network power per part in mW, its share of each run and the idle-to-full ratio")
    print(f"{'part':<10} {'cells':>6} {'idle':>9} {'clock':>9} {'share':>6} {'full':>9} {'clock':>9} {'share':>6} {'ratio':>6}")
for name, cells, idle, idle_clock, load, load_clock in rows:
    print(f"{name:<10} {cells:>6} {idle * 1e3:>9.3f} {idle_clock * 1e3:>9.3f} {100 * idle_clock / idle:>5.1f}% "
          f"{load * 1e3:>9.3f} {load_clock * 1e3:>9.3f} {100 * load_clock / load:>5.1f}% {100 * idle / load:>5.1f}%")
sys.exit(1 if failures else 0)
EOF
[ $? -eq 0 ] || failures=$((failures + 1))

[ $failures -eq 0 ] || exit 1
