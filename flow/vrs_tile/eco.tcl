# Render tile timing ECO

# read the routed tile with its parasitics
# The extraction is read once for each corner. Read once for both, it left
# fast-corner hold several ps away from sign-off's.
source $::env(TILE_VARS)
define_corners SS FF
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner SS $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner FF $library
}
read_db $::env(ECO_INPUT)
read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)

# read the functional constraints with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TILE_SDC)

# The block needs 10 ps of setup at SS and 5 ps of hold at FF in the tile's
# sign-off. This session's extraction read within 1 ps of sign-off's on run
# tile 6, so the ECO mends every path to 2 ps beyond those. Setup gets 6 ps
# more, because sign-off times each corner in a session of its own, where
# the port budgets name another reference register: on run tile r3 the
# output dpw_depth[227] read 13.2 ps here and 7.9 ps in sign-off.
set setup_margin 18.0
set hold_margin 7.0

# Timing is recomputed in full for each report. After 69 swaps on run
# tile r2 the incremental worst slack read -474.8 ps at SS, where a fresh
# session with the same swaps read +12.2 ps.
proc report_eco {label} {
  sta::delays_invalid
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "eco %s: %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts "eco $label: [sta::max_slew_violation_count] pins over their slew limit"
  return [list [sta::worst_slack_scene [sta::find_scene SS] max] [sta::worst_slack_scene [sta::find_scene FF] min]]
}

set before [report_eco before]

# threshold-voltage twins
# Every edit swaps a cell for another threshold voltage of the same drive.
# The flavors share their outline and pins, so no cell moves and no wire
# changes. A resize and a hold buffer in an earlier ECO stopped detailed
# routing with DRT-1231 on a net that the ECO had not touched.
set faster {_R _L _L _SL}
set slower {_SL _L _L _R}

proc twin {inst order} {
  set master [[$inst getMaster] getName]
  foreach {from to} $order {
    if {[string match *_ASAP7_75t$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[odb::dbDatabase_findMaster [ord::get_db] $name] ne "NULL"} {
        return $name
      }
      return ""
    }
  }
  return ""
}

# swaps as {original current} by instance name
set swapped {}
set locked {}

proc swap_cell {inst master} {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  if {[dict exists $::swapped $name]} {
    set old [lindex [dict get $::swapped $name] 0]
  }
  if {$old eq $master} {
    dict unset ::swapped $name
  } else {
    dict set ::swapped $name [list $old $master]
  }
}

# The cells of a path after its startpoint, each with its stage delay.
# Registers and clock gates are left alone, so the tree keeps its balance.
# A slack query updates the timing and frees the path ends found before
# it, so every path is read out ahead of any query.
proc path_cells {path_end} {
  set block [ord::get_db_block]
  set cells {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$previous ne "" && $slash > 0 && [get_property $pin direction] eq "output"} {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential]
          && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend cells [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}

proc output_slack {inst side} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$side]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap the chosen cells to their twins, then give back each swap that
# leaves the other side of its paths under that side's margin.
proc swap_and_check {chosen order guard margin} {
  set edits {}
  dict for {name inst} $chosen {
    lappend edits [list $inst [[$inst getMaster] getName]]
    swap_cell $inst [twin $inst $order]
  }
  set undone 0
  foreach edit $edits {
    lassign $edit inst old
    if {[output_slack $inst $guard] < $margin} {
      swap_cell $inst $old
      dict set ::locked [$inst getName] 1
      incr undone
    }
  }
  return $undone
}

# sharpen slow nets
# The driver of every pin over its slew limit goes to its faster twin.
for {set pass 1} {$pass <= 5} {incr pass} {
  if {![sta::max_slew_violation_count]} break
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set chosen {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      if {![dict exists $locked [$driver getName]] && [twin $driver $faster] ne ""} {
        dict set chosen [$driver getName] $driver
      }
    }
  }
  if {![dict size $chosen]} break
  set undone [swap_and_check $chosen $faster min $hold_margin]
  puts "eco slew pass $pass: [dict size $chosen] drivers faster, $undone given back for hold"
}

# speed up setup paths
# Each pass takes the slowest stage with a faster twin on every path under
# the margin.
for {set pass 1} {$pass <= 40} {incr pass} {
  set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max $setup_margin]
  if {![llength $ends]} break
  set paths [lmap path_end $ends {path_cells $path_end}]
  set chosen {}
  foreach cells $paths {
    foreach entry [lsort -real -decreasing -index 1 $cells] {
      set inst [lindex $entry 0]
      if {![dict exists $locked [$inst getName]] && [twin $inst $faster] ne ""} {
        dict set chosen [$inst getName] $inst
        break
      }
    }
  }
  if {![dict size $chosen]} break
  set undone [swap_and_check $chosen $faster min $hold_margin]
  puts "eco setup pass $pass: [llength $ends] endpoints under $setup_margin ps, [dict size $chosen] cells faster, $undone given back for hold"
}

# slow down hold paths
# Each pass takes the stage with a slower twin and the most setup slack on
# every path under the margin.
for {set pass 1} {$pass <= 40} {incr pass} {
  set ends [find_timing_paths -path_delay min -scenes FF -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max $hold_margin]
  if {![llength $ends]} break
  set paths [lmap path_end $ends {path_cells $path_end}]
  set chosen {}
  foreach cells $paths {
    set best ""
    set best_slack $setup_margin
    foreach entry $cells {
      set inst [lindex $entry 0]
      if {[dict exists $locked [$inst getName]] || [twin $inst $slower] eq ""} continue
      set slack [output_slack $inst max]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set chosen [$best getName] $best
    }
  }
  if {![dict size $chosen]} break
  set undone [swap_and_check $chosen $slower max $setup_margin]
  puts "eco hold pass $pass: [llength $ends] endpoints under $hold_margin ps, [dict size $chosen] cells slower, $undone given back for setup"
}

# list the edits
dict for {name entry} $swapped {
  lassign $entry old new
  puts "eco: $name $old -> $new"
}
puts "eco: [dict size $swapped] cells swapped"
set edited [report_eco edited]

# refuse an ECO that left either side worse and under its margin
foreach side {setup hold} old $before new $edited margin [list $setup_margin $hold_margin] {
  if {$new < $old - 1e-12 && [sta::time_sta_ui $new] < $margin} {
    error "eco.tcl: worst $side slack went from [sta::time_sta_ui $old] to [sta::time_sta_ui $new] ps"
  }
}

# keep the placement and wiring
check_placement
write_db $::env(ECO_OUTPUT)
