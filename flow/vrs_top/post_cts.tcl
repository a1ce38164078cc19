# Block repair after the clock tree

source [file join [file dirname [info script]] .. scripts corner_slack.tcl]

set ::clock_tree_built 1

# balance the taps and the tiles
# The built and the balanced tree are kept. With TOP_BALANCED=1 the stage
# starts from the kept balanced tree (cts_resume.tcl) and repeats only the
# repair below.
if {![info exists ::env(TOP_BALANCED)] || !$::env(TOP_BALANCED)} {
  write_db $::env(RESULTS_DIR)/4_1_built.odb
  source [file join [file dirname [info script]] clock_balance.tcl]
  write_db $::env(RESULTS_DIR)/4_1_balanced.odb
} else {
  source [file join [file dirname [info script]] clock_groups.tcl]
}

# read the constraints again
# Port budgets count from the tree's mean arrival, which exists only now.
# SDC_FILE is unset in this stage, so the path comes in TOP_SDC_FILE.
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_corner_slack post_cts_before_repair $::env(CORNERS)

# report the tree with the tiles' insertion delay
# The tiles' registers count with the clock tree inside their views, so the
# latency and skew cover the spine and the tiles together.
foreach corner $::env(CORNERS) {
  report_clock_latency -include_internal_latency -clocks clk -scenes $corner
  report_clock_skew -include_internal_latency -scenes $corner
}

# repair setup and hold
# Hold into the tiles is left out of this session's repair. A session with
# both corners loaded reads the tile's fast insertion delay from its slow
# view, 150 ps late, and would pad every input of every tile (run q4: 6,813
# hold buffers, after which setup could not be repaired). Hold into the
# tiles is judged one corner a session, by corner_timing.tcl and sign-off.
# The tiles' clk pins are not endpoints, which STA reports once each.
set_false_path -hold -to [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"]
set_dont_use $::env(DONT_USE_CELLS)

# keep repair off the ports' nets
# Each port meets only its fixed buffer. Hold repair otherwise tries to
# buffer the port itself and stops (RSZ-3009: scan_en's band branch in
# run s4, the spine chain port scan_in[72] in run top w2).
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set fixed 1
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      set fixed 0
    }
  }
  if {$fixed} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
puts "post_cts: $port_nets port nets that meet only fixed cells kept from repair"
repair_timing_helper
# Hold buffers crowd beside the tiles' ports, so the legalizer may move
# them further than its default.
detailed_placement -max_displacement {40 80}
check_placement -verbose
global_connect

# check that repair joined no ring to the band
source [file join [file dirname [info script]] ring_band.tcl]
ring_band_check

# report the repaired slack
estimate_parasitics -placement
report_corner_slack post_cts $::env(CORNERS)

# check the names
# The tree's buffers and pads, and the repair's buffers, must each be named
# apart from every net before the block is routed.
check_distinct_names post_cts
