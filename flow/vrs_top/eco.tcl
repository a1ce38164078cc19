# Block timing ECO at one corner

source [file join [file dirname [info script]] eco_load.tcl]

set round $::env(ECO_ROUND)
set failing [eco_report "round $round before"]
puts [format "eco: round %s %s %s failing %d setup %.1f hold %.1f slew %d capacitance %d" $round $::eco_mode $::eco_corner \
  $failing [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
if {!$::env(ECO_REPAIR)} {
  exit
}
foreach name {ECO_OUTPUT ECO_PROTECTED ECO_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}

# record the netlist before repair
set before [eco_signatures]
set cells [eco_cells]
set_dont_use $::env(DONT_USE_CELLS)

# keep repair off the nets into fixed cells
set fixed_load_nets [eco_fixed_load_nets]
if {[llength $fixed_load_nets]} {
  set_dont_touch $fixed_load_nets
}
puts "eco: $::eco_corner [llength $fixed_load_nets] nets into fixed cells kept from repair"

if {$::eco_corner eq "slow"} {
  # repair slew, capacitance and setup at SS
  # Setup repair on this block runs for hours when it is left to finish,
  # so its iterations are capped and each round takes what it reached.
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose

  # repair hold at SS, away from the ports that meet their tile pins or ring buffers
  set port_nets [eco_port_nets]
  if {[llength $port_nets]} {
    set_dont_touch $port_nets
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  if {[llength $port_nets]} {
    unset_dont_touch $port_nets
  }
}

# list the endpoints close to their setup limit
# The fast sessions cannot see setup at SS, so their hold repair leaves
# these endpoints' nets alone. Setup binds in mode func, and a shift
# session keeps the list of the func session before it.
if {$::eco_corner eq "slow" && $::eco_mode ne "shift"} {
  set protected {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_PROTECT_MARGIN)] {
    lappend protected [get_full_name [get_property $path endpoint]]
  }
  set protected [lsort -unique $protected]
  set file [open $::env(ECO_PROTECTED) w]
  puts $file [join $protected \n]
  close $file
  puts "eco: slow [llength $protected] endpoints within $::env(ECO_PROTECT_MARGIN) ps of setup at SS"
}
if {$::eco_corner eq "fast"} {
  # keep hold buffers off the endpoints close to setup at SS
  if {![file exists $::env(ECO_PROTECTED)]} {
    error "eco: no list of setup-critical endpoints $::env(ECO_PROTECTED)"
  }
  set nets {}
  set file [open $::env(ECO_PROTECTED)]
  foreach name [split [string trim [read $file]] \n] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "input"} {
      lappend nets [get_nets -of_objects $pin]
    }
  }
  close $file
  set nets [lsort -unique $nets]
  puts "eco: fast [llength $nets] nets of setup-critical endpoints kept from hold repair"
  set port_nets [eco_port_nets]
  puts "eco: fast [llength $port_nets] nets of ports that meet their tile pins or ring buffers, and of those buffers on to the tiles, kept from hold repair"
  set nets [concat $nets $port_nets]
  if {[llength $nets]} {
    set_dont_touch $nets
  }

  # repair hold at FF, the tiles' inputs included
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
}

if {[llength $fixed_load_nets]} {
  unset_dont_touch $fixed_load_nets
}

# place the new cells
eco_legalize $cells
set changed [eco_touch $before $cells]

# check that repair joined no ring to the band
source [file join [file dirname [info script]] ring_band.tcl]
ring_band_check

# report as the next session will read the database
# Every changed net is estimated again from its new place, and the delays
# are computed afresh, so the figures are those that the next session
# starts from. The report comes ahead of the global route below: read
# after it, hold at SS on run q5 came out at -85.9 ps instead of +5.4 ps.
foreach name [lsort -unique [concat [dict keys $::eco_touched] $changed]] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    est::estimate_parasitic_net $net
  }
}
sta::delays_invalid
eco_report "round $round repaired"

# route the changed nets globally
# Global route takes the changed nets alone, against the capacity that
# every other net's guides leave. Its congestion report is the first sign
# of a patch that will not route. The router's incremental mode
# (global_route -start_incremental around the repair) stopped repair_timing
# on this block with GRT-0703, a routed net's guide that meets no pin.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]
set routed 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  grt::add_net_to_route $net
  incr routed
}
if {$routed} {
  global_route -congestion_iterations 30 -congestion_report_file $::env(ECO_CONGESTION_REPORT) -verbose
}
puts "eco: $::eco_corner $routed changed nets routed globally"
write_db $::env(ECO_OUTPUT)

# The route session reads the database as DEF, and the guides apart,
# since a DEF holds none (eco_route.tcl).
if {[info exists ::env(ECO_DEF_OUTPUT)] && $::env(ECO_DEF_OUTPUT) ne ""} {
  write_def $::env(ECO_DEF_OUTPUT)
  write_guides $::env(ECO_GUIDES_OUTPUT)
}
