# Block grid by region

# The M7 straps keep their full pitch over the tiles, where the tile's drop
# is analysed at the vias onto its M6 pins, and in the channels, whose short
# rows have no other feed. Over the band and the strip only every
# SPINE_STEP-th pair of straps stays, sized to the spine's own current. The
# removed straps took about 42% of M7 there, and their via stacks blocked
# M3 to M6 tracks at every rail that they crossed. Over the port ring only
# the straps whose stacks cover no tile pin stay (geometry_ring_straps), so
# that every port wire crosses the ring on its own track.
source [file join [file dirname [info script]] geometry.tcl]
set spine_step 4
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

# tile columns and rows
set columns {}
set band_low 0
set band_high [$die yMax]
set ring_low [$die yMax]
set ring_high 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set tile_master [$inst getMaster]
  lappend columns [list [$box xMin] [$box xMax]]
  if {[$inst getOrient] eq "R0"} {
    set band_low [expr {max($band_low, [$box yMax])}]
    set ring_low [expr {min($ring_low, [$box yMin])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
    set ring_high [expr {max($ring_high, [$box yMax])}]
  }
}
set columns [lsort -unique $columns]
if {[llength $columns] != 4 || $band_low >= $band_high} {
  error "pdn_trim: expected four tile columns around the band, found [llength $columns]"
}
set strip_x [lindex [lsort -integer -index 1 $columns] end 1]

proc column_of {x_low x_high columns} {
  foreach column $columns {
    if {$x_low >= [lindex $column 0] && $x_high <= [lindex $column 1]} {
      return 1
    }
  }
  return 0
}

proc in_channel {x_low x_high columns strip_x} {
  if {$x_low >= $strip_x || [column_of $x_low $x_high $columns]} {
    return 0
  }
  return 1
}

# find the M7 straps
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
      if {[$shape getDY] < [$die dy] / 2} continue
      lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2}] $shape $swire]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
if {[llength $straps] < 8} {
  error "pdn_trim: found [llength $straps] M7 straps"
}
set half_pitch [expr {[lindex $straps 1 0] - [lindex $straps 0 0]}]
set first_x [lindex $straps 0 0]

# ring straps in database units, relative to a tile's west edge
set ring_places {}
foreach strap [geometry_ring_straps [geometry_tile_outer_pins $tile_master $units] [expr {double([$tile_master getWidth]) / $units}]] {
  lappend ring_places [expr {round([lindex $strap 1] * $units)}]
}

proc ring_strap {center columns places} {
  foreach column $columns {
    if {$center < [lindex $column 0] || $center > [lindex $column 1]} continue
    foreach place $places {
      if {abs($center - [lindex $column 0] - $place) <= 1} {
        return 1
      }
    }
  }
  return 0
}

# cut the straps
# Over a tile column a strap keeps its spans over the tiles, its span over
# the band if it is a spine strap, and its spans over the ring if it is a
# ring strap. Each removed span is kept as x_low x_high y_low y_high, to
# find the vias that it fed.
set removed {}
set kept_whole 0
set kept_tiles 0
set kept_ring 0
foreach strap $straps {
  lassign $strap center shape swire
  set pair [expr {round(double($center - $first_x) / $half_pitch) / 2}]
  set spine_strap [expr {$pair % $spine_step == 0}]
  set x_low [$shape xMin]
  set x_high [$shape xMax]
  if {[in_channel $x_low $x_high $columns $strip_x]} {
    incr kept_whole
    continue
  }
  set y_low [$shape yMin]
  set y_high [$shape yMax]
  set type [$shape getWireShapeType]
  if {![column_of $x_low $x_high $columns]} {
    if {$spine_strap} {
      incr kept_whole
      continue
    }
    lappend removed [list $x_low $x_high $y_low $y_high]
    odb::dbSBox_destroy $shape
    continue
  }
  set ring [ring_strap $center $columns $ring_places]
  set spans [list [list $y_low $ring_low $ring] [list $ring_low $band_low 1] [list $band_low $band_high $spine_strap] \
    [list $band_high $ring_high 1] [list $ring_high $y_high $ring]]
  odb::dbSBox_destroy $shape
  set low ""
  foreach span $spans {
    lassign $span span_low span_high keep
    if {$keep} {
      if {$low eq ""} {
        set low $span_low
      }
      set high $span_high
      continue
    }
    if {$low ne ""} {
      odb::dbSBox_create $swire $m7 $x_low $low $x_high $high $type
      set low ""
    }
    lappend removed [list $x_low $x_high $span_low $span_high]
  }
  if {$low ne ""} {
    odb::dbSBox_create $swire $m7 $x_low $low $x_high $high $type
  }
  incr kept_tiles
  incr kept_ring $ring
}

# remove the vias under the removed spans
# Stacks from the rails (M2) up to M7 and the M7-to-M8 vias lie within the
# strap's width. The rails' own M1-to-M2 vias stay. A span that ends at the
# die edge takes the stacks on the edge's rail too, since the straps reach
# the edge to meet the VSS strap on M8 there.
set spans [dict create]
foreach span $removed {
  dict lappend spans [expr {([lindex $span 0] + [lindex $span 1]) / 2}] $span
}
set vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set doomed {}
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M2 M3 M4 M5 M6 M7}} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set strap_x [expr {$first_x + round(double($x - $first_x) / $half_pitch) * $half_pitch}]
      if {![dict exists $spans $strap_x]} continue
      foreach span [dict get $spans $strap_x] {
        lassign $span x_low x_high y_low y_high
        set above [expr {$y > $y_low || ($y_low == [$die yMin] && $y >= $y_low)}]
        set below [expr {$y < $y_high || ($y_high == [$die yMax] && $y <= $y_high)}]
        if {$x >= $x_low && $x <= $x_high && $above && $below} {
          lappend doomed $shape
          break
        }
      }
    }
    foreach shape $doomed {
      odb::dbSBox_destroy $shape
      incr vias
    }
  }
}
puts [format "pdn_trim: %d M7 straps kept whole, %d over the tile columns (%d of them over the ring), %d spans removed, %d vias removed" \
  $kept_whole $kept_tiles $kept_ring [llength $removed] $vias]

# remove the stacks' stranded pads
# The stacks' M3 to M6 pads are shapes of their own, which the step above
# leaves behind, and the final report's grid check finds them unconnected
# (PSM-0069). Every supply via below M7, and every such pad under 1 um, whose
# centre no M7 strap of its net covers is taken out.
set bin [expr {2 * $units}]
set pads 0
foreach net_name {VDD VSS} {
  set covers [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
      for {set column [expr {[$shape xMin] / $bin}]} {$column <= [$shape xMax] / $bin} {incr column} {
        dict lappend covers $column [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    set doomed {}
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} continue
      } elseif {[[$shape getTechLayer] getName] ni {M3 M4 M5 M6} || [$shape getDX] > $units || [$shape getDY] > $units} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set covered 0
      if {[dict exists $covers [expr {$x / $bin}]]} {
        foreach cover [dict get $covers [expr {$x / $bin}]] {
          lassign $cover x_low y_low x_high y_high
          if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
            set covered 1
            break
          }
        }
      }
      if {!$covered} {
        lappend doomed $shape
      }
    }
    foreach shape $doomed {
      odb::dbSBox_destroy $shape
      incr pads
    }
  }
}
puts "pdn_trim: $pads stranded stack vias and pads removed"

# remove the edge pins of removed straps
# pdngen gives every strap that reaches the die edge a supply pin there. The
# M7 straps reach the south and north edges to meet the VSS straps on M8,
# so each removed span leaves a pin without a wire. A net's pins are boxes
# of one pin, so the pin is made again without them.
set edge_pins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wires {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
        lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      set orphans 0
      foreach box [$bpin getBoxes] {
        set covered [expr {[$box getTechLayer] ne $m7}]
        foreach wire $wires {
          if {$covered} break
          lassign $wire x_low y_low x_high y_high
          if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
            set covered 1
          }
        }
        if {$covered} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr orphans
        }
      }
      if {!$orphans} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
      incr edge_pins $orphans
    }
  }
}
puts "pdn_trim: $edge_pins supply pins on M7 removed with their straps"

# feed the port ring's rails
source [file join [file dirname [info script]] ring_supply.tcl]
