# Global route repair and checks

# The flow's own repair after global route legalizes new buffers where
# repair put them, and repair puts a band net's repeaters on its Steiner
# tree, which can run over a tile (run s4: 36 buffers over the tiles that
# the legalizer could not place beside the ring blockages, and before
# those blockages 65 bank_count nets with a buffer in the ring). This hook
# repairs instead, with the repeaters moved off the tiles before each
# legalization.
source [file join [file dirname [info script]] tile_repeaters.tcl]
source [file join [file dirname [info script]] ring_band.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Place, legalize and route again whatever the last repair added.
proc legalize_repair {stage} {
  set moved [move_repeaters_off_tiles]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$stage.rpt
  puts "grt_check: after $stage, $moved repeaters moved off the tiles"
}

# repair slew and capacitance on the global route's parasitics
estimate_parasitics -global_routing
repair_design_helper
legalize_repair repair_design

# repair setup and hold on the global route's parasitics
estimate_parasitics -global_routing
repair_timing_helper
legalize_repair repair_timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# check that repair joined no ring to the band
ring_band_check

# take the ring blockages off again
foreach blockage $::ring_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "grt_check: [llength $::ring_blockages] ring blockages removed"

# write the guides of the repaired route
write_guides $::env(RESULTS_DIR)/route.guide
