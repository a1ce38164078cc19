# Repeaters and fence membership before legalization

set block [ord::get_db_block]

# Drop the strip's fences. They have kept the crossbar selects, bank queues
# and counters in their places through global placement, but the
# legalizer's group placement failed in the strip (DPL-0017, cannot place
# instance) on cells that lie inside it, even with 40 um of allowed
# displacement. From their global placement the strip's cells legalize in
# place, and check_top_floorplan.tcl counts any that leave their box.
foreach region [$block getRegions] {
  set name [$region getName]
  if {![string match crossbar_* $name] && ![string match bank_* $name]} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "fences: strip fence $name removed before legalization"
}

# Move repeaters off the tiles first. Repair puts them on the Steiner tree of
# their net, which runs over a tile when the net fans out along the strip,
# up to 38 um from the nearest row, and the legalizer's search from there
# takes many minutes. Each one goes to its tile's edge that faces the band,
# or for the tiles beside the strip to the strip if that is nearer, so that
# a chain of repeaters is not split across a tile.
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
puts "fences: $moved repeaters moved off the tiles"

# Buffers and tie cells that placement and repair add join no group. Each
# one inside the fence of the arbiters or the west end joins that fence. A tile's fence is a few rows tall and is crossed by the repeaters
# of other tiles' launch words, so a new cell there stays out of it and is
# moved just past its edge.
set joined [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} continue
  if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    if {[string match tile_* [$region getName]]} continue
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        dict incr joined [$region getName]
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} break
  }
}
dict for {name count} $joined {
  puts "fences: $count new cells join $name"
}
