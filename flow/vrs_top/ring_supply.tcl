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

# Return the x extents of the M6 pads of NET_NAME centred on the rail at Y.
# A pad is an M6 shape under a micrometre each way.
proc rail_pads {block net_name m6 y units} {
  set pads {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
      if {[$shape getDX] >= $units || [$shape getDY] >= $units} continue
      if {([$shape yMin] + [$shape yMax]) / 2 != $y} continue
      lappend pads [list [$shape xMin] [$shape xMax]]
    }
  }
  return $pads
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
      if {$x_low >= $x_high} {
        error "ring_supply: no $net_name stack on the $ring ring's rail at [expr {double($y) / $units}] um"
      }

      # cover the end stacks' M6 pads
      # A pad stands 43 nm out past its via on each side, and a strap that
      # ends on the via leaves a bend (M6.AUX.3, run u2 and run top v1).
      set pads [rail_pads $block $net_name $m6 $y $units]
      foreach pad $pads {
        lassign $pad pad_low pad_high
        if {$pad_high >= $x_low && $pad_low <= $x_high} {
          set x_low [expr {min($x_low, $pad_low)}]
          set x_high [expr {max($x_high, $pad_high)}]
        }
      }
      set x_high [expr {min($x_high, [$die xMax] - $east_clearance)}]
      foreach pad $pads {
        lassign $pad pad_low pad_high
        if {($pad_low < $x_low && $pad_high > $x_low) || ($pad_low < $x_high && $pad_high > $x_high)} {
          error "ring_supply: the $ring ring's $net_name strap at [expr {double($y) / $units}] um ends inside a pad"
        }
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

# turn ring windows over to VSS
# Over each tile's pin-dense west half every window is a VDD strap, so the
# VSS rails there hang on the M6 straps alone, fed from about 50 um away.
# The windows along the ring alternate between the nets instead. A window
# turned over to VSS keeps its VDD strap over the tile, which feeds the
# tile's own M6 pins, and gets a VSS segment of its own over the whole
# ring, from the die edge to 0.2 um short of the tile edge, tied up to the VSS strap on M8 above the
# ring and down to the VSS stacks added above.
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set segment_gap [expr {round(0.2 * $units)}]
set rings [list south [$die yMin] [expr {$south_top - $segment_gap}] north [expr {$north_bottom + $segment_gap}] [$die yMax]]

proc shapes_on {block net_name layer x_low x_high y_low y_high} {
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
      if {[$shape xMax] < $x_low || [$shape xMin] > $x_high} continue
      if {[$shape yMax] <= $y_low || [$shape yMin] >= $y_high} continue
      lappend found $shape
    }
  }
  return $found
}

proc vias_on {block net_name layer_names x_low x_high y_low y_high} {
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      set name [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
      if {$name ni $layer_names} continue
      lassign [$shape getViaXY] x y
      if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
      lappend found $shape
    }
  }
  return $found
}

# find the templates: an M6-to-M7 via of a VSS stack on a ring rail, and
# a VSS M7-to-M8 via
set feeds [geometry_ring_feeds [geometry_ring_straps [geometry_tile_outer_pins $tile_master $units] \
  [expr {double([$tile_master getWidth]) / $units}]]]
set rail_via ""
set strap_via ""
foreach feed $feeds {
  lassign $feed net_name x
  if {$net_name ne "VSS"} continue
  set x [expr {[lindex $columns 0] + round($x * $units)}]
  set half [expr {round(0.3 * $units)}]
  foreach shape [vias_on $block VSS {M6/M7} [expr {$x - $half}] [expr {$x + $half}] [$die yMin] $south_top] {
    set rail_via [$shape getBlockVia]
    break
  }
  if {$rail_via ne "" && $rail_via ne "NULL"} break
}
foreach shape [vias_on $block VSS {M7/M8} [$die xMin] [$die xMax] [$die yMin] [$die yMax]] {
  set strap_via [$shape getBlockVia]
  if {$strap_via ne "NULL"} break
}
if {$rail_via eq "" || $rail_via eq "NULL" || $strap_via eq "" || $strap_via eq "NULL"} {
  error "ring_supply: no VSS via on M6 to M7 in a ring window, or none on M7 to M8, to copy"
}

# M7-to-M8 via for a segment's overlap with the M8 strap
# The copy keeps the template's cuts, spacing and enclosures, with as many
# rows of cuts as the overlap holds.
proc segment_via {block template height units} {
  set params [$template getViaParams]
  set cut [$params getYCutSize]
  set space [$params getYCutSpacing]
  set enclosure [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set rows [expr {($height - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$rows < 1} {
    error "ring_supply: an overlap of [expr {double($height) / $units}] um holds no M7-to-M8 cut"
  }
  set name "ring_feed_via7_$rows"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block $name]
  if {[$template getViaGenerateRule] ne "NULL"} {
    $via setViaGenerateRule [$template getViaGenerateRule]
  }
  $via setViaParams $params
  return $via
}

set turned 0
set segment_vias 0
foreach column $columns {
  foreach feed $feeds {
    lassign $feed net_name x_rel
    if {$net_name ne "VSS"} continue
    set x [expr {$column + round($x_rel * $units)}]
    set vdd_straps [shapes_on $block VDD $m7 [expr {$x - 1}] [expr {$x + 1}] [$die yMin] [$die yMax]]
    if {![llength $vdd_straps]} continue
    foreach {ring low high} $rings {
      foreach strap [shapes_on $block VDD $m7 [expr {$x - 1}] [expr {$x + 1}] $low $high] {
        set x_low [$strap xMin]
        set x_high [$strap xMax]
        set y_low [$strap yMin]
        set y_high [$strap yMax]
        set type [$strap getWireShapeType]
        set swire [$strap getSWire]

        # cut the VDD strap back to the tile
        odb::dbSBox_destroy $strap
        if {$ring eq "south" && $y_high > $south_top} {
          odb::dbSBox_create $swire $m7 $x_low $south_top $x_high $y_high $type
        }
        if {$ring eq "north" && $y_low < $north_bottom} {
          odb::dbSBox_create $swire $m7 $x_low $y_low $x_high $north_bottom $type
        }
        foreach via [vias_on $block VDD {M6/M7 M7/M8} $x_low $x_high $low $high] {
          odb::dbSBox_destroy $via
        }

        # lay the VSS segment and tie it down
        set segment_low $low
        set segment_high $high
        odb::dbSBox_create [dict get $swires VSS] $m7 $x_low $segment_low $x_high $segment_high STRIPE
        set center [expr {($x_low + $x_high) / 2}]
        foreach y [dict get $strapped $ring,VSS] {
          odb::dbSBox_create [dict get $swires VSS] $rail_via $center $y STRIPE
        }

        # tie it up to the M8 strap over the ring
        set m8_straps [shapes_on $block VSS $m8 $x_low $x_high $segment_low $segment_high]
        if {[llength $m8_straps] != 1} {
          error "ring_supply: [llength $m8_straps] VSS straps on M8 over the $ring ring at x [expr {double($x) / $units}] um"
        }
        set m8_strap [lindex $m8_straps 0]
        set overlap_low [expr {max($segment_low, [$m8_strap yMin])}]
        set overlap_high [expr {min($segment_high, [$m8_strap yMax])}]
        set via [segment_via $block $strap_via [expr {$overlap_high - $overlap_low}] $units]
        odb::dbSBox_create [dict get $swires VSS] $via $center [expr {($overlap_low + $overlap_high) / 2}] STRIPE
        incr segment_vias
        incr turned
      }
    }
  }
}
puts "ring_supply: [llength $feeds] windows a tile, $turned ring segments turned over to VSS, $segment_vias tied to M8"
