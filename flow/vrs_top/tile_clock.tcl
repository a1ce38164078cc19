# Tile clock branch

# Each tile's registers sit the tile's own insertion delay behind its clk
# pin, so the tiles get a branch of their own after the spine's tree, padded
# until their registers meet the spine's mean arrival at the slow corner.
# The farthest column can't be reached that early, so the spine's tree is
# padded too.
source [file join [file dirname [file normalize [file join [lindex [auto_execok signoff] 0] ..]]] sdc.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set root_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

# The insertion delay is the midpoint of the view's shortest and longest
# clock tree path at the slow corner, the same measure as the spine's
# arrival at each register.
proc view_insertion {library} {
  set stream [open $library r]
  set inside 0
  set kind ""
  set values [dict create]
  set rise 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("?clk"?\)} $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[regexp {^\s*pin\(} $line]} break
    regexp {timing_type : (\w+);} $line -> kind
    if {[regexp {cell_rise} $line]} {
      set rise 1
    } elseif {$rise && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
      dict set values $kind $value
      set rise 0
    }
  }
  close $stream
  if {![dict exists $values min_clock_tree_path] || ![dict exists $values max_clock_tree_path]} {
    error "tile_clock: no clock tree path for clk in $library"
  }
  return [expr {([dict get $values min_clock_tree_path] + [dict get $values max_clock_tree_path]) / 2}]
}
set library [lsearch -inline $::env(SLOW_LIB_FILES) *vrs_tile_slow.lib]
set insertion [view_insertion $library]

proc new_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# columns of tiles by their clk pins
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
}
set middle [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set pad_x [expr {[$port_box xMax] + round(1.0 * $units)}]

# take the spine's tree behind a padding buffer
# More padding buffers go in front of clk_spine when the tiles' branch
# cannot reach the farthest column early enough.
set spine_net [odb::dbNet_create $block clk_spine]
foreach iterm [$root_net getITerms] {
  $iterm disconnect
  $iterm connect $spine_net
}
new_buffer $buffer_master clk_spine_pad_0 $pad_x $middle $root_net $spine_net

# trunk
# The trunk runs from the port to the middle of the tile columns, and from
# there west and east to a buffer at each column, which drives the column's
# south and north clk pins, 25 um away, through its padding buffers. Trunk
# buffers 30 um apart made the branch slower than these, 60 to 180 um
# apart, because the buffers' own delay then dominates.
set column_xs [lsort -integer [dict keys $columns]]
set center_x [expr {([lindex $column_xs 1] + [lindex $column_xs 2]) / 2}]
set port_x [expr {[$port_box xMax] + round(2.0 * $units)}]
set relay_net [odb::dbNet_create $block clk_tiles_relay]
new_buffer $buffer_master clk_tiles_relay [expr {($port_x + $center_x) / 2}] $middle $root_net $relay_net
set center_net [odb::dbNet_create $block clk_tiles_center]
new_buffer $buffer_master clk_tiles_center $center_x $middle $relay_net $center_net
set leaves {}
foreach side {west east} order [list [lreverse [lrange $column_xs 0 1]] [lrange $column_xs 2 3]] {
  set previous $center_net
  foreach column_x $order {
    set index [lsearch $column_xs $column_x]
    set trunk_net [odb::dbNet_create $block clk_tiles_trunk_$index]
    new_buffer $buffer_master clk_tiles_trunk_$index $column_x $middle $previous $trunk_net
    set column_net [odb::dbNet_create $block clk_tiles_$index]
    new_buffer $pad_master clk_tiles_pad_${index}_0 $column_x $middle $trunk_net $column_net
    foreach pin [dict get $columns $column_x] {
      $pin connect $column_net
    }
    lappend leaves [list $index $column_net [dict get $columns $column_x] $column_x]
    set previous $trunk_net
  }
}
set leaves [lsort -integer -index 0 $leaves]

proc pin_arrival {pin} {
  return [get_property [get_pins [$pin getName]] arrival_max_rise]
}

proc column_arrival {leaf} {
  set arrivals {}
  foreach pin [lindex $leaf 2] {
    lappend arrivals [pin_arrival $pin]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Put COUNT more buffers of MASTER in front of the net PAD_NET, at X Y.
# The hook is sourced inside a procedure, so places come as arguments.
proc add_padding {prefix master pad_net x y count} {
  set block [ord::get_db_block]
  for {set step 0} {$step < $count} {incr step} {
    set number 1
    while {[$block findInst ${prefix}_$number] ne "NULL"} {
      incr number
    }
    set driver ""
    foreach iterm [$pad_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set input [odb::dbNet_create $block ${prefix}_net_$number]
    $driver disconnect
    $driver connect $input
    new_buffer $master ${prefix}_$number $x $y $input $pad_net
  }
}

proc spine_arrival {} {
  return [mean_clock_arrival clk slow]
}

# Pad until VALUE reaches TARGET. Both are commands; one padding buffer is
# added first to measure its delay, then the rest at once.
proc pad_to {label prefix master pad_net x y value target} {
  set need [expr {[{*}$target] - [{*}$value]}]
  if {$need < 10.0} {
    puts [format "tile_clock: %s needs %.1f ps, no padding" $label $need]
    return
  }
  set before [{*}$value]
  add_padding $prefix $master $pad_net $x $y 1
  estimate_parasitics -placement
  set step [expr {[{*}$value] - $before}]
  set need [expr {[{*}$target] - [{*}$value]}]
  set count [expr {$step > 0 ? int(floor($need / $step + 0.5)) : 0}]
  if {$count > 0} {
    add_padding $prefix $master $pad_net $x $y $count
    estimate_parasitics -placement
  }
  puts [format "tile_clock: %s padded by %d buffers of %.1f ps, now at %.1f ps against %.1f ps" \
    $label [expr {$count + 1}] $step [{*}$value] [{*}$target]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest [lindex [lsort -real -index 1 [lmap leaf $leaves {list $leaf [column_arrival $leaf]}]] end 0]
puts [format "tile_clock: spine mean arrival %.1f ps slow, tile insertion %.1f ps, latest column %d at %.1f ps" \
  [spine_arrival] $insertion [lindex $latest 0] [column_arrival $latest]]

# pad the spine until the farthest column can meet it
pad_to spine clk_spine_pad $buffer_master $spine_net $pad_x $middle \
  [list apply {{insertion} {expr {[spine_arrival] - $insertion}}} $insertion] [list column_arrival $latest]

# pad each column to the spine
foreach leaf $leaves {
  pad_to "column [lindex $leaf 0]" clk_tiles_pad_[lindex $leaf 0] $pad_master [lindex $leaf 1] [lindex $leaf 3] $middle \
    [list column_arrival $leaf] [list apply {{insertion} {expr {[spine_arrival] - $insertion}}} $insertion]
}
foreach leaf $leaves {
  foreach pin [lindex $leaf 2] {
    puts [format "tile_clock: %s at %.1f ps slow, its registers about %.1f ps against the spine's %.1f ps" \
      [[$pin getInst] getName] [pin_arrival $pin] [expr {[pin_arrival $pin] + $insertion}] [spine_arrival]]
  }
}
