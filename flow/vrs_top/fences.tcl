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

# move repeaters off the tiles first
source [file join [file dirname [info script]] tile_repeaters.tcl]
set moved [move_repeaters_off_tiles]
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
