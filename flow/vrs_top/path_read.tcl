# Routed path reading

# load one corner with its extraction
# The tile's view of the same corner is read with the cells, as in
# corner_timing.tcl. The SPEF's own divider is used while it is read,
# because sign-off's extraction writes '|' and keeps '/' inside names.
set corner $::env(PATH_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
foreach input [list $::env(PATH_ODB) $::env(PATH_SPEF) $::env(TOP_SDC_FILE)] {
  if {![file exists $input]} {
    error "path_read: no input $input"
  }
}
read_db $::env(PATH_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set spef [open $::env(PATH_SPEF)]
set divider /
while {[gets $spef line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $spef
sta::set_path_divider $divider
read_spef $::env(PATH_SPEF)
sta::set_path_divider /
puts "path_read: $corner corner, [file tail $::env(PATH_ODB)] with [file tail $::env(PATH_SPEF)] (divider $divider)"

set report [open $::env(PATH_REPORT) w]
proc out {text} {
  global report
  puts $report $text
}

# the estimate's wire values
# The platform's setRC.tcl gave the flow its signal wires, and the clock
# wires were estimated on M5.
set scene [sta::cmd_scene]
source $::env(PLATFORM_DIR)/setRC.tcl
set estimate_r [expr {[est::wire_signal_resistance $scene] * 1e-9}]
set estimate_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set tech [ord::get_db_tech]
set layer_r [dict create]
set layer_c [dict create]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  dict set layer_r $name [expr {[est::layer_resistance $layer $scene] * 1e-9}]
  dict set layer_c $name [expr {[est::layer_capacitance $layer $scene] * 1e9}]
}
set_wire_rc -clock -layer M5
set clock_r [expr {[est::wire_clk_resistance $scene] * 1e-9}]
out [format "estimate: signal wire %.1f ohm/um %.3f fF/um, clock wire (M5) %.1f ohm/um" \
  [expr {$estimate_r * 1e3}] $estimate_c [expr {$clock_r * 1e3}]]
foreach name [dict keys $layer_r] {
  out [format "estimate: %s %.1f ohm/um %.3f fF/um" $name [expr {[dict get $layer_r $name] * 1e3}] [dict get $layer_c $name]]
}

# routed length of a net by layer
# drt::route_layer_lengths lists every tech layer in order, cut layers
# with their via count.
set dbu [$tech getDbUnitsPerMicron]
set layer_names [lmap layer [$tech getLayers] {$layer getName}]
proc net_layers {db_net} {
  global dbu layer_names
  set lengths [dict create]
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  foreach name $layer_names amount [drt::route_layer_lengths $wire] {
    if {$amount == 0} continue
    if {[string match M* $name]} {
      dict set lengths $name [expr {double($amount) / $dbu}]
    } else {
      dict set lengths $name $amount
    }
  }
  return $lengths
}

proc layer_text {lengths} {
  set words {}
  dict for {name amount} $lengths {
    if {[string match M* $name]} {
      lappend words [format "%s %.1f" $name $amount]
    }
  }
  set vias 0
  dict for {name amount} $lengths {
    if {[string match V* $name]} {
      incr vias $amount
    }
  }
  lappend words "vias $vias"
  return [join $words ", "]
}

proc routed_length {lengths} {
  set total 0.0
  dict for {name amount} $lengths {
    if {[string match M* $name]} {
      set total [expr {$total + $amount}]
    }
  }
  return $total
}

proc box_centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_location {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    return [box_centre [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]]
  }
  return [box_centre [$db_pin getBBox]]
}

proc manhattan {from to} {
  lassign [pin_location $from] x0 y0
  lassign [pin_location $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net] {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lassign [box_centre [[sta::sta_to_db_port $port] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Parasitic totals come in the session's units, fF and kohm.
proc net_parasitics {net} {
  global scene
  set capacitance [expr {[$net wire_capacitance $scene max] * 1e15}]
  set resistance [expr {[rsz::sum_parasitic_network_resist $net] / 1e3}]
  return [list $capacitance $resistance]
}

proc is_repeater {pin} {
  return [regexp {^(BUF|INV|HB)} [cell_of $pin]]
}

proc cell_of {pin} {
  if {[sta::sta_to_db_pin $pin] eq "NULL"} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc clock_pin_of {pin} {
  if {[sta::sta_to_db_pin $pin] eq "NULL"} {
    return ""
  }
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      return $input
    }
  }
  error "path_read: [get_full_name $pin] has no clock pin"
}

# clock arrival at a register
# The launch takes the late arrival and the capture the early one.
proc clock_arrival {clock_pin side} {
  if {$clock_pin eq ""} {
    return port
  }
  set arrivals [::clock_arrival::edges [lindex [$clock_pin vertices] 0] rise $side]
  set value ""
  dict for {key arrival} $arrivals {
    if {[lindex $key 0] eq "clk"} {
      set value [sta::time_sta_ui $arrival]
    }
  }
  return $value
}

# clock nets from the port to a register
proc clock_nets {clock_pin} {
  set nets {}
  set pin $clock_pin
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    lappend nets $net
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} break
    set next ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set next $input
      }
    }
    if {$next eq ""} break
    set pin $next
  }
  return $nets
}

proc add_lengths {total lengths} {
  dict for {name amount} $lengths {
    if {[dict exists $total $name]} {
      set amount [expr {[dict get $total $name] + $amount}]
    }
    dict set total $name $amount
  }
  return $total
}

proc layer_resistance {lengths} {
  global layer_r
  set sum 0.0
  set length 0.0
  dict for {name amount} $lengths {
    if {[dict exists $layer_r $name]} {
      set sum [expr {$sum + $amount * [dict get $layer_r $name]}]
      set length [expr {$length + $amount}]
    }
  }
  return [expr {$length > 0 ? $sum / $length : 0}]
}

# read one path stage by stage
proc read_path {index path} {
  global estimate_r estimate_c
  set points [get_property $path points]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set launch_clock [clock_pin_of $start]
  set capture_clock [clock_pin_of $end]
  set launch [clock_arrival $launch_clock max]
  set capture [clock_arrival $capture_clock min]
  out ""
  out [format "path %d: %s -> %s, slack %.1f ps" $index [get_full_name $start] [get_full_name $end] $slack]
  if {$launch ne "port" && $capture ne "port"} {
    out [format "  clock: launch %.1f ps (late), capture %.1f ps (early), launch less capture %.1f ps" \
      $launch $capture [expr {$launch - $capture}]]
    set clocks [format "clock launch %.1f capture %.1f ps" $launch $capture]
  } else {
    set launch [expr {$launch eq "port" ? $launch : [format "%.1f ps" $launch]}]
    set capture [expr {$capture eq "port" ? $capture : [format "%.1f ps" $capture]}]
    out "  clock: launch $launch, capture $capture"
    set clocks "clock launch $launch capture $capture"
  }
  foreach side {launch capture} clock_pin [list $launch_clock $capture_clock] {
    if {$clock_pin eq ""} continue
    set lengths [dict create]
    set resistance 0.0
    set capacitance 0.0
    set length 0.0
    foreach net [clock_nets $clock_pin] {
      set net_lengths [net_layers [sta::sta_to_db_net $net]]
      set lengths [add_lengths $lengths $net_lengths]
      set length [expr {$length + [routed_length $net_lengths]}]
      lassign [net_parasitics $net] net_capacitance net_resistance
      set capacitance [expr {$capacitance + $net_capacitance}]
      set resistance [expr {$resistance + $net_resistance}]
    }
    out [format "  %s clock nets: %.1f um routed (%s), per um %.1f ohm and %.3f fF extracted, %.1f ohm by layer" \
      $side $length [layer_text $lengths] [expr {$resistance * 1e3 / $length}] [expr {$capacitance / $length}] \
      [expr {[layer_resistance $lengths] * 1e3}]]
  }
  out [format "  %-62s %-22s %14s %8s %8s %6s %7s" point cell location arrival delay kind slew]
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  set previous_arrival ""
  set repeaters {}
  set nets {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set kind ""
    set delay ""
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "input"} {
        set kind wire
        set wire_delay [expr {$wire_delay + $delay}]
        lappend nets [list [get_nets -of_objects $pin] $previous $pin $delay]
      } else {
        set kind cell
        set cell_delay [expr {$cell_delay + $delay}]
      }
    }
    if {[get_property $pin direction] eq "output" && [is_repeater $pin]} {
      lappend repeaters $pin
    }
    lassign [pin_location $pin] x y
    out [format "  %-62s %-22s %6.1f,%6.1f %8.1f %8s %6s %7.1f" [get_full_name $pin] [cell_of $pin] $x $y $arrival \
      [expr {$delay eq "" ? "" : [format %.1f $delay]}] $kind [get_property $pin slew_max]]
    set previous $pin
    set previous_arrival $arrival
  }
  out [format "  delay: cells %.1f ps, wires %.1f ps" $cell_delay $wire_delay]
  out "  nets:"
  set bus_lengths [dict create]
  foreach entry $nets {
    lassign $entry net driver load delay
    set db_net [sta::sta_to_db_net $net]
    set lengths [net_layers $db_net]
    set bus_lengths [add_lengths $bus_lengths $lengths]
    set routed [routed_length $lengths]
    lassign [net_parasitics $net] capacitance resistance
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    out [format "    %-24s %-18s fanout %2d, routed %6.1f um (%s), driver to load %5.1f um, span %5.1f um, %.1f fF, %.2f kohm, wire %5.1f ps" \
      [get_full_name $net] [cell_of $driver] $fanout $routed [layer_text $lengths] [manhattan $driver $load] \
      [net_span $net] $capacitance $resistance $delay]
    if {$routed > 0} {
      out [format "      per um: %.1f ohm and %.3f fF extracted, %.1f ohm by its layers, estimate %.1f ohm and %.3f fF" \
        [expr {$resistance * 1e3 / $routed}] [expr {$capacitance / $routed}] [expr {[layer_resistance $lengths] * 1e3}] \
        [expr {$estimate_r * 1e3}] $estimate_c]
    }
  }
  out "  repeaters:"
  set previous_repeater ""
  foreach pin $repeaters {
    lassign [pin_location $pin] x y
    set spacing ""
    if {$previous_repeater ne ""} {
      set spacing [format "%.1f um after %s" [manhattan $previous_repeater $pin] [get_full_name [get_cells -of_objects $previous_repeater]]]
    }
    out [format "    %-20s %-20s at %6.1f,%6.1f %s" [get_full_name [get_cells -of_objects $pin]] [cell_of $pin] $x $y $spacing]
    set previous_repeater $pin
  }
  puts [format "path_read: path %d slack %.1f ps, cells %.1f ps, wires %.1f ps, %s, %d repeaters, %s" \
    $index $slack $cell_delay $wire_delay $clocks [llength $repeaters] [get_full_name $end]]
  return $bus_lengths
}

# worst paths
# The worst launch word into each bank queue is read, the block's worst
# first, then the worst path of every other class of failing endpoint.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "path_read: worst setup %.1f ps, %d pins over their slew limit" $worst [sta::max_slew_violation_count]]
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set banks [dict create]
set classes [dict create]
set class_paths [dict create]
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string match u_tile_* $name]} {
    return tile
  }
  return [regsub -all {\[\d+\]} [lindex [split $name /] 0] {[*]}]
}
foreach path $failing {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set class "[unit_of $start] to [unit_of $end]"
  if {[regexp {^gen_bank\[(\d)\]\.u_bank_queue} [get_full_name $end] -> bank]
      && [string match {gen_tile_port*u_launch_register*} [get_full_name $start]]
      && ![dict exists $banks $bank]} {
    dict set banks $bank $path
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 [get_property $path slack]]
    dict set class_paths $class $path
  }
  dict set classes $class [list [expr {[lindex [dict get $classes $class] 0] + 1}] [lindex [dict get $classes $class] 1]]
}
dict for {class entry} $classes {
  puts [format "path_read: %4d failing endpoints, worst %6.1f ps, %s" {*}$entry $class]
}

set index 0
dict unset class_paths {gen_tile_port[*].u_launch_register to gen_bank[*].u_bank_queue}
foreach path [concat [dict values $banks] [dict values $class_paths]] {
  incr index
  read_path $index $path
}

# launch words by layer
# Every net from a launch register through its repeaters to the crossbar,
# for all eight tile ports.
set word_lengths [dict create]
set word_nets 0
set word_resistance 0.0
set word_capacitance 0.0
set word_routed 0.0
set visited [dict create]
foreach output [get_pins {gen_tile_port*.u_launch_register/*/QN}] {
  set frontier [list $output]
  while {[llength $frontier]} {
    set pin [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    incr word_nets
    set lengths [net_layers [sta::sta_to_db_net $net]]
    set word_lengths [add_lengths $word_lengths $lengths]
    set word_routed [expr {$word_routed + [routed_length $lengths]}]
    lassign [net_parasitics $net] capacitance resistance
    set word_capacitance [expr {$word_capacitance + $capacitance}]
    set word_resistance [expr {$word_resistance + $resistance}]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[is_repeater $load]} {
        foreach next [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          lappend frontier $next
        }
      }
    }
  }
}
out ""
out [format "launch words: %d nets, %.0f um routed (%s)" $word_nets $word_routed [layer_text $word_lengths]]
set shares {}
foreach name {M2 M3 M4 M5 M6 M7} {
  if {[dict exists $word_lengths $name]} {
    lappend shares [format "%s %.1f%%" $name [expr {100.0 * [dict get $word_lengths $name] / $word_routed}]]
  }
}
puts "path_read: launch words $word_nets nets, [format %.0f $word_routed] um, [join $shares {, }]"
puts [format "path_read: launch words per um %.1f ohm and %.3f fF extracted, %.1f ohm by their layers, estimate %.1f ohm and %.3f fF" \
  [expr {$word_resistance * 1e3 / $word_routed}] [expr {$word_capacitance / $word_routed}] \
  [expr {[layer_resistance $word_lengths] * 1e3}] [expr {$estimate_r * 1e3}] $estimate_c]

# repeater spacing
# First-order optimum of a repeated line: each stage's delay is
# t0 + 0.69 Rd (c L + Cin) + r L (0.38 c L + 0.69 Cin), so the delay per
# um is least at L = sqrt((t0 + 0.69 Rd Cin) / (0.38 r c)), with t0 and
# Rd the cell's intrinsic delay and drive resistance at this corner.
proc optimum_spacing {cell r c} {
  set output [lindex [get_lib_pins */$cell/Y] 0]
  set input [lindex [get_lib_pins */$cell/A] 0]
  set intrinsic [get_property $output intrinsic_delay]
  set drive [get_property $output drive_resistance]
  set load [get_property $input capacitance]
  return [expr {sqrt(($intrinsic + 0.69 * $drive * $load) / (0.38 * $r * $c))}]
}
set word_r [expr {$word_resistance / $word_routed}]
set word_c [expr {$word_capacitance / $word_routed}]
foreach cell {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12_ASAP7_75t_L} {
  set line [format "path_read: %s spacing %.0f um on the estimate, %.0f um as routed" $cell \
    [optimum_spacing $cell $estimate_r $estimate_c] [optimum_spacing $cell $word_r $word_c]]
  foreach name {M4 M6} {
    append line [format ", %.0f um on %s" [optimum_spacing $cell [dict get $layer_r $name] [dict get $layer_c $name]] $name]
  }
  puts $line
}

# slew violations
# Every pin over its limit, grouped by net, with the net's driver, layers
# and span.
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 100000 -no_line_splits
set text [sta::redirect_string_end]
set violations [dict create]
set limit ""
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "path_read: slew report names $name, which is no pin"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $violations $net] || $slew > [dict get $violations $net slew]} {
      dict set violations $net slew $slew
      dict set violations $net pin $name
    }
    set count 1
    if {[dict exists $violations $net count]} {
      set count [expr {[dict get $violations $net count] + 1}]
    }
    dict set violations $net count $count
  } elseif {[regexp {VIOLATED} $line]} {
    error "path_read: unread slew line: $line"
  }
}
set pins_over 0
dict for {net entry} $violations {
  incr pins_over [dict get $entry count]
}
if {$pins_over != [sta::max_slew_violation_count]} {
  error "path_read: slew report lists $pins_over pins, the timer counts [sta::max_slew_violation_count]"
}
out ""
out [format "slew: %d pins over %s ps on %d nets" $pins_over $limit [dict size $violations]]
set groups [dict create]
foreach net [lsort -command {apply {{a b} {
    global violations
    expr {[dict get $violations $a slew] < [dict get $violations $b slew] ? 1 : -1}
  }}} [dict keys $violations]] {
  set sta_net [get_nets $net]
  set driver [lindex [get_pins -quiet -of_objects $sta_net -filter "direction == output"] 0]
  set driver_cell [expr {$driver eq "" ? "port" : [cell_of $driver]}]
  set driver_name [expr {$driver eq "" ? $net : [get_full_name $driver]}]
  set lengths [net_layers [sta::sta_to_db_net $sta_net]]
  set routed [routed_length $lengths]
  lassign [net_parasitics $sta_net] capacitance resistance
  set fanout [llength [get_pins -of_objects $sta_net -filter "direction == input"]]
  set worst_pin [dict get $violations $net pin]
  set unit [regsub -all {\[\d+\]} [lindex [split $worst_pin /] 0] {[*]}]
  if {[regexp {^(wire|load_slew|rebuffer|split|max_length)\d+} $unit -> prefix]} {
    set unit "$prefix repeaters"
  }
  set group "$driver_cell into $unit"
  set count [dict get $violations $net count]
  if {[dict exists $groups $group]} {
    set count [expr {[dict get $groups $group] + $count}]
  }
  dict set groups $group $count
  out [format "  %-44s %-22s %-44s pins %2d, worst %6.1f ps at %s, fanout %2d, routed %6.1f um (%s), span %5.1f um, %.1f fF, %.2f kohm" \
    $net $driver_cell $driver_name [dict get $violations $net count] [dict get $violations $net slew] $worst_pin \
    $fanout $routed [layer_text $lengths] [net_span $sta_net] $capacitance $resistance]
}
dict for {group count} $groups {
  puts "path_read: slew $count pins, $group"
}
out ""
close $report
puts "path_read: report [file tail $::env(PATH_REPORT)]"
