# Flat timing and clock skew of the block

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat: $name is not set" }
  return $::env($name)
}
proc need_file {path} {
  if {![file readable $path]} { error "flat: missing input $path" }
  return $path
}

set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set root [need FLAT_ROOT]
set tile_netlist [need_file [need FLAT_TILE_NETLIST]]
set tile_spef [need_file [need FLAT_TILE_SPEF]]
set top_netlist [need_file [need FLAT_TOP_NETLIST]]
set top_spef [need_file [need FLAT_TOP_SPEF]]
set sdc [need_file [need FLAT_SDC]]
set tiles [need FLAT_TILES]
set result [open [need FLAT_RESULT] w]
puts "flat: mode $mode, corner $corner"

# libraries and netlists
suppress_msg 1212
foreach lib [need FLAT_LIBS] { read_liberty [need_file $lib] }
puts "flat: reading $tile_netlist and $top_netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design vrs_top

# tile instances
set instances {}
for {set index 0} {$index < $tiles} {incr index} {
  set instance [get_cells -quiet u_tile_$index]
  if {[llength $instance] != 1} { error "flat: no instance u_tile_$index in the top" }
  if {[get_property $instance ref_name] ne "vrs_tile"} { error "flat: u_tile_$index is not a vrs_tile" }
  lappend instances u_tile_$index
}
set leaves [llength [get_cells -hierarchical -quiet *]]
puts "flat: $tiles tiles linked, $leaves instances"

# parasitics, the top's and then each tile's under its instance
# Sign-off's extraction names the nets with the divider '|', and a flat
# net such as gen_bank[0].u_arbiter/_000_ keeps its '/' unescaped. The
# reader would take that '/' for a level of hierarchy and drop the net, so
# a copy with the divider '/' and every '/' in a name escaped is read.
proc spef_copy {file name} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider eq "/"} { return $file }
  set copy [file join [pwd] $name.spef]
  set program {/^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT)( |$)/!s#([^\\])/#\1\\/#g
s#^\*DIVIDER .*#*DIVIDER /#}
  exec sed -E -e $program $file > $copy
  return $copy
}
set top_copy [spef_copy $top_spef top_divider]
set tile_copy [spef_copy $tile_spef tile_divider]
puts "flat: reading $top_spef"
read_spef $top_copy
foreach instance $instances {
  puts "flat: reading $tile_spef for $instance"
  read_spef -path $instance $tile_copy
}

# port reference as the block's sign-off takes it
# The SDC counts port budgets from the mean clock arrival at the registers.
# The block's sign-off reads the tiles as views, so that mean is over the
# spine's registers alone, while a flat read would take in every tile
# register too. The helper's register list is narrowed to the spine's once
# the SDC has loaded it.
proc spine_registers_only {command code result operation} {
  if {[info exists ::narrowed] || [namespace which -command ::clock_arrival::latencies] eq ""} return
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found [::clock_arrival::all_latencies $skip]
    dict for {clock pins} $found {
      dict set found $clock [dict filter $pins script {pin corners} {
        expr {![string match u_tile_* [sta::get_full_name $pin]]}
      }]
    }
    return $found
  }
  set ::narrowed 1
}
trace add execution source leave spine_registers_only

# constraints
# The SDC picks its mode from SIGNOFF_MODE and counts port budgets from the
# mean clock arrival of the built tree.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set here [pwd]
cd $root
source $sdc
cd $here
if {![info exists ::narrowed]} { error "flat: the SDC's clock arrival helpers were not loaded" }
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitic annotation
# Drivers whose net has no load, such as the tree's dummy loads and unused
# inputs, need no parasitics and are left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat: cannot read report_parasitic_annotation"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set nets [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set nets [get_nets -quiet $name]
  } else {
    error "flat: unannotated driver $name not found"
  }
  set loads 0
  foreach net $nets {
    if {$net eq "NULL"} continue
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} { incr loads }
    }
  }
  if {$loads} {
    incr unannotated
    if {$unannotated <= 10} { puts $result "unannotated_net $name" }
  } else {
    incr unloaded
  }
}
puts $result "unannotated [expr {$unannotated + $partial}]"
puts "flat: $unannotated loaded drivers and $partial partly without parasitics, $unloaded unloaded drivers left out"

# worst slack and paths
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set negative [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  puts $result "slack $check $worst $negative $failing"
  puts "flat: $check worst [format %.1f $worst] ps, TNS [format %.1f $negative] ps, $failing failing endpoints"
  set rank 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts $result "path $check $rank [get_property $path slack] $endpoint $startpoint"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > ${mode}_${corner}_$check.rpt
}

# clock arrival of a pin
# Each register's arrival is taken midway between its early and late
# arrival, so the 5% derates do not widen the spread.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { return "" }
  expr {($early + $late) / 2.0}
}

# port reference and register-to-register paths
# The reference and the worst paths between registers alone are reported,
# so a port miss can be told from an internal one.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set name [sta::get_full_name $pin]
  set time [arrival [get_pins $name]]
  puts $result "reference [lindex [split $key ,] 0] $time $name"
  puts "flat: ports of [lindex [split $key ,] 0] referenced to $name at [format %.1f $time] ps"
}
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { error "flat: no $check path between registers" }
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts $result "internal $check [get_property $path slack] $endpoint $startpoint"
  puts "flat: $check between registers [format %.1f [get_property $path slack]] ps at $endpoint"
}

# clock arrival at every register on clk
set count 0
set tile_count 0
set earliest ""
set latest ""
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk" ni $clocks} continue
  set time [arrival $pin]
  set name [get_full_name $pin]
  if {$time eq ""} { error "flat: no clock arrival at $name" }
  incr count
  if {[string match u_tile_* $name]} { incr tile_count }
  if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time $name] }
  if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $name] }
}
if {!$count} { error "flat: no register on clk" }
puts $result "registers $count $tile_count"
puts $result "earliest [lindex $earliest 0] [lindex $earliest 1]"
puts $result "latest [lindex $latest 0] [lindex $latest 1]"
puts "flat: $count registers on clk ($tile_count in tiles), arrivals [format %.1f [lindex $earliest 0]] to [format %.1f [lindex $latest 0]] ps"

puts $result "end"
close $result
puts "flat: done"
