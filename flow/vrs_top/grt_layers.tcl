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
source [file join [file dirname [info script]] tile_repeaters.tcl]
set block [ord::get_db_block]
lassign [fence_ring_under_tiles ring_under_tiles] ::ring_region ::ring_group boxes members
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
