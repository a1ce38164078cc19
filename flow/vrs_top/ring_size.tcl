# Port ring buffer sizes against the tile's budget

# Every edge port's ring buffer starts as a BUFx2. Each port takes the
# weakest cell on the ladder whose ring delay lies inside the tile's budget
# with the routing margins, the longest at SS under it and the shortest at
# FF over it. A port that no cell fits takes the cell whose delays lie
# furthest inside the budgets themselves. The scan_en branches are left as
# built, because one chain serves four tiles, and a step that lifts the
# nearest tile's shortest delay at FF puts the farthest tile's longest at SS
# over its budget.
#
# The delays come from one session for each cell and corner (RING_STEP
# measure), with every ring buffer swapped to that cell and the corner
# loaded alone, as the ring check and sign-off read it. A port's delay
# depends only on its own buffer, its port's driver or load and its tile
# pin. The choice and the legalization take one more session (RING_STEP
# choose). Run u2's first sizing stepped cells along the ladder in one
# session with both corners loaded. There the tile view's output arcs gave
# the depth-write ports up to 42.4 ps at SS, and a port that overshot
# stepped back to the cell it started from, which left 1,311 of them 2 to
# 3 ps over their SS budget. The sessions read shift mode, where every
# port has a budget.
source [file join [file dirname [info script]] ring_budget.tcl]
source [file join [file dirname [info script]] ring_pack.tcl]
set step $::env(RING_STEP)
if {$step ni {measure choose}} {
  error "ring_size: unknown step $step"
}

# cells from the weakest up
# Each port is measured with every cell, so the list need not run in order
# of delay. The RVT cells between BUFx2 and BUFx5 fill the gap between the
# two BUFx2, which lie about 5 ps apart at SS on the depth-write ports.
set ladder {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}

# measure every edge port's ring delay with one cell at one corner
# The longest delay counts at SS and the shortest at FF.
if {$step eq "measure"} {
  set corner $::env(CORNER_NAME)
  set cell $::env(RING_CELL)
  if {$cell ni $ladder} {
    error "ring_size: $cell is not on the ladder"
  }
  set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(RING_ODB)
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set ports [ring_edge_ports $block]
  foreach entry $ports {
    set buffer [lindex $entry 2]
    $buffer setDoNotTouch 0
    $buffer swapMaster $master
  }
  source $::env(TOP_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  report_worst_slack -max -digits 1

  set min_max [expr {$corner eq "slow" ? "max" : "min"}]
  set stream [open $::env(RING_TABLE) w]
  foreach entry $ports {
    lassign $entry bterm direction buffer tile_pin
    puts $stream [format "%s %s %.2f" [$bterm getName] $direction [ring_port_delay $bterm $direction $tile_pin $min_max]]
  }
  close $stream
  puts "ring_size: $cell at $corner, [llength $ports] edge ports measured"
  exit
}

# choose each port's cell
read_db $::env(RING_ODB)
set block [ord::get_db_block]
set budgets [read_ring_budgets $::env(TILE_SDC_FILE)]
set slow_margin $::env(RING_SLOW_MARGIN)
set fast_margin $::env(RING_FAST_MARGIN)

set delays [dict create]
foreach cell $ladder {
  foreach corner {slow fast} {
    set path [file join $::env(RING_TABLES) ${cell}_$corner.txt]
    set stream [open $path r]
    while {[gets $stream line] >= 0} {
      if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
        error "ring_size: unparsed line in $path: $line"
      }
      dict set delays [lindex $line 0] $cell $corner [lindex $line 2]
    }
    close $stream
  }
}

set changed {}
set counts [dict create]
set short {}
foreach entry [ring_edge_ports $block] {
  lassign $entry bterm direction buffer tile_pin
  set name [$bterm getName]
  set slow_budget [dict get $budgets ${direction}_slow]
  set fast_budget [dict get $budgets ${direction}_fast]
  set chosen ""
  set best ""
  set best_margin ""
  foreach cell $ladder {
    if {![dict exists $delays $name $cell slow] || ![dict exists $delays $name $cell fast]} {
      error "ring_size: no delay of $name with $cell at both corners"
    }
    set longest [dict get $delays $name $cell slow]
    set shortest [dict get $delays $name $cell fast]
    if {$longest <= $slow_budget - $slow_margin && $shortest >= $fast_budget + $fast_margin} {
      set chosen $cell
      break
    }
    set margin [expr {min($slow_budget - $longest, $shortest - $fast_budget)}]
    if {$best eq "" || $margin > $best_margin} {
      set best $cell
      set best_margin $margin
    }
  }
  if {$chosen eq ""} {
    set chosen $best
    lappend short [format "%s with %s, %.1f ps inside the budgets (SS %.1f ps, FF %.1f ps)" $name $best $best_margin \
      [dict get $delays $name $best slow] [dict get $delays $name $best fast]]
  }
  dict incr counts $chosen
  if {[[$buffer getMaster] getName] ne $chosen} {
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
    $buffer setDoNotTouch 1
    lappend changed $buffer
  }
}
foreach line $short {
  puts "ring_size: $line, no cell fits the margins"
}
puts "ring_size: cells [join [lmap cell $ladder {expr {[dict exists $counts $cell] ? "$cell [dict get $counts $cell]" : [continue]}}] {, }]"
puts "ring_size: [llength $short] ports without a cell that fits the margins"

# pack the ring again with the chosen cells
# Legalizing only the changed cells took some of them to the nearest free
# sites between fixed neighbours, up to 3.5 um from their ports (run u2:
# 41, run top v1: 13). Packing every port buffer again from west to east,
# as the floorplan does, keeps each beside its port.
puts "ring_size: [llength $changed] ring cells changed"
set buffers [ring_port_buffers $block]
dict for {side entries} $buffers {
  foreach entry $entries {
    [lindex $entry 1] setPlacementStatus NONE
  }
}
lassign [pack_ring_buffers $block [ring_rows $block] $buffers] total worst
puts [format "ring_size: %d port buffers packed again, at most %.3f um from their ports" $total $worst]
check_placement -verbose
write_db $::env(RING_OUTPUT)
