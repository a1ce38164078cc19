# Block timing at one corner

# The flow's sessions load the slow and the fast corner together, and then
# read the tile's fast insertion delay from its slow view. This session
# loads one corner's libraries and the tile's view of that corner alone, as
# sign-off does, and reports the worst slack by class of path and the clock
# arrival at the tiles and the spine.
set corner $::env(CORNER_NAME)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CORNER_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics come from the extraction, from the global route kept in a
# routed stage's database, or from the placement. They are read ahead of
# the SDC, whose port budgets take the mean register arrival when it is
# read, and again after it, as sign-off reads them.
proc read_parasitics {} {
  if {[info exists ::env(CORNER_SPEF)] && $::env(CORNER_SPEF) ne ""} {
    read_spef $::env(CORNER_SPEF)
  } elseif {[info exists ::env(CORNER_GLOBAL_ROUTE)] && $::env(CORNER_GLOBAL_ROUTE)} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

# endpoints by class
proc class_of {pin} {
  set name [get_full_name $pin]
  if {[string match u_tile_* $name]} {
    return into_tiles
  }
  return spine
}

foreach side {max min} {
  set counts [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    set start [get_property $path startpoint]
    set class [class_of $endpoint]
    if {$class eq "spine" && [string match u_tile_* [get_full_name $start]]} {
      set class from_tiles
    }
    # Path slack comes in the session's unit, ps.
    set slack [get_property $path slack]
    dict incr counts "$class count"
    if {![dict exists $counts "$class worst"] || $slack < [dict get $counts "$class worst"]} {
      dict set counts "$class worst" $slack
    }
    dict set counts "$class total" [expr {([dict exists $counts "$class total"] ? [dict get $counts "$class total"] : 0) + $slack}]
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts [format "corner_timing: %s %s worst %.1f ps" $corner $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  foreach class {into_tiles from_tiles spine} {
    if {![dict exists $counts "$class count"]} {
      puts [format "corner_timing: %s %s %-10s no failing endpoint" $corner $check $class]
      continue
    }
    puts [format "corner_timing: %s %s %-10s %5d failing, worst %.1f ps, total %.1f ps" $corner $check $class \
      [dict get $counts "$class count"] [dict get $counts "$class worst"] [dict get $counts "$class total"]]
  }
}
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
puts [format "corner_timing: %s %d pins over their slew limit, %d over their capacitance limit" $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# clock edge at the tiles' clk pins
# The tile's runs and views take the clock at the transition that its SDC
# states, so every tile's clk pin must see an edge within it.
set stream [open $::env(TILE_SDC_FILE)]
set tile_sdc [read $stream]
close $stream
if {![regexp {\nset clk_transition\s+([0-9.]+)} $tile_sdc -> clk_budget]} {
  error "corner_timing: no clk_transition in $::env(TILE_SDC_FILE)"
}
set tile_pins 0
set worst_pin ""
set worst_slew 0.0
set over 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  # The property comes in the session's unit, ps.
  set slew [get_property $pin slew_max]
  incr tile_pins
  if {$slew > $clk_budget} {
    incr over
  }
  if {$slew >= $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$tile_pins != 8} {
  error "corner_timing: $tile_pins tile clk pins, expected 8"
}
puts [format "corner_timing: %s tile clk pins over the %.1f ps edge: %d of %d, worst %.1f ps at %s" $corner \
  $clk_budget $over $tile_pins $worst_slew $worst_pin]

# clock arrival
# A tile's registers count as its clk pin plus the view's insertion, the
# midpoint of its shortest and longest clock tree path.
report_clock_latency -include_internal_latency -clocks clk
puts [format "corner_timing: %s spine mean clock arrival %.1f ps" $corner [mean_clock_arrival clk]]
