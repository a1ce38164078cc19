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

# keep new cells out of the ring under the tiles
# Repair on the global route puts a band net's buffers where its Steiner
# points fall, some of them over a tile, and the legalizer then took them
# to the nearest ring row (run s4: 65 bank_count nets joined the ring to
# the band). Hard blockages over the ring under each tile keep this stage's
# new cells out; grt_check.tcl takes them off again. Hold into the tiles,
# whose buffers belong in the ring, is repaired later, by the ECO.
set block [ord::get_db_block]
set die [$block getDieArea]
set ::ring_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$die yMax] / 2} {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  lappend ::ring_blockages $blockage
}
puts "grt_layers: [llength $::ring_blockages] ring blockages under the tiles"
