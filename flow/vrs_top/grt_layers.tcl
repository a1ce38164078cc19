# Global route layers of the route stage

source [file join [file dirname [info script]] route_layers.tcl]

# give the clock nets the platform's range again
# The tree stage keeps every clock net above the leaves on M6 and M7, the
# builder's upper levels under each gate too. Routed so, those nets ran the
# band's M6 out at its middle (run s4: up to 188 tracks over in a GCell,
# and the router dropping their rule one net at a time), so the route stage
# lets them use the platform's clock layers.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "grt_layers: clock nets on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# feed the scan_en ring branches
source [file join [file dirname [info script]] scan_en_feed.tcl]

# fence the ring under the tiles for this stage
# The legalizer takes a new buffer to the nearest free site, and beside the
# full bank quarters of the strip that was the ring under the tile next to
# the strip (run s4: 28 bank_count nets of banks 6 and 7). An exclusive
# region over the ring under each tile, holding the cells already there,
# keeps this stage's new cells out; grt_check.tcl takes it off again.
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
set ::ring_region [odb::dbRegion_create $block ring_under_tiles]
$::ring_region setRegionType EXCLUSIVE
foreach box $boxes {
  odb::dbBox_create $::ring_region {*}$box
}
set ::ring_group [odb::dbGroup_create $::ring_region ring_under_tiles]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  set inst_box [$inst getBBox]
  set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
  set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      $::ring_group addInst $inst
      incr members
      break
    }
  }
}
puts "grt_layers: ring fence over [llength $boxes] rings under the tiles, $members cells in it"

# keep band nets out of the ring's horizontal tracks
# The ring under each tile is the only stretch of free horizontal tracks
# beside the band, and the router took the bank counters' nets from the
# strip's lower and upper quarters along it. Their repeaters then stood in
# the ring (or, moved out, left 400 um of wire unbuffered: run s4, 585.7 ps
# in one BUFx24 stage, -198.8 ps at snapshot_count[22]). The ring's M2, M4
# and M6 keep a tenth of their tracks, for the scan_en ring branches; its
# vertical layers stay whole for the port wires.
set units [$block getDbUnitsPerMicron]
foreach box $boxes {
  set region [lmap value $box {expr {double($value) / $units}}]
  foreach layer {M2 M4 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.9
  }
}
puts "grt_layers: horizontal layers over [llength $boxes] rings under the tiles derated to a tenth"
