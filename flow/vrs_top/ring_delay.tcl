# Port ring delay at one corner

# The tile's edge budgets add the ring's delay: from each block input port
# to its tile pin, and from each tile output pin to its block port. It is
# taken on the placed ring with placement parasitics, one corner loaded,
# in shift mode, where every port has a budget.
set corner $::env(CORNER_NAME)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RING_ODB)
source $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set die [$block getDieArea]

# Return the arrival at PIN for MIN_MAX (max or min), the later or the
# earlier edge.
proc pin_arrival {pin min_max} {
  set values {}
  foreach edge {rise fall} {
    lappend values [get_property $pin arrival_${min_max}_${edge}]
  }
  return [expr {$min_max eq "max" ? max([lindex $values 0], [lindex $values 1]) : min([lindex $values 0], [lindex $values 1])}]
}

# ring delay of every edge port
# The spine's own chain ports may lie on the same die edges, beside the
# tiles, and are left out.
set results [dict create]
set counted 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} continue
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind chain] && $chain >= 64} continue
  set port [sta::get_port_pin [get_ports [$bterm getName]]]
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set tile_pin ""
  foreach iterm [[[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set tile_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$tile_pin eq ""} {
    error "ring_delay: [$bterm getName] reaches no tile pin through its buffer"
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach min_max {max min} {
    if {$direction eq "in"} {
      set delay [expr {[pin_arrival $tile_pin $min_max] - [pin_arrival $port $min_max]}]
    } else {
      set delay [expr {[pin_arrival $port $min_max] - [pin_arrival $tile_pin $min_max]}]
    }
    set key "$direction $min_max"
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
if {$counted == 0} {
  error "ring_delay: no edge ports found"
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
  set tile_pin [get_pins u_tile_$index/scan_en]
  foreach min_max {max min} {
    set tile_arrival [pin_arrival $tile_pin $min_max]
    set port_arrival [pin_arrival [sta::get_port_pin [get_ports scan_en]] $min_max]
    if {abs($tile_arrival) > 1e6 || abs($port_arrival) > 1e6} {
      error "ring_delay: no $min_max arrival at scan_en ($port_arrival) or u_tile_$index/scan_en ($tile_arrival)"
    }
    dict set branch $index $min_max [expr {$tile_arrival - $port_arrival}]
  }
  puts [format "ring_delay: %s scan_en to u_tile_%d, max %.1f ps, min %.1f ps" $corner $index \
    [dict get $branch $index max] [dict get $branch $index min]]
}
set branch_max [tcl::mathfunc::max {*}[lmap index [dict keys $branch] {dict get $branch $index max}]]
set branch_min [tcl::mathfunc::min {*}[lmap index [dict keys $branch] {dict get $branch $index min}]]
puts [format "ring_delay: %s scan_en branch, max %.1f ps, min %.1f ps" $corner $branch_max $branch_min]
