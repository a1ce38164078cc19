# Port ring supply

# The ring's rails are fed only where an M7 strap's stack covers no tile pin,
# and those windows fall by strap parity. Over each tile's pin-dense west half
# every window is a VDD strap, so the VSS rails ran about 50 um unfed there
# (run u1: 38.6 mV at the die's west end, 12 to 13 mV over the other tiles).
# Every VSS rail of the ring therefore gets an M6 strap along its length,
# and the middle VDD rail one too (the VDD rails read 4.8 mV at most in run
# u1). Each window gets a second stack, up to M6, onto the other net's
# strapped rails, and the straps tie every stack of their net together. M6
# is free there, because the port wires cross the ring on M3 and M5 and the
# new stacks stand in the same windows as the old ones.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m2 [$tech findLayer M2]
set m6 [$tech findLayer M6]

# strap width, an odd multiple of M6's 32 nm as the deck requires, leaving
# 0.11 um to its neighbours on the 0.27 um rail pitch
set strap_width [expr {round(0.160 * $units)}]
set east_clearance [expr {round(1.0 * $units)}]

# tiles and rings
set columns {}
set south_top [$die yMax]
set north_bottom 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set tile_master [$inst getMaster]
  lappend columns [$box xMin]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {min($south_top, [$box yMin])}]
  } else {
    set north_bottom [expr {max($north_bottom, [$box yMax])}]
  }
}
set columns [lsort -unique -integer $columns]

proc ring_of {y south_top north_bottom} {
  if {$y < $south_top} {
    return south
  }
  if {$y > $north_bottom} {
    return north
  }
  return ""
}

# ring rails
set rails [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m2} continue
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set ring [ring_of $y $south_top $north_bottom]
      if {$ring eq ""} continue
      dict lappend rails $ring,$net_name $y
    }
  }
}
foreach key [dict keys $rails] {
  dict set rails $key [lsort -unique -integer [dict get $rails $key]]
}
foreach key {south,VDD south,VSS north,VDD north,VSS} {
  if {![dict exists $rails $key]} {
    error "ring_supply: no $key rail in the ring"
  }
}

# strapped rails
set strapped [dict create]
foreach ring {south north} {
  dict set strapped $ring,VSS [dict get $rails $ring,VSS]
  set ys [dict get $rails $ring,VDD]
  dict set strapped $ring,VDD [list [lindex $ys [expr {[llength $ys] / 2}]]]
}

# window places
set windows {}
foreach strap [geometry_ring_straps [geometry_tile_outer_pins $tile_master $units] [expr {double([$tile_master getWidth]) / $units}]] {
  lassign $strap net_name x
  foreach column $columns {
    lappend windows [list $net_name [expr {$column + round($x * $units)}]]
  }
}

# take each net's stack at a ring rail as its template
# A template holds the vias from M2 to M6 and the M3 to M6 pads, relative
# to the stack's centre, and leaves out the M6 to M7 via.
proc stack_template {block net_name x y} {
  set template {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      set center_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set center_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {abs($center_x - $x) > 2 || abs($center_y - $y) > 2} continue
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M2 M3 M4 M5}} continue
        lassign [$shape getViaXY] via_x via_y
        lappend template [list via $via [expr {$via_x - $x}] [expr {$via_y - $y}] [$shape getWireShapeType]]
      } elseif {[[$shape getTechLayer] getName] in {M3 M4 M5 M6}} {
        lappend template [list box [$shape getTechLayer] [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
          [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}] [$shape getWireShapeType]]
      }
    }
  }
  return $template
}

set templates [dict create]
foreach window $windows {
  lassign $window net_name x
  if {[dict exists $templates $net_name]} continue
  set y [lindex [dict get $rails south,$net_name] 1]
  set template [stack_template $block $net_name $x $y]
  set vias [llength [lsearch -all -index 0 $template via]]
  if {$vias == 4} {
    dict set templates $net_name $template
  }
}
foreach net_name {VDD VSS} {
  if {![dict exists $templates $net_name]} {
    error "ring_supply: no complete $net_name stack in a ring window to copy"
  }
}

# add the other net's stacks in every window
set swires [dict create]
foreach net_name {VDD VSS} {
  dict set swires $net_name [lindex [[$block findNet $net_name] getSWires] 0]
}
set stacks 0
set places [dict create]
foreach window $windows {
  lassign $window strap_net x
  set net_name [expr {$strap_net eq "VDD" ? "VSS" : "VDD"}]
  set swire [dict get $swires $net_name]
  foreach ring {south north} {
    foreach y [dict get $strapped $ring,$net_name] {
      foreach part [dict get $templates $net_name] {
        if {[lindex $part 0] eq "via"} {
          lassign $part kind via dx dy type
          odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type
        } else {
          lassign $part kind layer x_low y_low x_high y_high type
          odb::dbSBox_create $swire $layer [expr {$x + $x_low}] [expr {$y + $y_low}] \
            [expr {$x + $x_high}] [expr {$y + $y_high}] $type
        }
      }
      incr stacks
    }
  }
}

# lay the M6 straps along each ring
# Each strap reaches every stack of its net on its rail, new or old.
set straps 0
foreach ring {south north} {
  foreach net_name {VDD VSS} {
    foreach y [dict get $strapped $ring,$net_name] {
      set x_low [$die xMax]
      set x_high [$die xMin]
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} continue
          set via [$shape getBlockVia]
          if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M6"} continue
          lassign [$shape getViaXY] via_x via_y
          if {$via_y != $y} continue
          set x_low [expr {min($x_low, [$shape xMin])}]
          set x_high [expr {max($x_high, [$shape xMax])}]
        }
      }
      set x_high [expr {min($x_high, [$die xMax] - $east_clearance)}]
      if {$x_low >= $x_high} {
        error "ring_supply: no $net_name stack on the $ring ring's rail at [expr {double($y) / $units}] um"
      }
      odb::dbSBox_create [dict get $swires $net_name] $m6 $x_low [expr {$y - $strap_width / 2}] \
        $x_high [expr {$y + $strap_width / 2}] STRIPE
      puts [format "ring_supply: %s ring %s strap on M6 at y %.3f um from x %.3f to %.3f um" $ring $net_name \
        [expr {double($y) / $units}] [expr {double($x_low) / $units}] [expr {double($x_high) / $units}]]
      incr straps
    }
  }
}
puts "ring_supply: [llength $windows] windows, $stacks stacks added for the other net, $straps M6 straps"
