# Port ring placement

# The buffer of each port on the south or north die edge is placed in the
# ring's rows under its port and fixed there. Repair must not resize it:
# a wider cell would overlap its fixed neighbours (run t1, DPL-0033), and
# the tile's edge budgets take this cell as its input driver. Ports are taken from west to
# east, and each buffer goes to the ring row where it lands nearest its
# port's x, past the buffers and tap cells already in that row.
source [file join [file dirname [info script]] ring_pack.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ring rows
set rings [ring_rows $block]
dict for {side rows} $rings {
  puts "ring_place: $side ring has [llength $rows] rows"
}

# place each side's buffers
lassign [pack_ring_buffers $block $rings [ring_port_buffers $block]] total worst
puts [format "ring_place: %d port buffers placed in the ring, at most %.3f um from their ports" $total $worst]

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
