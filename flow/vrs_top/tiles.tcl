# Tile placement check after macro placement

# The tiles are placed with the floorplan. Put back any that the macro
# placer moved, because the ports were placed over their pins.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster vrs_tile]
set plan [geometry_plan [expr {double([$tile_master getWidth]) / $units}] \
  [expr {double([$tile_master getHeight]) / $units}] $::env(TOP_BAND_HEIGHT) $::env(TOP_STRIP_WIDTH) $::env(TOP_EDGE_MARGIN)]

dict for {name place} [dict get $plan places] {
  lassign $place x y orientation
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $units) || [$box yMin] != round($y * $units) || [$inst getOrient] ne $orientation} {
    puts "tiles: $name was moved, placing it back"
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  }
  $inst setPlacementStatus FIRM
}
