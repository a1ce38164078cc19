# Block floorplan with planted faults

# Usage: openroad -exit top_floorplan_bad.tcl with CHECK_ODB naming a good
# placed database and BAD_ODB the database to write. Each fault below must
# give the FAIL line named in its comment when check_top_floorplan.tcl reads
# BAD_ODB.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# north tile unmirrored: "u_tile_5 is R0, expected MX"
set tile [$block findInst u_tile_5]
set box [$tile getBBox]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation [$box xMin] [$box yMin]

# south tile lifted off its edge margin: "u_tile_1 outer edge is not"
set tile [$block findInst u_tile_1]
set box [$tile getBBox]
$tile setPlacementStatus PLACED
$tile setLocation [$box xMin] [expr {[$box yMin] + 2 * $units}]

# wide channel: "channel between u_tile_6 and u_tile_7 is"
# The north tile is moved, so that the strip's edge, which the check takes
# from u_tile_3, stays where it was for the strip faults below.
set tile [$block findInst u_tile_7]
set box [$tile getBBox]
$tile setPlacementStatus PLACED
$tile setLocation [expr {[$box xMin] + 12 * $units}] [$box yMin]

# bank port on the west edge: "port bank_data[0] is not on the east edge"
set pin [lindex [[$block findBTerm {bank_data[0]}] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set height [$pin_box getDY]
set width [$pin_box getDX]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer 0 [expr {100 * $units}] $width [expr {100 * $units + $height}]

# edge port moved away from its tile pin: "port exp_data[0] is not on the die edge beside its pin"
set pin [lindex [[$block findBTerm {exp_data[0]}] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set x [expr {[$pin_box xMin] + 20 * $units}]
set width [$pin_box getDX]
set height [$pin_box getDY]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

# ring buffer moved into the band: "buffer of port msk_mask[3] is not in the ring under its port"
set buffer [[lindex [[[$block findBTerm {msk_mask[3]}] getNet] getITerms] 0] getInst]
$buffer setPlacementStatus PLACED
$buffer setLocation [[$buffer getBBox] xMin] [expr {100 * $units}]

# spine scan port over a tile: "port scan_out[70] is neither at the west end nor on a die edge beside the tiles"
set pin [lindex [[$block findBTerm {scan_out[70]}] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set x [expr {150 * $units}]
set width [$pin_box getDX]
set height [$pin_box getDY]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

# region twice its size: "region arbiters"
foreach region [$block getRegions] {
  if {[$region getName] ne "arbiters"} continue
  set region_box [lindex [$region getBoundaries] 0]
  set x_low [$region_box xMin]
  set y_low [$region_box yMin]
  set x_high [expr {[$region_box xMax] + [$region_box getDX]}]
  set y_high [$region_box yMax]
  odb::dbBox_destroy $region_box
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
}

# bank port beside another bank: "port bank_valid[6] is not beside the queue of bank 6"
set pin [lindex [[$block findBTerm {bank_valid[6]}] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set source_box [lindex [[lindex [[$block findBTerm {bank_data[200]}] getBPins] 0] getBoxes] 0]
set layer [$pin_box getTechLayer]
set height [$pin_box getDY]
set x_low [$pin_box xMin]
set x_high [$pin_box xMax]
odb::dbBox_destroy $pin_box
set y [expr {([$source_box yMin] + [$source_box yMax]) / 2 + 100}]
odb::dbBox_create $pin $layer $x_low $y $x_high [expr {$y + $height}]

# Move one synthesized cell of a unit to a place.
proc move_unit_cell {pattern x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $pattern $name] && ![regexp {/[a-z_]+[0-9]+$} $name]} {
      $inst setLocation $x $y
      return $name
    }
  }
  error "no cell matches $pattern"
}

# crossbar cell at the west end: "crossbar: 1 of"
set planted [list [move_unit_cell {gen_bank\[3\].u_crossbar/*} [expr {20 * $units}] [expr {round(100.17 * $units)}]]]

# queue cell in another bank's quarter: "bank_2: 1 of"
set strip_x [[[$block findInst u_tile_3] getBBox] xMax]
lappend planted [move_unit_cell {gen_bank\[2\].u_bank_queue/*} [expr {$strip_x + 10 * $units}] [expr {round(170.1 * $units)}]]

# unplaced cell: "1 instances unplaced"
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] in $planted} continue
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
    break
  }
}

write_db $::env(BAD_ODB)
