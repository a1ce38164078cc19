# Block tree repair from the kept balanced tree

# The tree stage's repair runs again on the tree that the stage balanced
# and kept (4_1_balanced.odb), with the session's clock layers and wire
# estimates set as cts.tcl sets them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_balanced.odb 3_place.sdc

# set the clock layers and estimates
set_routing_layers -clock M4-M7
source [file join [file dirname [info script]] clock_groups.tcl]
set_clock_pair_rc cts_resume

# repeat the repair
set ::env(TOP_BALANCED) 1
source [file join [file dirname [info script]] post_cts.tcl]
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
