# Detailed-route trial of the port ring over one tile's width

# The ring's height is set by whether its wires route clean, which global
# route's overflow does not show: the stacks and pins close tracks that it
# does not count. This trial keeps only the nets of one tile's edge ports
# (port to buffer, buffer to tile pin) on the placed block, routes them
# globally and in detail, and reports the router's violations.
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set tile [$block findInst $::env(TRIAL_TILE)]
set tile_box [$tile getBBox]

# keep the tile's ring nets
set keep {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMax] < [$tile_box xMin] || [$box xMin] > [$tile_box xMax]} continue
  if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lappend keep $net
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        lappend keep [$other getNet]
      }
    }
  }
}
set keep [lsort -unique $keep]
set kept [dict create]
foreach net $keep {
  dict set kept [$net getName] 1
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $kept [$net getName]]} continue
  odb::dbNet_destroy $net
  incr removed
}

# Only the tiles, the tap cells and the cells on the kept nets stay, so
# that the router's pin access is not spent on the rest of the block.
set dropped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      set used 1
      break
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "ring_trial: [llength $keep] nets of [$tile getName]'s ring kept, $removed others and $dropped cells without them removed"

# route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(TOP_FLOW_DIR)/route_layers.tcl
global_route -congestion_report_file $::env(TRIAL_DIR)/ring_trial_congestion.rpt
detailed_route -output_drc $::env(TRIAL_DIR)/ring_trial_drc.rpt -droute_end_iter 20 -verbose 1

# The router's own totals by layer, above, are the ring's wires alone.
write_db $::env(TRIAL_DIR)/ring_trial.odb
