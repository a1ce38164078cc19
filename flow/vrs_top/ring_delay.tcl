# Port ring delay against the tile's budget at one corner

# The tile's edge budgets add the ring's delay: from each block input port
# to its tile pin, and from each tile output pin to its block port. It is
# taken on the placed ring with placement parasitics or on the routed ring
# with its SPEF, one corner loaded, in shift mode, where every port has a
# budget. At SS every port's longest delay must lie at or under the delay
# that the tile's SDC assumes, and at FF its shortest at or over it.
set corner $::env(CORNER_NAME)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RING_ODB)
source $::env(TOP_SDC_FILE)
if {[info exists ::env(RING_SPEF)] && $::env(RING_SPEF) ne ""} {
  read_spef $::env(RING_SPEF)
  set parasitics "routed, $::env(RING_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "ring_delay: $corner, $::env(RING_ODB), $parasitics"

# time the block once, because the arrival property of a pin whose graph is
# not built yet crashed the session after read_spef
report_worst_slack -max -digits 1

# read the tile's budgets
source [file join [file dirname [info script]] ring_budget.tcl]
set tile_ring [read_ring_budgets $::env(TILE_SDC_FILE)]
set check_kind [expr {$corner eq "slow" ? "max" : "min"}]
set budget_in [dict get $tile_ring in_$corner]
set budget_out [dict get $tile_ring out_$corner]
set budget_scan_en [dict get $tile_ring scan_en_[expr {$corner eq "slow" ? "slow_max" : "fast_min"}]]
puts [format "ring_delay: %s budgets from the tile's SDC, in %.1f ps, out %.1f ps, scan_en %.1f ps (%s)" \
  $corner $budget_in $budget_out $budget_scan_en [expr {$corner eq "slow" ? "longest delay at most" : "shortest delay at least"}]]

# Return true when DELAY lies outside BUDGET for this corner's check.
proc outside_budget {delay budget} {
  if {$::check_kind eq "max"} {
    return [expr {$delay > $budget + 0.05}]
  }
  return [expr {$delay < $budget - 0.05}]
}

set block [ord::get_db_block]

# ring delay of every edge port
set results [dict create]
set counted 0
set misses {}
set planted ""
foreach entry [ring_edge_ports $block] {
  lassign $entry bterm direction buffer tile_pin

  # plant a slow port
  # The planted case swaps the first input port's ring buffer for the
  # weakest buffer and hangs a long wire's load on its tile pin.
  if {[info exists ::env(RING_PLANT)] && $::env(RING_PLANT) && $planted eq "" && $direction eq "in"} {
    set planted [$bterm getName]
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
    set_load -pin_load 60 [get_nets [[[$buffer findITerm Y] getNet] getName]]
    puts "ring_delay: planted a slow port at $planted"
  }
  foreach min_max {max min} {
    set delay [ring_port_delay $bterm $direction $tile_pin $min_max]
    set key "$direction $min_max"
    if {$min_max eq $check_kind && [outside_budget $delay [expr {$direction eq "in" ? $budget_in : $budget_out}]]} {
      lappend misses [list [$bterm getName] $direction $delay]
    }
    if {![dict exists $results "$key high"] || $delay > [dict get $results "$key high"]} {
      dict set results "$key high" $delay
      dict set results "$key high_port" [$bterm getName]
    }
    if {![dict exists $results "$key low"] || $delay < [dict get $results "$key low"]} {
      dict set results "$key low" $delay
    }
  }
  incr counted
}
puts "ring_delay: $corner, $counted edge ports"
foreach direction {in out} {
  foreach min_max {max min} {
    set key "$direction $min_max"
    puts [format "ring_delay: %s %s %s paths %.1f to %.1f ps (longest at %s)" $corner $direction $min_max \
      [dict get $results "$key low"] [dict get $results "$key high"] [dict get $results "$key high_port"]]
  }
}

# scan_en ring branches
# The tiles' scan_en budget in shift takes the branch's delay from the
# block's port to each tile pin. The session reads the SDC in shift mode,
# whose case analysis on scan_en is lifted, because the flow's own mode
# false-paths scan_en's setup and leaves no late arrival to measure.
unset_case_analysis [get_ports scan_en]
set branch {}
foreach index {0 1 2 3 4 5 6 7} {
  foreach min_max {max min} {
    dict set branch $index $min_max [ring_scan_en_delay $index $min_max]
  }
  puts [format "ring_delay: %s scan_en to u_tile_%d, max %.1f ps, min %.1f ps" $corner $index \
    [dict get $branch $index max] [dict get $branch $index min]]
}
set branch_max [tcl::mathfunc::max {*}[lmap index [dict keys $branch] {dict get $branch $index max}]]
set branch_min [tcl::mathfunc::min {*}[lmap index [dict keys $branch] {dict get $branch $index min}]]
puts [format "ring_delay: %s scan_en branch, max %.1f ps, min %.1f ps" $corner $branch_max $branch_min]
foreach index [dict keys $branch] {
  set delay [dict get $branch $index $check_kind]
  if {[outside_budget $delay $budget_scan_en]} {
    lappend misses [list u_tile_$index/scan_en in $delay]
  }
}

# report the ports outside the tile's budget
if {[info exists ::env(RING_REPORT)] && $::env(RING_REPORT) ne ""} {
  set stream [open $::env(RING_REPORT) w]
  puts $stream "# ports outside the tile's budget at $corner ($parasitics), written by flow/vrs_top/ring_delay.tcl"
  foreach miss [lsort -real -index 2 -decreasing $misses] {
    puts $stream [format "%s %s %.1f" {*}$miss]
  }
  close $stream
}
if {[llength $misses]} {
  set sorted [lsort -real -index 2 [expr {$check_kind eq "max" ? "-decreasing" : "-increasing"}] $misses]
  puts [format "ring_delay: %s %d ports outside the tile's budget, such as %s" $corner [llength $misses] \
    [join [lmap miss [lrange $sorted 0 9] {format "%s %.1f ps" [lindex $miss 0] [lindex $miss 2]}] ", "]]
  error "ring_delay: $corner, [llength $misses] ports outside the tile's budget"
}
puts "ring_delay: $corner, every edge port and scan_en branch within the tile's budget"

