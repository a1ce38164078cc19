# Block ECO session setup

source [file join [file dirname [info script]] tile_repeaters.tcl]

# check the inputs
foreach name {ECO_CORNER ECO_INPUT ECO_SPEF ECO_TOUCHED TOP_SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
foreach input [list $::env(ECO_INPUT) $::env(ECO_SPEF) $::env(TOP_SDC_FILE)] {
  if {![file exists $input]} {
    error "eco: no input $input"
  }
}

# read one corner
# The tile's view of the same corner comes with the cells. A session with
# both corners loaded reads the tile's fast insertion from its slow view.
set ::eco_corner $::env(ECO_CORNER)
if {$::eco_corner ni {slow fast}} {
  error "eco: unknown corner $::eco_corner"
}
# The clock gates' arcs lose their 'when' condition, because OpenSTA passes
# no rising edge through a gate whose SE is held at 1, which leaves every
# register behind a gate untimed in mode shift and moves the mean arrival
# that the port budgets count from. On tile r3 the stock cells read shift
# hold +14.2 ps at FF where sign-off reads +5.9 ps, and the copies read
# +5.9 ps.
set libraries [expr {$::eco_corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set library_copies [file join [file dirname $::env(ECO_TOUCHED)] liberty_$::eco_corner]
file mkdir $library_copies
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set input [open $library]
    set text [read $input]
    close $input
    set lines [split $text \n]
    set kept {}
    foreach line $lines {
      if {[string trim $line] ne $gate_condition} {
        lappend kept $line
      }
    }
    if {[llength $kept] == [llength $lines]} {
      error "eco: no clock gate condition to take out of [file tail $library]"
    }
    set copy [file join $library_copies [file tail $library]]
    set output [open $copy w]
    puts $output [join $kept \n]
    close $output
    set library $copy
  }
  read_liberty $library
}
read_db $::env(ECO_INPUT)
set ::eco_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# nets changed earlier in the round
# Their wires are gone and their extracted values are stale, so they are
# estimated again below. A removed net is listed too, because the round's
# extraction still holds it.
set ::eco_touched [dict create]
if {[file exists $::env(ECO_TOUCHED)]} {
  set file [open $::env(ECO_TOUCHED)]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set ::eco_touched $name 1
    }
  }
  close $file
}

# cells that the round removed
set ::eco_removed_cells [dict create]
if {[info exists ::env(ECO_CELLS)] && [file exists $::env(ECO_CELLS)]} {
  set file [open $::env(ECO_CELLS)]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne "" && [[ord::get_db_block] findInst $name] eq "NULL"} {
      dict set ::eco_removed_cells [string map {\\ {}} $name] 1
    }
  }
  close $file
}

# read the parasitics
# The extraction is read once on its own, so that a net that it leaves out
# shows as unannotated, and a read that leaves out a routed net or warns
# about any name stops the session. Sign-off's SPEF of run q5 gave its
# clock buffers the names of their nets, and the reader dropped those
# nets' inner nodes with STA-1652 (record "Top worst routed path"). Every
# net is then estimated on the platform's wire values, and the extraction,
# read again, overrides the nets it holds. The second read gives the same
# warnings as the first, and they stay out of the log.
proc eco_read_spef {spef} {
  set input [open $spef]
  set divider /
  while {[gets $input line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $input
  set ::eco_divider $divider
  sta::set_path_divider $divider
  set failed [catch {tee -variable text [list read_spef $spef]} message]
  sta::set_path_divider /
  if {$failed} {
    error "eco: read_spef [file tail $spef] stopped: $message"
  }

  # The round's earlier sessions changed nets that the file still holds as
  # they were. A warning on such a net (STA-1650 for a removed net, STA-1651
  # for a pin that moved to another net) or on a pin of a cell that the
  # round removed (STA-1648 or STA-1650) is expected, and any other stops
  # the session.
  # Names are compared without escapes.
  set changed [dict create]
  dict for {name value} $::eco_touched {
    dict set changed [string map {\\ {}} $name] 1
  }
  set block [ord::get_db_block]
  set warnings {}
  foreach line [split $text \n] {
    if {![regexp {^\[(WARNING|ERROR) } $line]} continue
    if {([regexp {STA-1650\].* net (\S+) not found\.$} $line -> name]
         || [regexp {STA-1651\].* not connected to net (\S+)\.$} $line -> name])
        && [dict exists $changed [string map {\\ {}} $name]]} continue
    # The reader names a removed driver's pin as a net of the cell's name.
    if {([regexp {STA-1648\].* instance (\S+):[^:\s]+ not found\.$} $line -> name]
         || [regexp {STA-1650\].* net (\S+) not found\.$} $line -> name])
        && [dict exists $::eco_removed_cells [string map {\\ {}} $name]]} continue
    # The logger stops printing a message after 1,000 lines. Past that
    # limit the expected kinds are taken on trust, since the round's first
    # session read the same file with no warning at all.
    if {[dict size $::eco_touched] && [regexp {STA-(1648|1650|1651)\] message limit} $line]} continue
    lappend warnings $line
  }
  if {[llength $warnings]} {
    error "eco: read_spef [file tail $spef] gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc eco_check_annotation {spef} {
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  set kind ""
  set missing {}
  set partial {}
  set unrouted 0
  set counted 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      incr counted
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$kind eq ""} {
      error "eco: unread line of the annotation report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set term [sta::sta_to_db_pin $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set term [[ord::get_db_block] findBTerm $name]
    } else {
      set term NULL
    }
    if {$term eq "NULL"} {
      error "eco: the annotation report names $name, which is no pin or port of the database"
    }
    set net [$term getNet]
    if {$net eq "NULL" || [dict exists $::eco_touched [$net getName]]} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } elseif {$kind eq "unannotated"} {
      lappend missing [$net getName]
    } else {
      lappend partial [$net getName]
    }
  }
  if {$counted != 2} {
    error "eco: the annotation report after [file tail $spef] has $counted of its 2 counts"
  }
  if {[llength $missing] || [llength $partial]} {
    error "eco: [file tail $spef] leaves [llength $missing] routed nets without parasitics and [llength $partial] in part,\
      first [lrange [concat $missing $partial] 0 2]"
  }
  puts "eco: [file tail $spef] holds every routed net, read with no warning ($unrouted nets without a wire are estimated)"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
eco_read_spef $::env(ECO_SPEF)
eco_check_annotation $::env(ECO_SPEF)
estimate_parasitics -placement
sta::set_path_divider $::eco_divider
tee -quiet -variable text [list read_spef $::env(ECO_SPEF)]
sta::set_path_divider /

# read the constraints with the tree built
# Each session reads one of sign-off's modes (SIGNOFF_MODE func or shift).
# The flow's own mode, with scan_en free, read no hold miss from the tiles
# at FF on run q5, where mode func reads 138. The SDC is read after the
# parasitics, as sign-off reads it, because its port budgets take the mean
# register arrival when it is read. Read ahead of them, tile r3's setup at
# SS came out at +21.2 ps where sign-off reads +15.0 ps. The extraction is
# read again afterwards, since the timer keeps each net's reduced model
# from before a load that the SDC sets.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::set_path_divider $::eco_divider
tee -quiet -variable text [list read_spef $::env(ECO_SPEF)]
sta::set_path_divider /

set estimated 0
dict for {name value} $::eco_touched {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    est::estimate_parasitic_net $net
    incr estimated
  }
}
puts "eco: $::eco_corner corner, [file tail $::env(ECO_INPUT)] with [file tail $::env(ECO_SPEF)], $estimated changed nets estimated"

# ports that meet their tile pins or ring buffers
# Each such port reaches across the edge margin onto its pin, and no row
# lies between them, so a hold buffer there lands in a channel up to 95 um
# away. In the first ECO trial on run q5, 3,429 of them were placed so, and
# global route of their nets did not converge. Hold repair leaves these
# nets alone, and their misses are reported apart. With the port ring
# every block port drives its own ring buffer, fixed at the floorplan, and
# repair cannot buffer ahead of it (run s4's ECO stopped on RSZ-3009 at
# exp_valid[4]), so those nets are left alone too. So is the ring buffer's
# net on to its tile pin: new cells are kept out of the ring under the
# tiles, so a hold buffer there lands in the band (run top w1's ECO:
# exp_data[83] into u_tile_0, and the ring-band check stopped the
# session). The ring's sizing holds those paths inside the tile's budget.
proc eco_port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || ![llength [$net getITerms]]} continue
    set tiles_only 1
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst isDoNotTouch]} {
        lappend buffers $inst
      } else {
        set tiles_only 0
      }
    }
    if {!$tiles_only} continue
    if {![$net isDoNotTouch]} {
      lappend nets [get_nets [$net getName]]
    }

    # the ring buffer's net on to its tile pin
    foreach inst $buffers {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set output [$iterm getNet]
        if {$output eq "NULL" || [$output isDoNotTouch]} continue
        set to_tiles 1
        foreach load [$output getITerms] {
          if {$load ne $iterm && ![[[$load getInst] getMaster] isBlock]} {
            set to_tiles 0
          }
        }
        if {$to_tiles} {
          lappend nets [get_nets [$output getName]]
        }
      }
    }
  }
  return $nets
}

# nets into fixed cells
# Repair cannot put a buffer ahead of a fixed cell and stops when it tries
# (RSZ-3006 in run top w2's global route, on a spine chain's last flop,
# whose net also feeds scan_out[66]'s fixed port buffer). The ECO keeps
# these nets from every repair, as the global-route stage does.
proc eco_fixed_load_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
        lappend nets [get_nets [$net getName]]
        break
      }
    }
  }
  return $nets
}

# slack by class of endpoint
# Paths into the tiles end on a tile pin, and those that start on a port
# are counted apart. Paths from the tiles start on one and end in the
# spine or on a port.
proc eco_class {path} {
  if {[string match u_tile_* [get_full_name [get_property $path endpoint]]]} {
    if {[sta::sta_to_db_pin [get_property $path startpoint]] eq "NULL"} {
      return ports_into_tiles
    }
    return into_tiles
  }
  if {[string match u_tile_* [get_full_name [get_property $path startpoint]]]} {
    return from_tiles
  }
  return spine
}

proc eco_report {label} {
  set failing 0
  foreach side {max min} check {setup hold} {
    set counts [dict create into_tiles 0 ports_into_tiles 0 from_tiles 0 spine 0]
    set worst [dict create]
    set total [dict create into_tiles 0.0 ports_into_tiles 0.0 from_tiles 0.0 spine 0.0]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set class [eco_class $path]
      set slack [get_property $path slack]
      dict incr counts $class
      incr failing
      dict set total $class [expr {[dict get $total $class] + $slack}]
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
      }
    }
    set line [format "eco %s: %s %s %s worst %.1f ps" $label $::eco_mode $::eco_corner $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    foreach class {into_tiles ports_into_tiles from_tiles spine} {
      if {[dict get $counts $class]} {
        append line [format ", %s %d failing (worst %.1f, total %.1f)" $class [dict get $counts $class] \
          [dict get $worst $class] [dict get $total $class]]
      } else {
        append line ", $class none"
      }
    }
    puts $line
  }
  puts [format "eco %s: %s %s %d pins over their slew limit, %d over capacitance" $label $::eco_mode $::eco_corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $failing
}

# net signatures
# A net's signature lists its pins with each instance's master and place,
# so a resized, moved or inserted cell changes the signature of every net
# it touches.
proc eco_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# cells by name, fillers left out, since the legalizer removes them all
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} continue
    dict set cells [$inst getName] "$master [$inst getLocation] [$inst getOrient]"
  }
  return $cells
}

# legalize the new and changed cells
# Every cell that kept its master is locked while the legalizer runs, so
# only new and resized cells move. The fillers go only now, because
# removing cells ahead of a repair leaves the estimator with changed supply
# nets, and the repair then stops (EST-0104).
proc eco_legalize {cells} {
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # keep new cells out of the ring under the tiles
  # The legalizer takes a new buffer to the nearest free site, which beside
  # the strip's full corners can be in the ring under a tile (run u1's ECO:
  # two bank-7 arbiter nets joined the ring to the band). The ring is fenced
  # while it runs, as in the route stage.
  puts "eco: [move_cells_out_of_ring] new cells moved out of the ring under the tiles"
  lassign [fence_ring_under_tiles eco_ring_fence] region group boxes members
  detailed_placement -max_displacement {40 80}
  unfence_ring $region $group
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# take the wires off the changed nets
# Every net whose signature changed loses its wire, so that the route
# session routes it again, and joins the round's list with the nets that
# the repair removed. The cells that are new, resized or moved go to the
# round's list of cells, around which the route frees the wires.
proc eco_touch {before cells} {
  set after [eco_signatures]
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }
  set removed 0
  dict for {name pins} $before {
    if {![dict exists $after $name]} {
      lappend touched $name
      incr removed
    }
  }
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set all [lsort -unique [concat [dict keys $::eco_touched] $touched]]
  set file [open $::env(ECO_TOUCHED) w]
  puts $file [join $all \n]
  close $file

  set changed {}
  set now [eco_cells]
  dict for {name cell} $now {
    if {![dict exists $cells $name] || [dict get $cells $name] ne $cell} {
      lappend changed $name
    }
  }
  dict for {name cell} $cells {
    if {![dict exists $now $name]} {
      lappend changed $name
    }
  }
  set listed {}
  if {[file exists $::env(ECO_CELLS)]} {
    set file [open $::env(ECO_CELLS)]
    set listed [split [string trim [read $file]] \n]
    close $file
  }
  set file [open $::env(ECO_CELLS) w]
  puts $file [join [lsort -unique [concat $listed $changed]] \n]
  close $file
  puts "eco: $::eco_corner changed [llength $touched] nets ($destroyed wires removed, $removed nets removed) and [llength $changed] cells, [llength $all] nets in this round"
  return $touched
}
