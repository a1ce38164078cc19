# Tile repair after the clock tree

source [file join [file dirname [info script]] .. scripts corner_slack.tcl]

# trim the tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_trim.tcl]

# read the constraints again
# Port budgets count from the tree's mean arrival, which exists only now.
# SDC_FILE is unset in this stage, so the path comes in TILE_SDC_FILE.
source $::env(TILE_SDC_FILE)
estimate_parasitics -placement
report_corner_slack post_cts_before_repair $::env(CORNERS)

# repair setup and hold
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# report the repaired slack
estimate_parasitics -placement
report_corner_slack post_cts $::env(CORNERS)
