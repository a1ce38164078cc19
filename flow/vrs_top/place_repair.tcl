# Timing repair after legalization

# The flow's own step after placement legalizes without the block's
# displacement limit or fence handling, so this one repairs setup on the
# legalized block, moves new cells as fences.tcl does, and legalizes again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# repair setup
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100 -skip_last_gasp

# legalize the new and resized cells
source [file join [file dirname [info script]] fences.tcl]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose

# check that repair joined no ring to the band
source [file join [file dirname [info script]] ring_band.tcl]
ring_band_check

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
