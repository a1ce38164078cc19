# Block clock groups and their arrival

source [file join [file dirname [file normalize [file join [lindex [auto_execok signoff] 0] ..]]] sdc.tcl]

# Read the tile's register clock arrival behind the clk pin, written from
# the tile's own run (clock_tile_means.tcl), as a dict by corner (slow,
# fast) of dicts with mean and, where the file gives them, early and late,
# in ps.
proc read_tile_file {path} {
  set stream [open $path r]
  set values [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^tile_odb_sha256\s+[0-9a-f]{64}\s*$} $line]} continue
    if {![regexp {^(ss|ff)_(mean|early|late)_ps\s+(-?[0-9.]+)\s*$} $line -> key kind value]} {
      close $stream
      error "clock_groups: unreadable line in $path: $line"
    }
    dict set values [expr {$key eq "ss" ? "slow" : "fast"}] $kind $value
  }
  close $stream
  foreach corner {slow fast} {
    if {![dict exists $values $corner mean]} {
      error "clock_groups: no [expr {$corner eq "slow" ? "ss" : "ff"}]_mean_ps in $path"
    }
  }
  return $values
}

# Return the tiles' mean register arrival behind the clk pin by corner.
proc read_tile_means {path} {
  return [dict map {corner values} [read_tile_file $path] {dict get $values mean}]
}

# Return the tile's earliest and latest register arrival behind the clk
# pin by corner, as {early late}.
proc read_tile_spread {path} {
  set values [read_tile_file $path]
  set result [dict create]
  foreach corner {slow fast} {
    foreach kind {early late} {
      if {![dict exists $values $corner $kind]} {
        error "clock_groups: no [expr {$corner eq "slow" ? "ss" : "ff"}]_${kind}_ps in $path"
      }
    }
    dict set result $corner [list [dict get $values $corner early] [dict get $values $corner late]]
  }
  return $result
}

# Estimate clock wires at M4 (horizontal) and M5 (vertical) for every
# scene, at the layer's resistance and capacitance. The clock rule widens
# only M7, which the global route leaves nearly unused (cts.tcl).
proc set_clock_pair_rc {prefix} {
  set_wire_rc -clock -layers {M4 M5}
  foreach scene [sta::scenes] {
    set values {}
    foreach layer {M4 M5} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set per_micron [sta::distance_ui_sta 1.0]
      lappend values [sta::resistance_sta_ui [expr {[est::layer_resistance $tech_layer $scene] * $per_micron}]] \
        [sta::capacitance_sta_ui [expr {[est::layer_capacitance $tech_layer $scene] * $per_micron}]]
    }
    lassign $values h_resistance h_capacitance v_resistance v_capacitance
    if {[tcl::mathfunc::min {*}$values] <= 0} {
      error "$prefix: no layer RC for M4 and M5 at $scene (read the platform's setRC.tcl first)"
    }
    set_wire_rc -clock -corner $scene -h_resistance $h_resistance -h_capacitance $h_capacitance \
      -v_resistance $v_resistance -v_capacitance $v_capacitance
    puts [format "%s: %s clock wires at %.2f ohm/um and %.3f fF/um (M4), %.2f ohm/um and %.3f fF/um (M5)" $prefix $scene \
      [expr {$h_resistance * 1000}] $h_capacitance [expr {$v_resistance * 1000}] $v_capacitance]
  }
}

# Return the group (TAP or TAP_free) whose net feeds NET, or "".
proc group_of_net {net} {
  set name [$net getName]
  if {[info exists ::clock_group_cache($name)]} {
    return $::clock_group_cache($name)
  }
  set group ""
  if {[regexp {^clk_(column_\d|strip)(_free|_gates)?$} $name -> tap side]} {
    set group $tap[expr {$side eq "_free" ? "_free" : ""}]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm CLK] getNet]
      } else {
        set input [[$inst findITerm A] getNet]
      }
      if {$input ne "NULL"} {
        set group [group_of_net $input]
      }
    }
  }
  set ::clock_group_cache($name) $group
  return $group
}

# Return the clock gate that drives the registers on NET, or "".
proc gate_of_net {net} {
  set name [$net getName]
  if {[info exists ::clock_gate_cache($name)]} {
    return $::clock_gate_cache($name)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
      set gate [gate_of_net [[$inst findITerm A] getNet]]
    }
  }
  set ::clock_gate_cache($name) $gate
  return $gate
}

# Return the nets of CLOCKS (port names) above the leaves and the leaf nets,
# as two lists. A leaf net reaches a register's clock pin or a tile; a net
# that reaches only buffers and clock gates is above the leaves, the rule
# that the global router applies to its clock layer range.
proc clock_net_levels {clocks} {
  set block [ord::get_db_block]
  set upper {}
  set leaves {}
  set pending {}
  foreach clock $clocks {
    lappend pending [[$block findBTerm $clock] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set leaf 1
      } elseif {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    } else {
      lappend upper $net
    }
  }
  return [list $upper $leaves]
}

# Put the clock rule RULE on every net of CLOCKS above the leaves and take
# any rule off the leaves, and return the two counts.
proc assign_clock_rule {clocks rule} {
  set ndr [[ord::get_db_block] findNonDefaultRule $rule]
  if {$ndr eq "NULL"} {
    error "clock_groups: no non-default rule $rule"
  }
  lassign [clock_net_levels $clocks] upper leaves
  foreach net $upper {
    $net setSigType CLOCK
    $net setNonDefaultRule $ndr
  }
  foreach net $leaves {
    $net setSigType CLOCK
    $net setNonDefaultRule NULL
  }
  return [list [llength $upper] [llength $leaves]]
}

# Report the global route's wire on each layer for the nets of CLOCKS, as
# totals for the nets above the leaves and for the leaves, and list the
# nets above the leaves with wire between M2 and the layers LAYERS. Each
# cell pin is reached on M1 or M2, so the route's stubs there are pin
# access, not routing.
proc report_clock_layers {prefix clocks layers} {
  set tech [ord::get_db_tech]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  # The router's lengths are indexed by the layer's number in the technology.
  set names [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set names [$layer getNumber] [$layer getName]
    }
  }
  lassign [clock_net_levels $clocks] upper leaves
  set strays {}
  foreach level {upper leaves} {
    set totals [dict create]
    foreach net [set $level] {
      set index 0
      foreach length [grt::route_layer_lengths $net] {
        if {$length > 0 && [dict exists $names $index]} {
          set layer [dict get $names $index]
          dict incr totals $layer $length
          if {$level eq "upper" && $layer ni [concat $layers M1 M2] && $length >= $units} {
            lappend strays [format "%s %s %.2f um" [$net getName] $layer [expr {double($length) / $units}]]
          }
        }
        incr index
      }
    }
    set parts {}
    foreach layer [lsort [dict keys $totals]] {
      lappend parts [format "%s %.1f" $layer [expr {double([dict get $totals $layer]) / $units}]]
    }
    puts [format "%s: %d clock nets %s, wire by layer (um): %s" $prefix [llength [set $level]] \
      [expr {$level eq "upper" ? "above the leaves" : "at the leaves"}] [join $parts ", "]]
  }
  foreach stray [lrange $strays 0 19] {
    puts "$prefix: between M2 and [join $layers " and "]: $stray"
  }
  puts "$prefix: [llength $strays] wires of a micrometre or more of clock nets above the leaves between M2 and [join $layers " and "]"
  return [llength $strays]
}

# Return the column of the tile INST, whose clk pin hangs on a buffer of
# its own below the column's clk_tiles net.
proc tile_column {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net ne "NULL" && [string match clk_pin_* [$net getName]]} {
    set driver [[net_driver $net] getInst]
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || ![regexp {^clk_tiles_(\d)$} [$net getName] -> column]} {
    error "clock_groups: [$inst getName] clk is not below a clk_tiles net"
  }
  return $column
}

# Mean register arrival of each spine group, of each gate's registers, of
# each column's tiles and of all tiles, by corner, in ps. A tile's registers
# count as its clk pin plus the tile's own mean (TILE_MEANS, by corner).
# The caller sets the parasitics.
proc measure_groups {tile_means} {
  set block [ord::get_db_block]
  array unset ::clock_group_cache
  array unset ::clock_gate_cache
  lassign [::clock_arrival::measure clk] name pins means
  set sums [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]
    set group [group_of_net $net]
    if {$group eq ""} continue
    set gate [gate_of_net $net]
    dict for {corner time} $corners {
      dict lappend sums [list $group $corner] [sta::time_sta_ui $time]
      if {$gate ne ""} {
        dict lappend sums [list gate:$group:$gate $corner] [sta::time_sta_ui $time]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set column [tile_column $inst]
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
      if {![dict exists $tile_means $corner]} {
        error "clock_groups: no tile mean for corner $corner"
      }
      set arrival [expr {[sta::time_sta_ui $time] + [dict get $tile_means $corner]}]
      dict lappend sums [list tiles_$column $corner] $arrival
      dict lappend sums [list tiles $corner] $arrival
    }
  }
  return [dict map {key values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc arrival {means group corner} {
  if {![dict exists $means [list $group $corner]]} {
    return ""
  }
  return [dict get $means [list $group $corner]]
}

# The spine's groups, each judged against the tiles' mean.
proc spine_groups {means} {
  set groups {}
  foreach key [dict keys $means] {
    set group [lindex $key 0]
    if {[regexp {^(column_\d|strip)(_free)?$} $group] && $group ni $groups} {
      lappend groups $group
    }
  }
  return [lsort $groups]
}

# Print every group's arrival and, for the spine's, its offset from the
# tiles' mean, under LABEL.
proc report_groups {prefix label means} {
  set corners [lsort -decreasing [lsort -unique [lmap key [dict keys $means] {lindex $key 1}]]]
  foreach key [lsort [dict keys $means]] {
    lassign $key group corner
    if {[string match gate:* $group]} continue
    set value [dict get $means $key]
    set offset ""
    if {[regexp {^(column_\d|strip)(_free)?$} $group]} {
      set offset [format "  %+6.1f ps from the tiles" [expr {$value - [arrival $means tiles $corner]}]]
    }
    puts [format "%s: %s %-16s %-4s %6.1f ps%s" $prefix $label $group $corner $value $offset]
  }
}

# Return the driver's pin on NET.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock_groups: [$net getName] has no driver"
}

# Return a name with SUFFIX_NUMBER appended to BASE that no instance and no
# net of the block has. A pad and its net share the number, so that every
# name stays apart from every other (sign-off's parasitics reader and the
# netlist reader both stop on an instance and a net of one name).
proc free_number {base suffixes} {
  set block [ord::get_db_block]
  for {set number 1} {1} {incr number} {
    set taken 0
    foreach suffix $suffixes {
      set name ${base}_${suffix}_$number
      if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        set taken 1
      }
    }
    if {!$taken} {
      return $number
    }
  }
}

# Create a clock net above the leaves, with the rule of the net RULE_NET.
proc new_clock_net {name rule_net} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $net setNonDefaultRule [$rule_net getNonDefaultRule]
  return $net
}

# Put COUNT pads of MASTER right after the driver of NET, beside it, or
# take off the last -COUNT that were put there. A pad is named NET_pad_N and
# the net in front of it NET_pad_net_N.
proc add_padding {net master count} {
  set block [ord::get_db_block]
  set name [$net getName]
  set driver [net_driver $net]
  set box [[$driver getInst] getBBox]
  for {set step 0} {$step < $count} {incr step} {
    set number [free_number $name {pad pad_net}]
    set input [new_clock_net ${name}_pad_net_$number $net]
    $driver disconnect
    $driver connect $input
    set inst [odb::dbInst_create $block $master ${name}_pad_$number]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    set driver [$inst findITerm Y]
  }
  for {set step 0} {$step < -$count} {incr step} {
    set pad [[net_driver $net] getInst]
    if {![string match ${name}_pad_* [$pad getName]]} {
      error "clock_groups: no padding left on $name"
    }
    set input [[$pad findITerm A] getNet]
    set previous [net_driver $input]
    odb::dbInst_destroy $pad
    $previous disconnect
    $previous connect $net
    odb::dbNet_destroy $input
  }
}

# Put COUNT pads of MASTER in front of the clock pin of the gate GATE, or
# take off the last -COUNT. The pads are named clk_gate_pad_N and the nets
# behind them clk_gate_pad_net_N.
proc pad_pin {gate master count} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set pin [$inst findITerm CLK]
  set box [$inst getBBox]
  for {set step 0} {$step < $count} {incr step} {
    set number [free_number clk_gate {pad pad_net}]
    set net [$pin getNet]
    set output [new_clock_net clk_gate_pad_net_$number $net]
    set buffer [odb::dbInst_create $block $master clk_gate_pad_$number]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin disconnect
    $pin connect $output
  }
  for {set step 0} {$step < -$count} {incr step} {
    set net [$pin getNet]
    set pad [[net_driver $net] getInst]
    if {![string match clk_gate_pad_* [$pad getName]]} {
      error "clock_groups: no padding left in front of $gate"
    }
    set input [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    $pin disconnect
    $pin connect $input
    odb::dbNet_destroy $net
  }
}

# Return the count of added pads, each adding STEP (a dict by corner), that
# brings every corner's OFFSET closest to zero. It may be as low as -FLOOR,
# which takes pads off again.
proc best_count {offset step floor} {
  set best 0
  set best_error 1e9
  for {set count -$floor} {$count <= 60} {incr count} {
    set error 0.0
    dict for {corner value} $offset {
      set error [expr {max($error, abs($value + $count * [dict get $step $corner]))}]
    }
    if {$error < $best_error - 0.05} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Pad each item of ITEMS, a list of {label padder offset}, until its
# OFFSET, a command on the measured means that gives a dict of the
# late-minus-early difference by corner (negative: the item's side is
# early), is closest to zero at both corners. PADDER adds a count of pads,
# or takes them off for a negative count. MEASURE is the command that times
# the block and returns the means. The items of one batch are independent,
# and each offset is taken against a group that no item of the batch pads.
# Two pads go on each item first to measure one pad's delay at each corner,
# then the rest at once, or one or both come off again where they
# overshoot. Return the means after the batch.
proc pad_batch {prefix items means measure} {
  set pending {}
  foreach item $items {
    lassign $item label padder offset
    set before [{*}$offset $means]
    if {[tcl::mathfunc::max {*}[lmap value [dict values $before] {expr {-$value}}]] < 5.0} {
      puts [format "%s: %s at %s ps, no padding" $prefix $label [dict map {corner value} $before {format %.1f $value}]]
      continue
    }
    {*}$padder 1
    lappend pending [list $label $padder $offset $before]
  }
  if {![llength $pending]} {
    return $means
  }

  # The first pad in front of a gate also takes the gate's input load off
  # the tree's leaf net, which hides part of its own delay, so the step is
  # measured on a second pad.
  set means [{*}$measure]
  set first {}
  foreach item $pending {
    lassign $item label padder offset before
    lappend first [{*}$offset $means]
    {*}$padder 1
  }
  set means [{*}$measure]

  # A pad adds 10 to 30 ps. A step under 0.5 ps means that the offset does
  # not see the pad (a reference that moves with it, a pad off the group's
  # path or timing that was not updated), and any count would then be
  # chosen on noise.
  set weak {}
  foreach item $pending once $first {
    lassign $item label padder offset before
    set after [{*}$offset $means]
    set step [dict map {corner value} $after {expr {$value - [dict get $once $corner]}}]
    set least [tcl::mathfunc::min {*}[dict values $step]]
    if {$least < 0.5} {
      lappend weak [format "%s %s ps" $label [dict map {corner value} $step {format %.2f $value}]]
      continue
    }
    set count [best_count $after $step 2]
    if {$count != 0} {
      {*}$padder $count
    }
    puts [format "%s: %s at %s ps, %d pads in all, one pad %s ps" $prefix $label \
      [dict map {corner value} $before {format %.1f $value}] [expr {$count + 2}] \
      [dict map {corner value} $step {format %.1f $value}]]
  }
  if {[llength $weak]} {
    error "$prefix: padding step under 0.5 ps on [join $weak {, }]"
  }
  return [{*}$measure]
}

# Return the arrival of the group LATE less that of EARLY, by corner.
proc difference {means late early} {
  set result {}
  foreach corner {slow fast} {
    dict set result $corner [expr {[arrival $means $late $corner] - [arrival $means $early $corner]}]
  }
  return $result
}

# Fail when an instance shares its name with a net, or with the bus that a
# net is a bit of. The netlist reader stops on such a pair, and sign-off's
# parasitics reader drops the net's inner nodes.
proc check_distinct_names {prefix} {
  set block [ord::get_db_block]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set clashes {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instances $name]} {
      lappend clashes "instance and net $name"
    } elseif {[regexp {^(.*[^\\])\[[0-9]+\]$} $name -> bus] && [dict exists $instances $bus]} {
      if {![info exists seen($bus)]} {
        lappend clashes "instance $bus and bus of net $name"
      }
      set seen($bus) 1
    }
  }
  if {[llength $clashes]} {
    foreach clash [lrange $clashes 0 9] {
      puts "$prefix: name clash: $clash"
    }
    error "$prefix: [llength $clashes] instances share a name with a net, such as [lindex $clashes 0]"
  }
  puts "$prefix: [dict size $instances] instances and [llength [$block getNets]] nets, no instance named as a net"
}
