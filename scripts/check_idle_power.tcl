# Standard-cell power of the block in two activity windows

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "idle_power: $name is not set" }
  return $::env($name)
}
proc need_file {path} {
  if {![file readable $path]} { error "idle_power: missing input $path" }
  return $path
}

set root [need IDLE_ROOT]
set tile_netlist [need_file [need IDLE_TILE_NETLIST]]
set tile_spef [need_file [need IDLE_TILE_SPEF]]
set tiles [need IDLE_TILES]
set result [open [need IDLE_RESULT] w]
set block [expr {[info exists ::env(IDLE_TOP_NETLIST)] && $::env(IDLE_TOP_NETLIST) ne ""}]

# libraries and netlists
suppress_msg 1212
foreach lib [need IDLE_LIBS] { read_liberty [need_file $lib] }
read_verilog $tile_netlist
if {$block} {
  set top_netlist [need_file $::env(IDLE_TOP_NETLIST)]
  set top_spef [need_file [need IDLE_TOP_SPEF]]
  read_verilog $top_netlist
  link_design vrs_top
  set sdc [need_file [need IDLE_TOP_SDC]]
} else {
  link_design vrs_tile
  set sdc [need_file [need IDLE_TILE_SDC]]
}

proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# parasitics
if {$block} {
  read_parasitics $top_spef
  for {set index 0} {$index < $tiles} {incr index} {
    if {[llength [get_cells -quiet u_tile_$index]] != 1} { error "idle_power: no instance u_tile_$index in the top" }
    read_parasitics $tile_spef -path u_tile_$index
  }
} else {
  read_parasitics $tile_spef
}

# port loads and drivers from the constraints
# The clocks are removed afterwards, so that every clock pin takes the
# simulated activity and a stopped gated clock counts as stopped. Without
# the tree flag the SDC's port budgets need no clock arrivals.
set ::env(SIGNOFF_MODE) func
set here [pwd]
cd $root
source $sdc
cd $here
delete_clock [all_clocks]

# leaf pins that power needs
set leaves [get_cells -hierarchical *]
set pins {}
foreach instance $leaves {
  if {[get_property $instance is_hierarchical]} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin net] eq "NULL"} continue
    if {[get_property $pin direction] in {input output}} { lappend pins $pin }
  }
}
puts "idle_power: [llength $pins] cell pins"

# clock network
# The fanout of the clock ports in the timing graph runs through the spine's
# tree into each tile's clk pin and ends at the register clock pins. A leaf
# cell whose output it reaches is a network cell, and its power includes the
# switching of the net that it drives.
set clock_ports {}
foreach name [need IDLE_CLOCK_PORTS] {
  if {[llength [get_ports -quiet $name]]} {
    lappend clock_ports $name
  } else {
    puts "idle_power: no port $name to trace the clock network from"
  }
}
puts $result "clock_ports $clock_ports"
set network {}
if {$clock_ports ne {}} {
  set sources [get_ports $clock_ports]
  set reached [dict create]
  foreach pin [get_fanout -from $sources -flat] { dict set reached [get_full_name $pin] 1 }
  foreach instance [get_fanout -from $sources -flat -only_cells] {
    if {[get_property $instance is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[dict exists $reached [get_full_name $pin]]} {
        lappend network $instance
        break
      }
    }
  }
}
puts "idle_power: [llength $network] clock network cells from ports [join $clock_ports {, }]"

# Split the network by part, tiles by their hierarchy and the rest to the
# spine. Without the top every tile run takes the whole tile network.
# Registers are not network cells. Their internal power on the clock pin
# stays in their own power, inside the part's total but not its network.
set network_parts [dict create]
if {$block} {
  for {set index 0} {$index < $tiles} {incr index} { dict set network_parts u_tile_$index {} }
  dict set network_parts spine {}
  foreach instance $network {
    set part spine
    regexp {^(u_tile_[0-9]+)/} [get_full_name $instance] -> part
    if {![dict exists $network_parts $part]} { error "idle_power: clock network cell [get_full_name $instance] in no part" }
    dict lappend network_parts $part $instance
  }
} else {
  for {set index 0} {$index < $tiles} {incr index} { dict set network_parts u_tile_$index $network }
}

proc network_power {cells} {
  set sum 0.0
  foreach instance $cells {
    set sum [expr {$sum + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
  }
  return $sum
}

# One pass for the block, or each tile in turn against the tile netlist.
proc prefixes {} {
  global block tiles
  if {$block} { return [list {} block] }
  set found {}
  for {set index 0} {$index < $tiles} {incr index} { lappend found u_tile_$index/ u_tile_$index }
  return $found
}

# Pins are matched by their names without escapes, and a pin missing from
# the list loses any activity of an earlier run.
proc annotate {file prefix pins} {
  array set activity {}
  set handle [open $file]
  gets $handle header
  if {![string match "window_s *" $header]} { error "idle_power: $file has no window line" }
  while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    if {[llength $fields] != 3} { error "idle_power: unreadable line in $file: $line" }
    set activity([lindex $fields 0]) [lrange $fields 1 2]
  }
  close $handle
  set count 0
  foreach pin $pins {
    set name $prefix[string map {\\ {}} [get_full_name $pin]]
    if {[info exists activity($name)]} {
      sta::set_power_pin_activity $pin {*}$activity($name)
      incr count
    } else {
      sta::unset_power_pin_activity $pin
    }
  }
  return $count
}

foreach run [need IDLE_RUNS] {
  set file [need_file [need IDLE_ACTIVITY_[string toupper $run]]]
  foreach {prefix label} [prefixes] {
    puts "idle_power: $run activity of $label from $file"
    set count [annotate $file $prefix $pins]
    puts $result "annotated $run $label $count [llength $pins]"
    set total [lindex [sta::design_power [sta::cmd_scene]] 3]
    puts $result "power $run $label $total"
    puts "idle_power: $run $label [format %.3f [expr {$total * 1e3}]] mW, $count of [llength $pins] pins annotated"
    if {!$block} {
      set cells [dict get $network_parts $label]
      puts $result "clock $run $label [network_power $cells] [llength $cells]"
      continue
    }

    # Tiles by their hierarchy, and the spine as the sum of its own cells,
    # which must add up to the block.
    set parts 0.0
    for {set index 0} {$index < $tiles} {incr index} {
      set power [lindex [sta::instance_power [get_cells u_tile_$index] [sta::cmd_scene]] 3]
      puts $result "power $run u_tile_$index $power"
      set parts [expr {$parts + $power}]
    }
    set spine 0.0
    foreach instance [get_cells *] {
      if {[get_property $instance is_hierarchical]} continue
      set spine [expr {$spine + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
    }
    puts $result "power $run spine $spine"
    dict for {part cells} $network_parts {
      puts $result "clock $run $part [network_power $cells] [llength $cells]"
    }
    if {abs($parts + $spine - $total) > 1e-3 * $total} {
      error "idle_power: tiles and spine give [expr {$parts + $spine}] W against the block's $total W"
    }
  }
}
puts $result "end"
close $result
puts "idle_power: done"
