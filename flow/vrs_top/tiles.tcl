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

# band halo
# The flow cuts no rows above or below a tile, so that the port ring's rows
# reach the tiles' outer edges. On the band side no cell may stand within
# the halo of a tile, to keep the rt_ pins free, so the band's rows there
# are cut here as the flow would. A placement blockage would serve as well,
# but the global placer counts every blockage into each fence's fixed area.
set halo_x [expr {round($::env(TOP_TILE_HALO_X) * $units)}]
set halo_y [expr {round($::env(TOP_TILE_HALO_Y) * $units)}]
set die_middle [expr {[[$block getDieArea] dy] / 2}]
set keepouts {}
foreach name [dict keys [dict get $plan places]] {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] < $die_middle} {
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [$box yMax] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [$box yMin]]
  }
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach keepout $keepouts {
    lassign $keepout x_low y_low x_high y_high
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
    lappend spans [list $x_low $x_high]
  }
  if {![llength $spans]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$box xMin]
  set pieces {}
  set low $origin
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x_low x_high
    lappend pieces [list $low $x_low]
    set low [expr {max($low, $x_high)}]
  }
  lappend pieces [list $low [$box xMax]]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x_low x_high
    set x_low [expr {$origin + (($x_low - $origin + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($x_high - $x_low) / $site_width}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_$index $site $x_low $y $orient HORIZONTAL $sites $site_width
    incr index
  }
  incr cut
}
puts "tiles: $cut band rows cut within [expr {double($halo_y) / $units}] um of the tiles' inner edges"
