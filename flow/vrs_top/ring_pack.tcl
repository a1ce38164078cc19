# Port ring packing

# Return a dict of the ring rows by side (south and north), the rows
# between each long die edge and its row of tiles.
proc ring_rows {block} {
  set die [$block getDieArea]
  set tile_low [$die yMax]
  set tile_high [$die yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set tile_low [expr {min($tile_low, [[$inst getBBox] yMin])}]
    set tile_high [expr {max($tile_high, [[$inst getBBox] yMax])}]
  }
  set rings [dict create south {} north {}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $tile_low} {
      dict lappend rings south $row
    } elseif {[$box yMin] >= $tile_high} {
      dict lappend rings north $row
    }
  }
  dict for {side rows} $rings {
    if {![llength $rows]} {
      error "ring_pack: no $side ring rows"
    }
  }
  return $rings
}

# Return each row's occupied spans, sorted by x.
proc row_spans {block row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] >= [$box yMax] || [$inst_box yMax] <= [$box yMin]} continue
    if {[$inst_box xMax] <= [$box xMin] || [$inst_box xMin] >= [$box xMax]} continue
    lappend spans [list [$inst_box xMin] [$inst_box xMax]]
  }
  return [lsort -integer -index 0 $spans]
}

# Return the first free x at or past X for a cell WIDTH wide in a row whose
# occupied spans are SPANS, on the site grid from ORIGIN.
proc first_free {x width spans origin} {
  set site [expr {round(0.054 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
  foreach span $spans {
    lassign $span low high
    if {$x + $width <= $low} break
    if {$x < $high} {
      set x [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
    }
  }
  return $x
}

# Return the buffer of every port on the south and north die edges, as a
# dict by side of {port_x buffer} pairs.
proc ring_port_buffers {block} {
  set die [$block getDieArea]
  set buffers [dict create south {} north {}]
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      continue
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
      error "ring_pack: port [$bterm getName] has [llength $iterms] pins on its net, expected its buffer alone"
    }
    dict lappend buffers $side [list [expr {([$box xMin] + [$box xMax]) / 2}] [[lindex $iterms 0] getInst]]
  }
  return $buffers
}

# Place the unplaced port buffers of BUFFERS in the ring rows RINGS, from
# west to east, each in the row where it lands nearest its port, past the
# buffers already placed in that row. Every buffer is left FIRM and
# untouchable. Return the count and the largest distance from a port.
proc pack_ring_buffers {block rings buffers} {
  set worst 0
  set total 0
  dict for {side rows} $rings {
    set state {}
    foreach row $rows {
      lappend state [list $row [[$row getBBox] xMin] [row_spans $block $row]]
    }
    foreach entry [lsort -integer -index 0 [dict get $buffers $side]] {
      lassign $entry port_x inst
      set width [[$inst getMaster] getWidth]
      set target [expr {$port_x - $width / 2}]
      set best ""
      set index 0
      foreach row_state $state {
        lassign $row_state row next spans
        set origin [[$row getBBox] xMin]
        set x [first_free [expr {max($target - $width, $next)}] $width $spans $origin]
        if {$x + $width > [[$row getBBox] xMax]} {
          incr index
          continue
        }
        set cost [expr {abs($x - $target)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $x]
        }
        incr index
      }
      if {$best eq ""} {
        error "ring_pack: no room in the $side ring for [$inst getName]"
      }
      lassign $best cost index x
      lassign [lindex $state $index] row next spans
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      lset state $index 1 [expr {$x + $width}]
      set worst [expr {max($worst, $cost)}]
      incr total
    }
  }
  return [list $total [expr {double($worst) / [$block getDbUnitsPerMicron]}]]
}
