# Tile pins at their recorded places

source [file join [file dirname [info script]] pin_boxes.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getDbUnitsPerMicron] != $::tile_pin_units} {
  error "pins_fixed.tcl: the record is in $::tile_pin_units units a micron, the tile in [$block getDbUnitsPerMicron]"
}

# draw every recorded pin
# The block's port ring runs a straight wire from each outer port to its
# tile pin, so the tile keeps the pins that the block was laid out with.
# The boxes are drawn as recorded, because place_pin rounds a pin's length
# differently from the pin placer.
foreach entry $::tile_pin_boxes {
  lassign $entry name layer_name x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins_fixed.tcl: the record names $name, which the tile does not have"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
}

# refuse a port that the record leaves out
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins_fixed.tcl: [llength $missing] ports have no recorded pin: [lrange $missing 0 9]"
}
puts "pins_fixed.tcl: [llength $::tile_pin_boxes] pins placed as recorded"

# leave the pin placer nothing to place
# With every pin placed and the edge constraints still set, place_pins
# stops on an assertion.
clear_io_pin_constraints
