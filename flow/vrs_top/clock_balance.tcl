# Block clock tree balance

# The tiles' registers sit the tile's own mean insertion behind their clk
# pins, and the spine's registers behind the trees that the builder put
# under the taps (cts.tcl). Padding buffers go behind the taps, never in
# the shared trunk: first each gate of a tap to its latest gate, then the
# free registers of a tap to its gated ones, then each column's spine logic
# to its own tiles and the strip's to the columns, and last every tap as a
# whole to the latest. Each count is chosen for the slow and the fast
# corner together, since a padding buffer scales between them a little
# differently from the tile's own tree.
source [file join [file dirname [info script]] clock_groups.tcl]

set block [ord::get_db_block]
set spine_pad [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tile_pad [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set taps {column_0 column_1 column_2 column_3 strip}

# The tiles' mean register arrival behind the clk pin comes from the tile's
# own routed run, one corner a session, not from its view, whose clock tree
# paths give only the shortest and the longest.
set ::balance_tile_means [read_tile_means $::env(TOP_TILE_CLOCK_MEANS)]
puts [format "clock_balance: tile registers %.1f ps (slow) and %.1f ps (fast) behind the clk pin" \
  [dict get $::balance_tile_means slow] [dict get $::balance_tile_means fast]]

# put the clock rule on the nets above the leaves
lassign [assign_clock_rule {clk pclk} clock_double] upper_count leaf_count
puts "clock_balance: clock_double on $upper_count clock nets above the leaves, $leaf_count leaf nets on the default rule"

# route globally
# The padding is chosen on the global route's parasitics, with the route
# stage's capacities, so that it sees the clock nets on their layers.
# Five congestion iterations are used, since each took minutes at three
# threads and the route stage routes the whole block again. On run q5's
# tree this estimate ran about 28 ps slow at SS against the extraction, and
# the groups' offsets were up to 14 ps off, which the clock ECO trims
# (clock_eco.tcl).
source [file join [file dirname [info script]] route_layers.tcl]
pin_access
global_route -congestion_iterations 5 -allow_congestion -verbose
report_clock_layers clock_balance {clk pclk} {M4 M5 M6 M7}
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion

# Route the nets that the padding changed, take their parasitics from the
# global route, and return the groups' means. The router stays in
# incremental mode between measurements.
proc measure_routed {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set means [measure_groups $::balance_tile_means]
  global_route -start_incremental -allow_congestion
  return $means
}

# padding commands for pad_batch
proc net_padder {net master count} {
  add_padding [[ord::get_db_block] findNet $net] $master $count
}

proc column_spine_mean {means corner} {
  set values {}
  foreach tap {column_0 column_1 column_2 column_3} {
    lappend values [arrival $means $tap $corner]
  }
  return [expr {[tcl::mathop::+ {*}$values] / 4}]
}

# A tap's arrival: the mean of its spine logic and its tiles.
proc tap_arrival {means tap corner} {
  if {$tap eq "strip"} {
    return [arrival $means strip $corner]
  }
  regexp {column_(\d)} $tap -> column
  return [expr {([arrival $means $tap $corner] + [arrival $means tiles_$column $corner]) / 2}]
}

proc behind_tap {tap latest means} {
  set result {}
  foreach corner {slow fast} {
    dict set result $corner [expr {[tap_arrival $means $tap $corner] - [tap_arrival $means $latest $corner]}]
  }
  return $result
}

set_propagated_clock [all_clocks]
set means [measure_routed]
report_groups clock_balance built $means

# gates of a tap to its latest gate
# Each gate is judged against the gate that was latest before the batch.
# Judged against the latest of the moment, a padded gate that overshoots
# becomes the latest itself, and every other gate's offset then stops
# following its own pads.
set latest_gates [dict create]
foreach entry [dict keys $means] {
  lassign $entry key corner
  if {$corner ne "slow" || ![string match gate:* $key]} continue
  set tap [lindex [split $key :] 1]
  if {![dict exists $latest_gates $tap] || [dict get $means $entry] > [dict get $means [list [dict get $latest_gates $tap] slow]]} {
    dict set latest_gates $tap $key
  }
}
set items {}
foreach entry [lsort [dict keys $means]] {
  lassign $entry key corner
  if {$corner ne "slow" || ![string match gate:* $key]} continue
  set gate [lindex [split $key :] 2]
  set latest [dict get $latest_gates [lindex [split $key :] 1]]
  lappend items [list $key [list pad_pin $gate $tile_pad] [list apply {{key latest means} {difference $means $key $latest}} $key $latest]]
}
set means [pad_batch clock_balance $items $means measure_routed]

# free registers and gates of each tap to each other
set items {}
foreach tap $taps {
  if {[$block findNet clk_${tap}_free] eq "NULL" || [$block findNet clk_${tap}_gates] eq "NULL"} continue
  lappend items [list "$tap free" [list net_padder clk_${tap}_free $spine_pad] \
    [list apply {{tap means} {difference $means ${tap}_free $tap}} $tap]]
  lappend items [list "$tap gates" [list net_padder clk_${tap}_gates $spine_pad] \
    [list apply {{tap means} {difference $means $tap ${tap}_free}} $tap]]
}
set means [pad_batch clock_balance $items $means measure_routed]

# each column's spine logic to its tiles, or the tiles to it
set items {}
for {set column 0} {$column < 4} {incr column} {
  lappend items [list "column_$column spine" [list net_padder clk_column_$column $spine_pad] \
    [list apply {{column means} {difference $means column_$column tiles_$column}} $column]]
  lappend items [list "column_$column tiles" [list net_padder clk_tiles_$column $tile_pad] \
    [list apply {{column means} {difference $means tiles_$column column_$column}} $column]]
}
set means [pad_batch clock_balance $items $means measure_routed]

# the strip's spine logic to the columns'
set means [pad_batch clock_balance [list [list "strip spine" [list net_padder clk_strip $spine_pad] [list apply {{means} {
  set result {}
  foreach corner {slow fast} {
    dict set result $corner [expr {[arrival $means strip $corner] - [column_spine_mean $means $corner]}]
  }
  return $result
}}]]] $means measure_routed]

# every tap to the latest
# As with the gates, the latest tap before the batch is the reference.
set latest [lindex $taps 0]
foreach tap $taps {
  if {[tap_arrival $means $tap slow] > [tap_arrival $means $latest slow]} {
    set latest $tap
  }
}
set items {}
foreach tap $taps {
  lappend items [list "$tap tap" [list net_padder clk_${tap}_tap $spine_pad] [list behind_tap $tap $latest]]
}
set means [pad_batch clock_balance $items $means measure_routed]
global_route -end_incremental -allow_congestion
report_clock_layers clock_balance {clk pclk} {M4 M5 M6 M7}
report_groups clock_balance "balanced, global route" $means

# compare with the placement estimate
# The repair that follows times the tree on the placement's estimate, with
# the clock wires at the layer pair's resistance (cts.tcl).
estimate_parasitics -placement
report_groups clock_balance "balanced, estimate" [measure_groups $::balance_tile_means]
