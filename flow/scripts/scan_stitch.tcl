# Scan chain stitching by location

# Find the clock port behind a clock pin, through buffers and clock gates.
proc scan_clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Find the clock gate behind a clock pin: the first cell up the clock net
# that has a clock pin of its own. Ungated flops give an empty name.
proc scan_clock_gate {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Find the output pin that drives a net.
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  set clock_port clk
  if {[info exists ::env(SCAN_CLOCK_PORT)] && $::env(SCAN_CLOCK_PORT) ne ""} {
    set clock_port $::env(SCAN_CLOCK_PORT)
  }

  # collect the scan flops
  set flops {}
  set foreign {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [scan_clock_source [$inst findITerm CLK]]
    if {$source ne $clock_port} {
      lappend foreign "[$inst getName] ($source)"
      continue
    }
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $inst [scan_clock_gate [$inst findITerm CLK]]]
  }
  if {[llength $foreign]} {
    error "scan_stitch: [llength $foreign] scan flops are not clocked from $clock_port: [lrange $foreign 0 9]"
  }
  if {[llength $flops] < $chains} {
    error "scan_stitch: [llength $flops] scan flops for $chains chains"
  }

  # find the scan ports
  set inputs {}
  set outputs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach kind {scan_in scan_out} {
      set bterm [$block findBTerm "${kind}\[$chain\]"]
      if {$bterm eq "NULL"} {
        error "scan_stitch: no port ${kind}\[$chain\]"
      }
      if {$kind eq "scan_in"} {
        lappend inputs $bterm
      } else {
        lappend outputs $bterm
      }
    }
  }

  # order the chains by their pins when the pins are placed
  set order {}
  set pins_placed 1
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bpins [[lindex $inputs $chain] getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
      set pins_placed 0
      break
    }
    lappend order [list $chain [[[lindex $bpins 0] getBBox] xMin]]
  }
  if {$pins_placed} {
    set order [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
  } else {
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      lappend order $chain
    }
  }

  # group the flops by clock gate
  # A link between flops under different gates sees the tree's skew and
  # its derate from the root down, and then needs hold buffers. Each gate's
  # flops therefore stay together on a chain.
  set groups [dict create]
  foreach flop [lsort -dictionary -index 0 $flops] {
    dict lappend groups [lindex $flop 4] $flop
  }

  # order the groups west to east by centroid
  set centres {}
  dict for {gate members} $groups {
    set x 0.0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 1]}]
    }
    lappend centres [list $gate [expr {$x / [llength $members]}]]
  }

  # order each group as a serpentine of strips
  # The strip height follows the group's spread, about the square root of
  # its area per flop, and is at least one row.
  set sequence {}
  foreach entry [lsort -real -index 1 [lsort -dictionary -index 0 $centres]] {
    set members [dict get $groups [lindex $entry 0]]
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set band [expr {max(round(0.27 * $units), round(sqrt(double($width) * $height / [llength $members])))}]
    set keyed {}
    foreach flop $members {
      set row [expr {([lindex $flop 2] - $bottom) / $band}]
      set x [lindex $flop 1]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend keyed [list $row $x {*}$flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend sequence [lrange $item 2 end]
    }
  }

  # cut the sequence into chains of equal count, west to east
  set total [llength $flops]
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  set start 0
  set sequences [dict create]
  foreach chain $order {
    set count [expr {$base + ($chain < $extra ? 1 : 0)}]
    dict set sequences $chain [lrange $sequence $start [expr {$start + $count - 1}]]
    incr start $count
  }

  # free the scan outputs from the tie cells
  # Before buffer removal a port buffer stands between the tie cell and the
  # port. It is removed too, because the pin placer would put every scan
  # output beside it, and the flow buffers the ports again.
  foreach bterm $outputs {
    set net [$bterm getNet]
    set driver [scan_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input [$inst findITerm A]
      if {[string match BUF* $master] && $input ne "NULL"} {
        set tie [scan_driver [$input getNet]]
        if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
          error "scan_stitch: [$bterm getName] is driven by [$inst getName] ($master), not by a tie cell"
        }
        set tie_net [$input getNet]
        odb::dbInst_destroy $inst
        if {![llength [$tie_net getITerms]] || [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
          odb::dbInst_destroy [$tie getInst]
          odb::dbNet_destroy $tie_net
        }
      } elseif {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
      } else {
        error "scan_stitch: [$bterm getName] is driven by [$inst getName] ($master), not by a tie cell"
      }
    }
    $bterm disconnect
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  # connect each chain
  set report {}
  foreach chain [lsort -integer [dict keys $sequences]] {
    set sequence [dict get $sequences $chain]
    set input [lindex $inputs $chain]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$input getName]]
      $input connect $previous
    }
    set length 0
    set crossings 0
    set last_x ""
    foreach flop $sequence {
      lassign $flop name x y inst gate
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${name}_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
      if {$last_x ne ""} {
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$gate ne $last_gate} {
          incr crossings
        }
      }
      set last_x $x
      set last_y $y
      set last_gate $gate
    }
    [lindex $outputs $chain] connect $previous
    set count [llength $sequence]
    set parity [expr {$count % 2 ? "inverting" : "non-inverting"}]
    puts [format "scan_stitch: chain %d, %d flops, %s, %.0f um between flops, %d clock gate changes, %s to %s" \
      $chain $count $parity [expr {double($length) / $units}] $crossings \
      [lindex $sequence 0 0] [lindex $sequence end 0]]
    lappend report [list $chain $count $parity [lmap flop $sequence {lindex $flop 0}]]
  }

  # write the chain list
  # Every SDFH flop feeds QN to the next SI, so each stage inverts. A bit
  # shifted in at scan_in reaches flop j (from 0) inverted j times and
  # leaves at scan_out inverted once per flop of the chain.
  if {[info exists ::env(REPORTS_DIR)]} {
    set path [file join $::env(REPORTS_DIR) scan_chains.txt]
    set channel [open $path w]
    puts $channel "# scan chains of [$block getName], from scan_in to scan_out"
    foreach entry $report {
      lassign $entry chain count parity names
      puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $count $parity"
      foreach name $names {
        puts $channel "  $name"
      }
    }
    close $channel
    puts "scan_stitch: chain list in $path"
  }
  puts "scan_stitch: $total flops on $chains chains, clock $clock_port"
  return $total
}
