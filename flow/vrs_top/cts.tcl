# Block clock tree structure

# clock layers and rule
# Every clock net above the leaves (trunk, branches, taps, the nets down to
# the clock gates and the upper levels of the builder's trees) gets the
# clock layers of the route stage, M4 to M7 (grt_layers.tcl), so that the
# balance below pads on the layers that the nets are routed on. Run top v1
# balanced them on M6 and M7 alone while the route stage put them on M4
# and M5, whose resistance is about 1.7 times M6's; the strip, the farthest
# tap, then arrived 54 ps behind the tiles at SS. The range is written out,
# because the platform gives this stage no MAX_ROUTING_LAYER. The global
# router applies its clock range to exactly these nets, and the range is
# kept in the database for the route stage. Where the router takes them up
# to M6 and M7, the rule doubles the spacing there and the width on M7. M6
# keeps its own width, because a double-width M6 jog is an even multiple
# of the minimum width (M6.W.3) and bends (M6.AUX.3): 9 markers and 6
# router violations in run s4. The leaf nets keep the default rule and
# layers, because about 6,100 of their sinks sit in the strip's crowded
# columns.
set_routing_layers -clock M4-M7
create_ndr -name clock_double -width {M6 *1 M7 *2} -spacing {M6 *2 M7 *2}

# estimate clock wires on their layers
# The platform's clock estimate is 51 ohm/um, an average of the lower
# layers. The nets above the leaves are estimated at M4 (horizontal) and M5
# (vertical), where the balance's global route puts nearly all of their
# wire, from the platform's layer RC (clock_groups.tcl). The extraction
# rules hold one width a layer, so the real parasitics are known only once
# the routed block is extracted, and the clock ECO trims what is left.
source [file join [file dirname [info script]] clock_groups.tcl]
set_clock_pair_rc cts

# stop on tile means from another tile run
# The balance pads to the tiles' register means, so they must come from the
# routed tile whose views the stage times.
source [file join [file dirname [info script]] tile_source.tcl]
check_tile_source $::env(TOP_TILE_CLOCK_MEANS) [tile_source_views]

# drop the band's fences
# They have placed the units. The legalizer after the tree and after each
# repair would have to move every new buffer that lands in one out of it,
# and without them it moves new cells only a little.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "cts: fence [$region getName] removed"
  odb::dbRegion_destroy $region
}

# take the tiles off the clock net
# The tiles' clk pins hang on the taps below once the trunk is built.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend tiles $inst
  }
}

# tap places
# One tap stands in the band's middle at each column of tiles, where the two
# tiles' clk pins and the spine logic beside them share it, and one in the
# middle of the east strip. The west end's logic joins the first column.
set band_low 0
set band_high [[$block getDieArea] yMax]
set columns [dict create]
set tiles_east 0
foreach inst $tiles {
  set box [$inst getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $inst
  set tiles_east [expr {max($tiles_east, [$box xMax])}]
  if {[$inst getOrient] eq "R0"} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set middle [expr {($band_low + $band_high) / 2}]
set tap_xs [lsort -integer [dict keys $columns]]
lappend tap_xs [expr {($tiles_east + [[$block getDieArea] xMax]) / 2}]
set tap_names {column_0 column_1 column_2 column_3 strip}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
# A buffer is named after the net it drives, with a suffix, because a
# netlist cannot give a cell and a net one name.
proc new_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Chain repeaters from the net INPUT at FROM_X to TO_X in STEPS equal
# steps at height Y, named PREFIX_1 and on, and return the last net. The
# hook is sourced inside a procedure, so places come as arguments.
proc repeaters {prefix input from_x to_x y steps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  for {set step 1} {$step <= $steps} {incr step} {
    set net [odb::dbNet_create $block ${prefix}_$step]
    new_buffer $master ${prefix}_$step [expr {$from_x + ($to_x - $from_x) * $step / $steps}] $y $input $net
    set input $net
  }
  return $input
}

# trunk and branches
# The trunk runs from the port to the point in the band that is equally far
# from the first column's tap and the strip's, and each tap's branch leaves
# there with the same number of repeaters, at most 90 um apart. The taps
# then arrive nearly together, with little padding, and a path between two
# taps shares the trunk. A trunk that ran east from the port past each tap
# in turn left 1,300 ps of clock path unshared between the first column and
# the strip, whose 5% derate cost the launch words 65 ps of setup.
set port [$block findBTerm clk]
set root_net [$port getNet]
set sinks [$root_net getITerms]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] + round(2.0 * $units)}]
set center_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2}]
set step_length [expr {90.0 * $units}]
set trunk_steps [expr {int(ceil(($center_x - $port_x) / $step_length))}]
set branch_steps [expr {int(ceil(($center_x - [lindex $tap_xs 0]) / $step_length))}]
set trunk_net [odb::dbNet_create $block clk_trunk_0]
new_buffer $trunk_master clk_trunk_0 $port_x $middle $root_net $trunk_net
set center_net [repeaters clk_trunk $trunk_net $port_x $center_x $middle $trunk_steps]

# taps
# Behind each branch one buffer drives the tap's net, which padding after
# the tree delays as a whole. The tap's net feeds the column's two tiles
# through one buffer and the spine logic through another, which the padding
# delays apart.
set tap_nets {}
foreach tap_x $tap_xs name $tap_names {
  set branch_net [repeaters clk_${name}_branch $center_net $center_x $tap_x $middle $branch_steps]
  set tap_net [odb::dbNet_create $block clk_${name}_tap]
  new_buffer $buffer_master clk_${name}_tap $tap_x [expr {$middle + round(0.54 * $units)}] $branch_net $tap_net
  lappend tap_nets $tap_net
}
puts [format "cts: trunk of %d repeaters to %.1f um, branches of %d to taps at %s um" [expr {$trunk_steps + 1}] \
  [expr {double($center_x) / $units}] $branch_steps [lmap tap_x $tap_xs {format %.1f [expr {double($tap_x) / $units}]}]]

# spine groups
# Each register or clock gate on the root net goes to its nearest tap. The
# spine's net feeds one buffer for the tap's clock gates, high in the
# branch, and one for its free registers, so that padding can delay either
# side.
set groups [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$inst getName] eq "clk_trunk_0_buffer"} continue
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set best 0
  for {set tap 1} {$tap < [llength $tap_xs]} {incr tap} {
    if {abs($center - [lindex $tap_xs $tap]) < abs($center - [lindex $tap_xs $best])} {
      set best $tap
    }
  }
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "free"}]
  dict lappend groups "$best $kind" $iterm
}

proc group_members {groups key} {
  if {[dict exists $groups $key]} {
    return [dict get $groups $key]
  }
  return {}
}

set clock_nets {}
set tap 0
foreach tap_net $tap_nets tap_x $tap_xs name $tap_names {
  set spine_net [odb::dbNet_create $block clk_$name]
  new_buffer $buffer_master clk_$name [expr {$tap_x + round(1.0 * $units)}] $middle $tap_net $spine_net
  set gates [group_members $groups "$tap gate"]
  if {[llength $gates]} {
    set gate_net [odb::dbNet_create $block clk_${name}_gates]
    new_buffer $buffer_master clk_${name}_gates [expr {$tap_x + round(2.0 * $units)}] $middle $spine_net $gate_net
    foreach iterm $gates {
      $iterm disconnect
      $iterm connect $gate_net
    }
    lappend clock_nets clk_${name}_gates
  }
  set free [group_members $groups "$tap free"]
  if {[llength $free]} {
    set sum_x 0
    set sum_y 0
    foreach iterm $free {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set free_net [odb::dbNet_create $block clk_${name}_free]
    new_buffer $buffer_master clk_${name}_free [expr {$sum_x / [llength $free]}] [expr {$sum_y / [llength $free]}] \
      $spine_net $free_net
    foreach iterm $free {
      $iterm disconnect
      $iterm connect $free_net
    }
    lappend clock_nets clk_${name}_free
  }
  puts [format "cts: tap %s, %d clock gates, %d free registers" $name [llength $gates] [llength $free]]
  incr tap
}
if {[llength [$root_net getITerms]] != 1} {
  error "cts: [expr {[llength [$root_net getITerms]] - 1}] sinks left on the root net"
}

# tiles
# Each tile's clk pin gets a buffer of its own beside the pin, in the band,
# so that the edge there stays within the transition that the tile's views
# take (clk_transition in its SDC). One BUFx4 at the tap driving
# both tiles' pins, about 60 um away each, gave 149 ps at FF in run top w1.
# The column's buffer stays at the tap, where the padding delays both tiles.
set tile_pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tile_pin_gap [expr {round(1.08 * $units)}]
foreach tap_net [lrange $tap_nets 0 3] tap_x [lrange $tap_xs 0 3] column {0 1 2 3} {
  set column_net [odb::dbNet_create $block clk_tiles_$column]
  new_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clk_tiles_$column \
    [expr {$tap_x - round(1.0 * $units)}] $middle $tap_net $column_net
  foreach inst [dict get $columns $tap_x] {
    set pin_box [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$tile_pin_master getWidth] / 2}]
    if {[$inst getOrient] eq "R0"} {
      set y [expr {[$box yMax] + $tile_pin_gap}]
    } else {
      set y [expr {[$box yMin] - $tile_pin_gap - [$tile_pin_master getHeight]}]
    }
    set pin_net [odb::dbNet_create $block clk_pin_[$inst getName]]
    new_buffer $tile_pin_master clk_pin_[$inst getName] $x $y $column_net $pin_net
    [$inst findITerm clk] connect $pin_net
  }
}

# trees below the taps
# The builder gets the taps' nets and the gates' own nets as roots, so the
# trunk stays as built. The APB clock and its gates get their trees too.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend clock_nets [$net getName]
  }
}
lappend clock_nets [[[$block findBTerm pclk] getNet] getName]
# The builder's own rule (double spacing on its roots) is left off, since
# the balance step puts clock_double on every net above the leaves.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets " "]]
puts "cts: [llength $clock_nets] clock roots for the builder"
