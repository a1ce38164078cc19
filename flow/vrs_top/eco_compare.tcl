# Block ECO round comparison

# Read the check readings in PATH, one line a sign-off view: mode, corner,
# then failing, setup, hold, slew and capacitance, each with its value. An
# unread line or a view read twice stops the comparison with status 2.
proc read_readings {path} {
  set readings [dict create]
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    set keys [lmap {key value} [lrange $line 2 end] {set key}]
    set values [lmap {key value} [lrange $line 2 end] {set value}]
    if {[llength $line] != 12 || $keys ne {failing setup hold slew capacitance}
        || [lsearch -not [lmap value $values {string is double -strict $value}] 1] >= 0} {
      puts stderr "eco_compare: unread line in [file tail $path]: $line"
      exit 2
    }
    set view [lrange $line 0 1]
    if {[dict exists $readings $view]} {
      puts stderr "eco_compare: [file tail $path] reads $view twice"
      exit 2
    }
    dict set readings $view [lrange $line 2 end]
  }
  close $file
  return $readings
}

if {$argc != 2} {
  puts stderr "usage: eco_compare.tcl INPUT_READINGS ROUND_READINGS"
  exit 2
}
lassign $argv input_path round_path
set input [read_readings $input_path]
set round [read_readings $round_path]

# compare each view of the round with its input
# Setup is judged at SS and hold at FF, as sign-off judges them, and slew
# pins at both corners. A slack counts only below zero, as sign-off judges
# it: run top w1's first round was refused for shift setup at SS going
# from 5,114.2 to 5,112.5 ps while its misses shrank. Equal readings are no
# worse. Status 3 marks a round that reads worse in any of them.
set worse 0
foreach mode {func shift} {
  foreach corner {slow fast} {
    set view [list $mode $corner]
    foreach readings [list $input $round] path [list $input_path $round_path] {
      if {![dict exists $readings $view]} {
        puts stderr "eco_compare: [file tail $path] has no reading of $view"
        exit 2
      }
    }
    set checks [expr {$corner eq "slow" ? {setup slew} : {hold slew}}]
    foreach check $checks {
      set was [dict get $input $view $check]
      set now [dict get $round $view $check]
      if {$check eq "slew"} {
        set verdict [expr {$now > $was ? "worse" : "no worse"}]
        puts [format "eco_compare: %s %s slew pins %d -> %d, %s" $mode $corner $was $now $verdict]
      } else {
        set verdict [expr {min($now, 0.0) < min($was, 0.0) ? "worse" : "no worse"}]
        puts [format "eco_compare: %s %s worst %s %.1f -> %.1f ps, %s" $mode $corner $check $was $now $verdict]
      }
      if {$verdict eq "worse"} {
        set worse 1
      }
    }
  }
}
exit [expr {$worse ? 3 : 0}]
