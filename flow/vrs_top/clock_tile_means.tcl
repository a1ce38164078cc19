# Tile register clock arrival at one corner

# The block balances its spine to the tiles' registers, so it needs their
# mean arrival behind the tile's clk pin. The view's clock tree paths give
# only the shortest and the longest, so the mean is measured here on the
# routed tile, one corner a session as sign-off times it.
set corner $::env(TILE_CORNER)
if {$corner ni {slow fast}} {
  error "clock_tile_means: TILE_CORNER is $corner, expected slow or fast"
}
set libraries [expr {$corner eq "slow" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TILE_ODB)
read_spef $::env(TILE_SPEF)

# stop on a cell without timing
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && [get_lib_cells -quiet */$master] eq ""} {
    lappend missing $master
  }
}
if {[llength $missing]} {
  error "clock_tile_means: no $corner Liberty for [llength [lsort -unique $missing]] masters, such as [lindex $missing 0]"
}

# read the constraints with the port drivers
# The clk port keeps its BUFx4 driver, the cell that drives the tile's clk
# pin in the block, so the tree inside sees a like input slew. The port's
# own arrival, the driver's delay, is taken off below.
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# measure the registers' arrival behind the port
lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means] != 1} {
  error "clock_tile_means: expected one corner's mean, got [dict keys $means]"
}
set register_mean [sta::time_sta_ui [lindex [dict values $means] 0]]
set times [lmap corners [dict values $pins] {sta::time_sta_ui [lindex [dict values $corners] 0]}]
set port_vertex [lindex [[sta::get_port_pin_error port [get_ports clk]] vertices] 0]
set port_times [dict get [::clock_arrival::at_vertex $port_vertex rise] clk]
set port_arrival [sta::time_sta_ui [lindex [dict values $port_times] 0]]
set mean [expr {$register_mean - $port_arrival}]
set early [expr {[tcl::mathfunc::min {*}$times] - $port_arrival}]
set late [expr {[tcl::mathfunc::max {*}$times] - $port_arrival}]
puts [format "clock_tile_means: %s, %d registers, %.2f ps at the clk port, %.2f ps mean, %.2f to %.2f ps behind it" \
  $corner [dict size $pins] $port_arrival $mean $early $late]

# write this corner's lines
set key [expr {$corner eq "slow" ? "ss" : "ff"}]
set stream [open $::env(TILE_MEAN_FILE) w]
puts $stream [format "%s_mean_ps %.2f\n%s_early_ps %.2f\n%s_late_ps %.2f" $key $mean $key $early $key $late]
close $stream
