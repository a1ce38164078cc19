# Port ring buffer sizes against the tile's budget

# Every edge port's ring buffer is a BUFx2 until this step. A port whose
# longest ring delay at SS or shortest at FF lies outside the tile's budget,
# or within the routing margin of it, has its cell stepped until both lie
# inside. The slow and fast corners are loaded together, so that the
# longest arrival is the SS one and the shortest the FF one; the check
# after this step reads each corner in a session of its own, with the
# scan_en branches. Those are left as built, because one chain serves four
# tiles, and a step that lifts the nearest tile's shortest delay at FF puts
# the farthest tile's longest at SS over its budget. The session reads
# shift mode, where every port has a budget.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(RING_ODB)
source $::env(TOP_SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source [file join [file dirname [info script]] ring_budget.tcl]
set budgets [read_ring_budgets $::env(TILE_SDC_FILE)]
set slow_margin $::env(RING_SLOW_MARGIN)
set fast_margin $::env(RING_FAST_MARGIN)
set block [ord::get_db_block]
set changed {}

# cells from fastest to slowest
# Each step moves a cell one place along this list, toward the fast end for
# a port too slow at SS and toward the slow end for one too fast at FF.
# BUFx4 is kept out, because on the scan_out ports, with the tile's output
# slew, it reads slower than BUFx2.
set ladder {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# Move INST one place along the ladder, STEP -1 toward the fast end and +1
# toward the slow end. Return 0 where the
# ladder ends, or where the cell has already moved the other way, which
# means that no cell fits the window. The cell then steps back once, since
# the step that overshot left the port further out than before it.
proc step_ring_cell {inst step} {
  set name [[$inst getMaster] getName]
  set index [lsearch -exact $::ladder $name]
  if {$index < 0} {
    error "ring_size: [$inst getName] is a $name, which is not on the ladder"
  }
  set back 0
  if {[dict exists $::direction $inst] && [dict get $::direction $inst] != $step} {
    set back 1
  }
  set next [expr {$index + $step}]
  if {$next < 0 || $next >= [llength $::ladder]} {
    return 0
  }
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster [lindex $::ladder $next]]
  $inst setDoNotTouch 1
  lappend ::changed $inst
  if {$back} {
    return 0
  }
  dict set ::direction $inst $step
  return 1
}

# Return -1 when LONGEST lies over its budget less the margin, +1 when
# SHORTEST lies under its budget plus the margin, 0 inside the window, and
# "both" when both miss.
proc window_step {longest shortest longest_budget shortest_budget} {
  set slow [expr {$longest > $longest_budget - $::slow_margin}]
  set fast [expr {$shortest < $shortest_budget + $::fast_margin}]
  if {$slow && $fast} {
    return both
  }
  return [expr {$slow ? -1 : ($fast ? 1 : 0)}]
}

# step the ring cells until every port lies in its window
# Parasitics are estimated again after each round, because a swapped cell's
# nets lose theirs.
set direction [dict create]
set ports [ring_edge_ports $block]
set stuck [dict create]
for {set round 1} {$round <= [llength $ladder]} {incr round} {
  set moved 0
  foreach entry $ports {
    lassign $entry bterm direction_name buffer tile_pin
    if {[dict exists $stuck [$bterm getName]]} continue
    set longest [ring_port_delay $bterm $direction_name $tile_pin max]
    set shortest [ring_port_delay $bterm $direction_name $tile_pin min]
    set step [window_step $longest $shortest [dict get $budgets ${direction_name}_slow] [dict get $budgets ${direction_name}_fast]]
    if {$step eq "both" || ($step != 0 && ![step_ring_cell $buffer $step])} {
      dict set stuck [$bterm getName] [format "%.1f / %.1f ps" $longest $shortest]
    } elseif {$step != 0} {
      incr moved
    }
  }
  puts "ring_size: round $round, $moved ring cells stepped, [dict size $stuck] ports without a cell that fits"
  if {$moved == 0} break
  estimate_parasitics -placement
}
dict for {name delays} $stuck {
  puts "ring_size: $name, no cell fits its window (SS longest / FF shortest $delays when it stopped)"
}

# legalize the changed cells
# Ring cells stand FIRM, so the changed ones are freed for the legalizer
# and fixed again after it.
set changed [lsort -unique $changed]
puts "ring_size: [llength $changed] ring cells changed"
foreach inst $changed {
  $inst setPlacementStatus PLACED
}
if {[llength $changed]} {
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  check_placement -verbose
}
foreach inst $changed {
  $inst setPlacementStatus FIRM
}
write_db $::env(RING_OUTPUT)
