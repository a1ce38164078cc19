# Repeaters off the tiles

# Repair puts repeaters on the Steiner tree of their net, which runs over a
# tile when the net fans out along the strip, up to 38 um from the nearest
# row. Left there, the legalizer's search takes many minutes, or takes them
# to a ring row under the tile, which joins the ring to the band. Each one
# goes to its tile's edge that faces the band, or for the tiles beside the
# strip to the strip if that is nearer, so that a chain of repeaters is not
# split across a tile. Returns the number moved.
proc move_repeaters_off_tiles {} {
  set block [ord::get_db_block]
  set halo_x [expr {round($::env(TOP_TILE_HALO_X) * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round($::env(TOP_TILE_HALO_Y) * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set tiles {}
  set strip_x 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [$inst getBBox]
      set strip_x [expr {max($strip_x, [[$inst getBBox] xMax])}]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach tile $tiles {
      if {$x <= [$tile xMin] || $x >= [$tile xMax] || $y <= [$tile yMin] || $y >= [$tile yMax]} continue
      if {[$tile yMin] > [$die dy] / 2} {
        set places [list [list [expr {$y - [$tile yMin]}] [$box xMin] [expr {[$tile yMin] - $halo_y - [$box getDY]}]]]
      } else {
        set places [list [list [expr {[$tile yMax] - $y}] [$box xMin] [expr {[$tile yMax] + $halo_y}]]]
      }
      if {[$tile xMax] == $strip_x} {
        lappend places [list [expr {[$tile xMax] - $x}] [expr {[$tile xMax] + $halo_x}] [$box yMin]]
      }
      lassign [lindex [lsort -integer -index 0 $places] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  return $moved
}

# Move repair's cells out of the ring under the tiles, to the tile's band
# edge. A net that reaches a bank quarter near a long die edge gets a
# Steiner leg along the ring, and repair's buffers on it stand in the ring's
# rows (run s4: 65 bank_count nets). Only the ring's own cells are fixed
# there at this stage. Returns the number moved.
proc move_cells_out_of_ring {} {
  set block [ord::get_db_block]
  set halo_y [expr {round($::env(TOP_TILE_HALO_Y) * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach tile $tiles {
      if {$x <= [$tile xMin] || $x >= [$tile xMax]} continue
      if {[$tile yMin] > [$die dy] / 2 && $y > [$tile yMax]} {
        $inst setLocation [$box xMin] [expr {[$tile yMin] - $halo_y - [$box getDY]}]
        incr moved
      } elseif {[$tile yMin] < [$die dy] / 2 && $y < [$tile yMin]} {
        $inst setLocation [$box xMin] [expr {[$tile yMax] + $halo_y}]
        incr moved
      }
      break
    }
  }
  return $moved
}

# Fence the ring under each tile with an exclusive region that holds the
# cells already there, so that a legalizer keeps new cells out. Returns the
# region, its group, the fenced boxes in database units and the count of
# cells in it.
proc fence_ring_under_tiles {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$die yMax] / 2} {
      lappend boxes [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    } else {
      lappend boxes [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high
      if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  return [list $region $group $boxes $members]
}

# Take a fence from fence_ring_under_tiles off again.
proc unfence_ring {region group} {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
