# Block ECO route and extraction

# Stop on any setting of ARGS that is unset or empty.
proc eco_require {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "eco_route: $name is not set"
    }
  }
}

eco_require ECO_STEP
set step $::env(ECO_STEP)
if {$step ni {route splice unroute full}} {
  error "eco_route: unknown step $step"
}

# read the cells and the tile
# The steps of the full route read databases, which hold them.
if {$step in {route splice}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# route the changed nets against the held wires of all others
# The splice step then puts them back into the repaired DEF.
if {$step eq "route"} {
  eco_require ECO_DEF ECO_TOUCHED ECO_ROUTED_DEF ECO_DRC_REPORT ECO_ROUTE_ITERATIONS ECO_ROUTE_RETRIES \
    ECO_RELEASE_MARGIN ECO_HOLD_REACH ECO_CELLS ECO_GUIDES ECO_SCRATCH_GUIDES
  foreach input [list $::env(ECO_DEF) $::env(ECO_TOUCHED)] {
    if {![file exists $input]} {
      error "eco_route: no input $input"
    }
  }

  # read the repaired block and the round's changed nets
  set file [open $::env(ECO_TOUCHED)]
  set touched [dict create]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  close $file
  read_def $::env(ECO_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # list the changed nets
  # The round's list holds the nets that its repairs removed too.
  set changed {}
  set gone 0
  dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr gone
      continue
    }
    if {[$net getWire] ne "NULL"} {
      error "eco_route: changed net $name still has a wire"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend changed $net
    }
  }
  if {![llength $changed]} {
    error "eco_route: no changed net to route in [file tail $::env(ECO_TOUCHED)]"
  }

  # free the wires beside the new and changed cells
  # Nets with wires or vias on M3 or below within ECO_RELEASE_MARGIN of a
  # cell that the round added, resized or moved lose their wires and are
  # routed again with the changed nets, on their own guides, so that the
  # router can give the cell's pins the tracks above it. With any wire left
  # on an ordinary net, the router's first three passes would keep it fixed
  # (its incremental mode) and visit the whole die with it.
  # Boxes go into 5 um bins, so that a shape is compared with the few
  # boxes around it.
  proc eco_zone {name bin x1 y1 x2 y2 margin} {
    upvar $name zones
    set zone [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    for {set x [expr {[lindex $zone 0] / $bin}]} {$x <= [lindex $zone 2] / $bin} {incr x} {
      for {set y [expr {[lindex $zone 1] / $bin}]} {$y <= [lindex $zone 3] / $bin} {incr y} {
        dict lappend zones "$x $y" $zone
      }
    }
  }

  set margin [expr {round($::env(ECO_RELEASE_MARGIN) * $dbu)}]
  set bin [expr {5 * $dbu}]
  set zones [dict create]
  set file [open $::env(ECO_CELLS)]
  set names [split [string trim [read $file]] \n]
  close $file
  set cells 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    incr cells
    set box [$inst getBBox]
    eco_zone zones $bin [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin
  }

  proc eco_near {zones bin x1 y1 x2 y2} {
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
      for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
        if {![dict exists $zones "$x $y"]} continue
        foreach zone [dict get $zones "$x $y"] {
          lassign $zone zx1 zy1 zx2 zy2
          if {$x1 <= $zx2 && $x2 >= $zx1 && $y1 <= $zy2 && $y2 >= $zy1} {
            return 1
          }
        }
      }
    }
    return 0
  }

  # read the wires of every other net
  # Patches (RECT in the DEF) are not among a wire's path shapes, so they
  # are taken from the DEF's text.
  set patches [dict create]
  set def [open $::env(ECO_DEF)]
  set in_nets 0
  set name ""
  while {[gets $def line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {$line eq "END NETS"} break
    if {[regexp {^\s*- (\S+)} $line -> name]} continue
    if {[regexp {(?:NEW|ROUTED) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
           -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $def
  dict for {name list} $patches {
    if {[$block findNet $name] eq "NULL"} {
      error "eco_route: patched net $name of the DEF is not in the database"
    }
  }
  set tech [ord::get_db_tech]

  set released 0
  set others [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    set boxes {}
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set point [$path_shape cget -point]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set low [expr {[[$via getBottomLayer] getRoutingLevel] <= 2}]
            lappend boxes [list via $via [$point getX] [$point getY] $low [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          } else {
            set layer [$shape getTechLayer]
            set low [expr {[$layer getRoutingLevel] <= 3}]
            lappend boxes [list wire $layer $low [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        set layer [$tech findLayer $layer]
        lappend boxes [list wire $layer [expr {[$layer getRoutingLevel] <= 3}] $x1 $y1 $x2 $y2]
      }
    }
    set near 0
    foreach box $boxes {
      lassign [lrange $box end-4 end] low x1 y1 x2 y2
      if {$low && [eco_near $zones $bin $x1 $y1 $x2 $y2]} {
        set near 1
        break
      }
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {$near} {
      lappend changed $net
      incr released
    } else {
      dict set others $net $boxes
    }
  }

  # find the guides of the nets to route
  # The repair sessions' global route wrote them, against the capacity
  # that every other net's guides leave, and the freed nets keep those of
  # their first route. The router reads them once the other nets are held.
  set routed [dict create]
  foreach net $changed {
    dict set routed [$net getName] 1
  }
  set input [open $::env(ECO_GUIDES)]
  set name ""
  set keep 0
  set guided [dict create]
  set corridor [dict create]
  set reach [expr {round($::env(ECO_HOLD_REACH) * $dbu)}]
  while {[gets $input line] >= 0} {
    if {$name eq ""} {
      set name $line
      set keep [dict exists $routed $name]
      if {$keep} {
        dict set guided $name 1
      }
      continue
    }
    if {$line eq ")"} {
      set name ""
    }
    if {$keep && [llength $line] == 5} {
      eco_zone corridor $bin {*}[lrange $line 0 3] $reach
    }
  }
  close $input
  foreach net $changed {
    if {![dict exists $guided [$net getName]]} {
      error "eco_route: net [$net getName] has no guide in [file tail $::env(ECO_GUIDES)]"
    }
  }

  # hold every other net
  # A held net becomes special, and each of its shapes within
  # ECO_HOLD_REACH of a guide of the nets to route becomes a special wire of
  # the same box, which the router takes as fixed metal. Each segment gets
  # its direction and width, because a special box without one is read as a
  # wire as wide as its longer side. The shapes farther away cannot meet a
  # routed wire, and leaving them out keeps the router's passes short. As
  # obstructions instead, the same shapes took the router to 41 GB within
  # its first pass on run q5.
  set held 0
  set shapes 0
  dict for {net boxes} $others {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      lassign [lrange $box end-3 end] x1 y1 x2 y2
      if {![eco_near $corridor $bin $x1 $y1 $x2 $y2]} continue
      if {[lindex $box 0] eq "via"} {
        lassign $box kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } elseif {$x2 - $x1 >= $y2 - $y1} {
        # Round an odd width up by one unit, since the reader halves it.
        if {($y2 - $y1) % 2} {
          incr y2
        }
        odb::dbSBox_create $swire [lindex $box 1] $x1 $y1 $x2 $y2 NONE $::odb::dbSBox_HORIZONTAL [expr {$y2 - $y1}]
      } else {
        if {($x2 - $x1) % 2} {
          incr x2
        }
        odb::dbSBox_create $swire [lindex $box 1] $x1 $y1 $x2 $y2 NONE $::odb::dbSBox_VERTICAL [expr {$x2 - $x1}]
      }
      incr shapes
    }
    $net setSpecial
    incr held
  }
  # rewrite the guides of the nets to route and read them
  proc eco_guides {routed} {
    set input [open $::env(ECO_GUIDES)]
    set output [open $::env(ECO_SCRATCH_GUIDES) w]
    set name ""
    set keep 0
    while {[gets $input line] >= 0} {
      if {$name eq ""} {
        set name $line
        set keep [dict exists $routed $name]
      } elseif {$line eq ")"} {
        set name ""
      }
      if {$keep} {
        puts $output $line
      }
    }
    close $input
    close $output
    read_guides $::env(ECO_SCRATCH_GUIDES)
  }
  eco_guides $routed
  puts "eco_route: [expr {[llength $changed] - $released}] changed nets to route, $released nets within $::env(ECO_RELEASE_MARGIN) um of $cells new or changed cells free, $held held with $shapes shapes, $gone removed"
  source $::env(FASTROUTE_TCL)
  source [file join [file dirname [info script]] route_layers.tcl]

  # route in detail
  # Violations that the router cannot clear lie against held wires. The
  # held nets that they name become ordinary again, with their first
  # route's guides and no wire, and the router runs once more, up to
  # ECO_ROUTE_RETRIES times. On run q5 the first route came down from
  # 13,293 violations to about 200 in twenty passes and stayed there.
  set attempt 0
  while {1} {
    if {[catch {detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 \
                  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)} message]} {
      error "eco_route: detailed route stopped on $message, the router's lines above"
    }
    set violations [detailed_route_num_drvs]
    puts "eco_route: route $attempt leaves $violations router violations"
    if {$violations == 0 || $attempt >= $::env(ECO_ROUTE_RETRIES)} break
    incr attempt

    # free the held nets in the violations
    set input [open $::env(ECO_DRC_REPORT)]
    set named [dict create]
    while {[gets $input line] >= 0} {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set named $name 1
        }
      }
    }
    close $input
    set freed 0
    dict for {net boxes} $others {
      set name [$net getName]
      if {![$net isSpecial] || ![dict exists $named $name]} continue
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      dict set routed $name 1
      incr freed
    }
    if {!$freed} {
      puts "eco_route: the violations name no held net"
      break
    }
    eco_guides $routed
    puts "eco_route: $freed held nets in the violations freed for route [expr {$attempt}]"
  }
  if {$violations > 0} {
    error "eco_route: the route leaves $violations violations ($::env(ECO_DRC_REPORT))"
  }
  write_def $::env(ECO_ROUTED_DEF)
  puts "eco_route: wrote [file tail $::env(ECO_ROUTED_DEF)]"
  exit
}

# Check the routed BLOCK, fill, connect, extract and write it.
proc eco_finish {block} {
  # Every net with two pins or more must have a wire, except the ports that
  # meet their tile pins by overlap (run q5, without the port ring).
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2} continue
    if {[llength $iterms] == 1 && [llength $bterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
      set pin [[lindex $iterms 0] getBBox]
      set port [[lindex $bterms 0] getBBox]
      if {[$port xMin] <= [$pin xMax] && [$port xMax] >= [$pin xMin]
          && [$port yMin] <= [$pin yMax] && [$port yMax] >= [$pin yMin]} continue
    }
    lappend unrouted [$net getName]
  }
  if {[llength $unrouted]} {
    error "eco_route: [llength $unrouted] nets without a wire, first [lindex $unrouted 0]"
  }
  set antennas [check_antennas]
  puts "eco_route: $antennas antenna violations"
  if {$antennas > 0} {
    error "eco_route: the route leaves $antennas antenna violations"
  }

  # fill and connect
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  # extract as the flow's final report does
  # The platform has one set of extraction rules, so the slow and the fast
  # SPEF hold the same values. Each corner still has its own file, so that
  # every reader names the corner it reads.
  # The database is written ahead of the extraction, which rewrites the
  # wires it reads (a database written after it lost more than half of its
  # wire data and read 56,034 violations in sign-off's routing check).
  write_db $::env(ECO_OUTPUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF_SLOW)
  file copy -force $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)
  puts "eco_route: wrote [file tail $::env(ECO_OUTPUT)], [file tail $::env(ECO_SPEF_SLOW)] and [file tail $::env(ECO_SPEF_FAST)]"
}

# Report each non-default rule with its nets and widths on the clock
# layers, and the block's clock layer range, after LABEL.
proc eco_clock_rules {block label} {
  set tech [ord::get_db_tech]
  set counts [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict incr counts [$rule getName]
    }
  }
  foreach rule [$block getNonDefaultRules] {
    set name [$rule getName]
    set nets [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    set widths {}
    foreach layer {M6 M7} {
      set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
      if {$layer_rule ne "NULL"} {
        lappend widths "$layer width [$layer_rule getWidth] spacing [$layer_rule getSpacing]"
      }
    }
    puts "eco_route: $label, rule $name on $nets nets, [join $widths {, }]"
  }
  set layers {}
  foreach level [list [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
    set layer [$tech findRoutingLayer $level]
    lappend layers [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
  }
  puts "eco_route: $label, clock layers [join $layers { to }]"
}

# take every signal wire off the repaired block
# The full route is the route stage's own: ORFS's global route step reads
# the result as the ECO variant's 4_cts.odb, with the stage's hooks, and
# its detailed route step follows (flow/vrs_top.mk). The ECO sets no net's
# rule, and the clock layer range that grt_layers.tcl sets is the one the
# route stage left in the block. Both are reported here and again on the
# routed block, so that a change shows.
# The step reads the last repair session's database, not its DEF. A block
# read from the DEF keeps its hierarchical names as flat names with the
# divider in them, and the SPEF written from it did not read back onto the
# database (run s4's ECO: 2,178 nets and pins not found).
if {$step eq "unroute"} {
  eco_require ECO_REPAIRED_ODB ECO_UNROUTED_ODB
  read_db $::env(ECO_REPAIRED_ODB)
  set block [ord::get_db_block]
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  puts "eco_route: wires of $taken nets taken off for the full route"
  eco_clock_rules $block repaired
  write_db $::env(ECO_UNROUTED_ODB)
  puts "eco_route: wrote [file tail $::env(ECO_UNROUTED_ODB)]"
  exit
}

# check, fill and extract the block that the route stage's steps routed
# Violations that remain are counted from the router's log and left to
# sign-off, as the route stage leaves them.
if {$step eq "full"} {
  eco_require ECO_ROUTED_ODB ECO_ROUTE_LOG ECO_OUTPUT ECO_SPEF_SLOW ECO_SPEF_FAST
  read_db $::env(ECO_ROUTED_ODB)
  set block [ord::get_db_block]
  eco_clock_rules $block routed

  # count the violations of the router's last pass
  set violations ""
  set log [open $::env(ECO_ROUTE_LOG)]
  while {[gets $log line] >= 0} {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  close $log
  if {$violations eq ""} {
    error "eco_route: no violation count in [file tail $::env(ECO_ROUTE_LOG)]"
  }
  puts "eco_route: full route leaves $violations router violations"
  eco_finish $block
  exit
}

# splice the routed nets into the repaired DEF
eco_require ECO_DEF ECO_ROUTED_DEF ECO_SPLICED_DEF ECO_OUTPUT ECO_SPEF_SLOW ECO_SPEF_FAST
foreach input [list $::env(ECO_DEF) $::env(ECO_ROUTED_DEF)] {
  if {![file exists $input]} {
    error "eco_route: no input $input"
  }
}

# read the routed nets and the router's vias
proc eco_statements {file section} {
  set statements [dict create]
  set input [open $file]
  set inside 0
  set text ""
  while {[gets $input line] >= 0} {
    if {!$inside} {
      set inside [string match "$section *" $line]
      continue
    }
    if {$line eq "END $section"} break
    append text $line \n
    if {[string match "*;" [string trimright $line]]} {
      if {![regexp {^\s*- (\S+)} $text -> name]} {
        error "eco_route: unread $section statement in [file tail $file]: [string range $text 0 80]"
      }
      dict set statements $name $text
      set text ""
    }
  }
  close $input
  if {!$inside} {
    error "eco_route: no $section section in [file tail $file]"
  }
  return $statements
}
set routed [eco_statements $::env(ECO_ROUTED_DEF) NETS]
set routed_vias [eco_statements $::env(ECO_ROUTED_DEF) VIAS]

# splice them into the repaired DEF
# Each routed net replaces its statement, and the router's new vias join
# the via list.
set input [open $::env(ECO_DEF)]
set output [open $::env(ECO_SPLICED_DEF) w]
set section ""
set text ""
set replaced 0
set added_vias 0
set vias {}
while {[gets $input line] >= 0} {
  if {$section eq ""} {
    if {[regexp {^VIAS \d+ ;} $line]} {
      set section VIAS
      set vias [dict create]
    } elseif {[regexp {^NETS \d+ ;} $line]} {
      set section NETS
      puts $output $line
    } else {
      puts $output $line
    }
    continue
  }
  if {$line eq "END $section"} {
    if {$section eq "VIAS"} {
      dict for {name statement} $routed_vias {
        if {![dict exists $vias $name]} {
          dict set vias $name $statement
          incr added_vias
        }
      }
      puts $output "VIAS [dict size $vias] ;"
      dict for {name statement} $vias {
        puts -nonewline $output $statement
      }
    }
    puts $output $line
    set section ""
    continue
  }
  append text $line \n
  if {![string match "*;" [string trimright $line]]} continue
  if {![regexp {^\s*- (\S+)} $text -> name]} {
    error "eco_route: unread $section statement in [file tail $::env(ECO_DEF)]: [string range $text 0 80]"
  }
  if {$section eq "VIAS"} {
    dict set vias $name $text
  } elseif {[dict exists $routed $name]} {
    puts -nonewline $output [dict get $routed $name]
    dict unset routed $name
    incr replaced
  } else {
    puts -nonewline $output $text
  }
  set text ""
}
close $input
close $output
if {[dict size $routed]} {
  error "eco_route: [dict size $routed] routed nets are not in [file tail $::env(ECO_DEF)], first [lindex [dict keys $routed] 0]"
}
if {$added_vias && ![llength $vias]} {
  error "eco_route: [file tail $::env(ECO_DEF)] has no via list for the router's $added_vias vias"
}
puts "eco_route: $replaced nets and $added_vias vias spliced into [file tail $::env(ECO_SPLICED_DEF)]"
read_def $::env(ECO_SPLICED_DEF)
eco_finish [ord::get_db_block]

