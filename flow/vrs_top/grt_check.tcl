# Global route repair and checks

# The flow's own repair after global route legalizes new buffers where
# repair put them, and repair puts a band net's repeaters on its Steiner
# tree, which can run over a tile or along a ring. In run s4, 65 bank_count
# nets got buffers in the ring under the tiles, and hard blockages over the
# ring made the legalizer fail (DPL-0036 on 36 buffers over the tiles,
# DPL-0033 on the ring's own fixed cells, no longer in a row). This hook
# repairs instead, and before each legalization moves repeaters off the
# tiles, as the placement stage does, and repair's cells out of the ring,
# which grt_layers.tcl fences for this stage.
source [file join [file dirname [info script]] tile_repeaters.tcl]
source [file join [file dirname [info script]] ring_band.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Place, legalize and route again whatever the last repair added.
# Long-wire buffers of the bank counters' nets land in the strip's full
# bank quarters, and with the ring fenced their nearest free sites can be
# 70 um away in the band (run s4: DPL-0036 on 21 of them at the default
# 27 um), hence the wider search.
# The incremental route may end with overflow, which is then routed again in
# full (full_route_if_congested). In run top w2 the route after the timing
# repair left overflow of 1 or 2 in four GCells of the strip and stopped
# the stage (GRT-0116), though the full route before the repairs had
# reached none. The incremental route writes its overflow to the report
# file of the stage's first route, so every report file is read for it.
# The stage sources this hook inside a procedure, so its state is global.
set ::congestion_reports [list $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_full.rpt]
set ::congested_after {}
proc legalize_repair {stage} {
  set moved [expr {[move_repeaters_off_tiles] + [move_cells_out_of_ring]}]
  global_route -start_incremental
  detailed_placement -max_displacement {60 120}
  set report $::env(REPORTS_DIR)/congestion_post_$stage.rpt
  lappend ::congestion_reports $report
  file delete -force {*}$::congestion_reports
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  foreach file $::congestion_reports {
    if {[file exists $file] && [string match "*violation type*" [read_file $file]]} {
      lappend ::congested_after $stage
      puts "grt_check: overflow left after $stage's incremental route ([file tail $file])"
      break
    }
  }
  puts "grt_check: after $stage, $moved cells moved off the tiles and out of the ring"
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Route every net again when an incremental route left overflow. This full
# route stops the stage if it cannot clear the overflow either.
proc full_route_if_congested {} {
  if {![llength $::congested_after]} {
    return
  }
  puts "grt_check: full global route after overflow left by $::congested_after"
  set ::congested_after {}
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_full.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  puts "grt_check: full global route ended with no overflow"
}

# keep repair off the nets into fixed cells
# Repair cannot put a buffer ahead of a fixed cell and stops when it tries
# (run top w2: RSZ-3006 on a spine chain's last flop, whose net also feeds
# the fixed buffer of scan_out[66]). Those nets are left as they are, and
# their slew is counted with the rest after the repairs.
set fixed_load_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      lappend fixed_load_nets $net
      break
    }
  }
}
foreach net $fixed_load_nets {
  $net setDoNotTouch 1
}
puts "grt_check: [llength $fixed_load_nets] nets into fixed cells kept from repair"

# repair slew and capacitance on the global route's parasitics
# Routed slews came out up to 1.4 times the global route's estimate on the
# crossbar's outputs into the bank queues (run s4: 334 pins over the limit
# at SS routed, 10 at global route), so repair aims 30% under the limit.
estimate_parasitics -global_routing
set ::env(SLEW_MARGIN) 30
repair_design_helper
legalize_repair repair_design

# repair setup and hold on the global route's parasitics
estimate_parasitics -global_routing
repair_timing_helper
legalize_repair repair_timing
full_route_if_congested

# repair slew and capacitance again
# A hold buffer, a resized driver or a legalization's reroute can take a
# net over the limit again. Run top v1 left this stage with 20 pins over
# on its own parasitics, up to 602 ps at SS on two bits of tile port 3's
# launch word, whose INVx3 drivers reach all eight banks unbuffered, and
# one more repair after its timing repair still left another bit of that
# word at 437 ps in run top w1. The repair runs until no pin is over the
# limit, three times at most.
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set slew_pins [sta::max_slew_violation_count]
  set capacitance_pins [sta::max_capacitance_violation_count]
  puts "grt_check: before slew repair $pass, $slew_pins slew and $capacitance_pins capacitance pins over the limit"
  if {$slew_pins == 0 && $capacitance_pins == 0} {
    break
  }
  repair_design_helper
  legalize_repair repair_design_$pass
  full_route_if_congested
}
foreach net $fixed_load_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -global_routing
puts "grt_check: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins left"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# check that repair joined no ring to the band
ring_band_check

# check that no instance shares its name with a net
source [file join [file dirname [info script]] clock_groups.tcl]
check_distinct_names grt_check

# take the ring fence off again
foreach inst [$::ring_group getInsts] {
  $::ring_group removeInst $inst
}
odb::dbGroup_destroy $::ring_group
odb::dbRegion_destroy $::ring_region
puts "grt_check: ring fence removed"

# write the guides of the repaired route
write_guides $::env(RESULTS_DIR)/route.guide
