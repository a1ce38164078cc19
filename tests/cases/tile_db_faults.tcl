# Placed tile database with faults

set block [ord::get_db_block]
set db [ord::get_db]

# add an unplaced, unpowered flop without a scan twin
odb::dbInst_create $block [$db findMaster DFFHQx4_ASAP7_75t_L] fault_plain_flop

# shift one placed cell off its site
foreach inst [$block getInsts] {
  if {[string match BUFx* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    lassign [$inst getOrigin] x y
    $inst setOrigin [expr {$x + 1}] $y
    puts "tile_db_faults: shifted [$inst getName]"
    break
  }
}

# swap a third of the cells to SLVT, over the plan's 25%
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped * 3 > $cells} break
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
  set slvt [$db findMaster ${base}_ASAP7_75t_SL]
  if {$slvt eq "NULL"} continue
  $inst swapMaster $slvt
  incr swapped
}
puts "tile_db_faults: $swapped of $cells cells swapped to SLVT"

# cut the VDD straps
foreach swire [[$block findNet VDD] getSWires] {
  odb::dbSWire_destroy $swire
}

write_db $::env(CHECK_FAULT_DB)
