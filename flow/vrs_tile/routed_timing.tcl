# Routed tile timing

# read the routed tile at both corners
source $::env(TILE_VARS)
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(TILE_RESULTS)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TILE_RESULTS)/6_final.spef
}

# report the mode at both corners
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
source $::env(TILE_SDC)
set report [open $::env(TILE_REPORT) a]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set line [format "routed: %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  puts $line
  puts $report $line
}
report_checks -path_delay max -scenes slow -format end -group_path_count 5 > $::env(TILE_REPORT).$mode
report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $::env(TILE_REPORT).$mode

# routing figures from the logs
# They are reported once, with the functional mode.
if {$mode ne "func"} {
  close $report
  exit
}
set channel [open $::env(TILE_GRT_LOG)]
set overflow ""
while {[gets $channel line] >= 0} {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
    set overflow $value
  }
}
close $channel
set channel [open $::env(TILE_DRT_LOG)]
set violations ""
while {[gets $channel line] >= 0} {
  if {[regexp {Number of violations = (\d+)} $line -> value]} {
    set violations $value
  }
}
close $channel
if {$overflow eq "" || $violations eq ""} {
  error "routed_timing.tcl: no overflow or violation count in the routing logs"
}
set line "routed: global route overflow $overflow, detailed route violations $violations"
puts $line
puts $report $line
close $report
