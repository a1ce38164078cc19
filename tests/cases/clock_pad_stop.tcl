# Clock padding with a pad off the measured group's path

# A pad in front of one clock gate, judged on another gate's registers,
# moves nothing that is measured. The balance must stop on that step
# instead of choosing a count on it. A pad on the measured gate must pass.
source [file join $::env(TOP_FLOW_DIR) clock_groups.tcl]

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CASE_ODB)
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set ::case_tile_means [read_tile_means $::env(TOP_TILE_CLOCK_MEANS)]

proc measure_placed {} {
  estimate_parasitics -placement
  return [measure_groups $::case_tile_means]
}

# Return the gates of TAP, earliest first at SS.
proc gates_by_arrival {means tap} {
  set gates {}
  dict for {key value} $means {
    lassign $key group corner
    if {$corner eq "slow" && [string match gate:$tap:* $group]} {
      lappend gates [list $group $value]
    }
  }
  return [lmap entry [lsort -real -index 1 $gates] {lindex $entry 0}]
}

# Return the offset of the gate EARLY from the gate LATE, by corner.
proc gate_offset {early late means} {
  return [difference $means $early $late]
}

proc gate_name {key} {
  return [join [lrange [split $key :] 2 end] :]
}

set means [measure_placed]
set strip [gates_by_arrival $means strip]
set column [gates_by_arrival $means column_1]
set early [lindex $strip 0]
set late [lindex $strip end]
set other [lindex $column 0]
puts "clock_pad_stop: strip gates from [format %.1f [arrival $means $early slow]] to [format %.1f [arrival $means $late slow]] ps at SS"
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set status 0

# plant a pad on a column_1 gate, judged on the strip's earliest gate
set item [list planted [list pad_pin [gate_name $other] $master] [list gate_offset $early $late]]
if {[catch {pad_batch clock_pad_stop [list $item] $means measure_placed} message]} {
  if {[string match "*padding step under 0.5 ps*" $message]} {
    puts "SEEN  pad off the measured path stops the balance: $message"
  } else {
    puts "MISS  pad off the measured path stopped on another error: $message"
    set status 1
  }
} else {
  puts "MISS  pad off the measured path did not stop the balance"
  set status 1
}

# pad the strip's earliest gate itself
set means [measure_placed]
set item [list control [list pad_pin [gate_name $early] $master] [list gate_offset $early $late]]
if {[catch {pad_batch clock_pad_stop [list $item] $means measure_placed} message]} {
  puts "MISS  pad on the measured gate stopped the balance: $message"
  set status 1
} else {
  puts "PASS  pad on the measured gate passes the balance"
}
exit $status
