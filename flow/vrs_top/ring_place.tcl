# Port ring placement

# The buffer of each port on the south or north die edge is placed in the
# ring's rows under its port and fixed there. Repair must not resize it:
# a wider cell would overlap its fixed neighbours (run t1, DPL-0033), and
# the tile's edge budgets take this cell as its input driver. Ports are taken from west to
# east, and each buffer goes to the ring row where it lands nearest its
# port's x, past the buffers and tap cells already in that row.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::ring_site [expr {round(0.054 * $units)}]

# ring rows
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
  puts "ring_place: $side ring has [llength $rows] rows"
  if {![llength $rows]} {
    error "ring_place: no $side ring rows"
  }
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
  set site $::ring_site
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

# buffers of the edge ports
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
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "ring_place: port [$bterm getName] has [llength $iterms] pins on its net, expected its buffer alone"
  }
  dict lappend buffers $side [list [expr {([$box xMin] + [$box xMax]) / 2}] [[lindex $iterms 0] getInst]]
}

# place each side's buffers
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
      error "ring_place: no room in the $side ring for [$inst getName]"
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
puts [format "ring_place: %d port buffers placed in the ring, at most %.3f um from their ports" \
  $total [expr {double($worst) / $units}]]

# scan enable branches
# The port buffer and the band branch's root stand in the band's rows
# beside the scan_en port. Each ring's first repeater stands below (or
# above) the channel between the row's first two tiles, and the others
# beside the scan_en pins of the third and fourth tiles.
proc place_near {block rows inst x_target} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set x [first_free [expr {max($x_target - $width / 2, [$box xMin])}] $width [row_spans $block $row] [$box xMin]]
    if {$x + $width > [$box xMax]} continue
    set cost [expr {abs($x + $width / 2 - $x_target)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x]
    }
  }
  if {$best eq ""} {
    error "ring_place: no room for [$inst getName]"
  }
  lassign $best cost row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return [expr {double($cost) / [$block getDbUnitsPerMicron]}]
}

set scan_port_box [[$block findBTerm scan_en] getBBox]
set port_y [expr {([$scan_port_box yMin] + [$scan_port_box yMax]) / 2}]
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$scan_port_box xMax] + 20 * $units} continue
  if {abs(([$box yMin] + [$box yMax]) / 2 - $port_y) <= 3 * $units} {
    lappend band_rows $row
  }
}
set scan_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set port_x [expr {([$scan_port_box xMin] + [$scan_port_box xMax]) / 2}]
place_near $block $band_rows $scan_port_buffer $port_x
place_near $block $band_rows [$block findInst scan_en_band_root] $port_x

set tile_0 [[$block findInst u_tile_0] getBBox]
set tile_1 [[$block findInst u_tile_1] getBBox]
set channel_x [expr {([$tile_0 xMax] + [$tile_1 xMin]) / 2}]
foreach side {south north} first {0 4} {
  set rows [dict get $rings $side]
  set offset [place_near $block $rows [$block findInst scan_en_${side}_repeater_0] $channel_x]
  foreach index {1 2} {
    set tile [$block findInst u_tile_[expr {$first + $index + 1}]]
    set pin_box [[$tile findITerm scan_en] getBBox]
    set offset [expr {max($offset, [place_near $block $rows [$block findInst scan_en_${side}_repeater_$index] \
      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]])}]
  }
  puts [format "ring_place: %s scan_en repeaters placed, at most %.3f um from their targets" $side $offset]
}

# ring density
dict for {side rows} $rings {
  set row_area 0.0
  set cell_area 0.0
  foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    foreach span [row_spans $block $row] {
      set cell_area [expr {$cell_area + double([lindex $span 1] - [lindex $span 0]) * [$box dy]}]
    }
  }
  puts [format "ring_place: %s ring %.1f%% filled by buffers and tap cells" $side [expr {100.0 * $cell_area / $row_area}]]
}
