# Block database with an instance named as a net

# The tree stage's name check must pass the database as built, and fail
# on an instance named as a net and on one named as a bus.
source [file join $::env(TOP_FLOW_DIR) clock_groups.tcl]

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set status 0

# Run the check and return 1 when it fails with TEXT.
proc fails_with {text} {
  if {[catch {check_distinct_names clock_name_clash} message]} {
    return [string match *$text* $message]
  }
  return 0
}

# the database as built
if {[catch {check_distinct_names clock_name_clash} message]} {
  puts "MISS  the database as built fails: $message"
  set status 1
} else {
  puts "PASS  the database as built"
}

# plant an instance named as a net
set net_name ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set net_name [$net getName]
    break
  }
}
if {$net_name eq ""} {
  puts "MISS  no clock net to name an instance after"
  exit 1
}
set inst [odb::dbInst_create $block $master $net_name]
if {[fails_with "instance and net $net_name"]} {
  puts "SEEN  instance named as the clock net $net_name"
} else {
  puts "MISS  instance named as the clock net $net_name"
  set status 1
}
odb::dbInst_destroy $inst

# plant an instance named as a bus
set bus ""
foreach net [$block getNets] {
  if {[regexp {^(.*[^\\])\[[0-9]+\]$} [$net getName] -> bus]} break
}
if {$bus eq ""} {
  puts "MISS  no bus net to name an instance after"
  exit 1
}
set inst [odb::dbInst_create $block $master $bus]
if {[fails_with "instance $bus and bus"]} {
  puts "SEEN  instance named as the bus $bus"
} else {
  puts "MISS  instance named as the bus $bus"
  set status 1
}
exit $status
