# Tile clock tree trim

source [file join [file dirname [file normalize [file join [lindex [auto_execok signoff] 0] ..]]] sdc.tcl]

# registers and clock gates behind a net, through buffers and gates
proc trim_sinks {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend gates $inst
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend registers $inst
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $registers $gates]
}

# Database names escape the brackets that the timer's names leave bare.
proc trim_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc trim_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# move registers off branch nets
# The builder can leave a register on a net that also drives the next
# level's buffers. s1_stored[51] sat so in run tile r2, 25 ps ahead of the
# other registers of its gate at SS. Each such register moves to the net
# of the nearest buffer that the same net drives.
proc trim_branch_registers {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
    if {![llength $buffers] || ![llength $registers]} continue
    foreach iterm $registers {
      set register [$iterm getInst]
      set nearest [lindex $buffers 0]
      foreach buffer $buffers {
        if {[trim_distance $register $buffer] < [trim_distance $register $nearest]} {
          set nearest $buffer
        }
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      puts "clock_trim: [$register getName] from [$net getName] to [[[$nearest findITerm Y] getNet] getName]"
    }
  }
}

# take out delay buffers
# The tree builder balances the branches near the root (the S0 skids, the
# coverage write and stored gates and the registers ahead of the root gate)
# against the root gate's deep tree with chains of delay buffers, and
# overshoots: in run tile r2 the registers behind them arrived 12 to 31 ps
# after the mean at FF, and each late register that captures an outer-edge
# input took hold buffers on it. Each round takes out one delay buffer from
# the latest group. A group with registers that capture outer-edge inputs
# goes while those are after the mean at FF on average, so that they end at
# or ahead of it. Any other group goes while that brings it nearer the mean
# at both corners. The S0 gates' enables come from the ports at the end of
# their budget and lose setup with each buffer. Before repair they read
# negative slack that the repair then mends, so the trim does not judge
# them, and the repaired tree is judged instead.

proc trim_port_registers {} {
  set inputs {}
  foreach pattern {exp_* msk_* dpr_* dpw_*} {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      }
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    dict set registers [string range $name 0 [expr {[string last / $name] - 1}]] 1
  }
  return $registers
}

proc trim_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# mean offset of a group's registers at each corner, and of its port
# registers at FF
proc trim_group {registers latency port_registers} {
  set offsets {slow {} fast {} port {}}
  foreach register $registers {
    set name [trim_name $register]
    if {![dict exists $latency $name]} continue
    foreach corner {slow fast} {
      dict lappend offsets $corner [dict get $latency $name $corner]
    }
    if {[dict exists $port_registers $name]} {
      dict lappend offsets port [dict get $latency $name fast]
    }
  }
  set mean [dict create count [llength [dict get $offsets slow]]]
  foreach key {slow fast port} {
    set values [dict get $offsets $key]
    dict set mean $key [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : ""}]
  }
  return $mean
}

proc trim_delay_chains {} {
  set block [ord::get_db_block]
  set port_registers [trim_port_registers]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  for {set round 1} {$round <= 40} {incr round} {
    estimate_parasitics -placement
    source $::env(TILE_SDC_FILE)
    lassign [::clock_arrival::measure clk] name pins means
    set latency {}
    dict for {pin corners} $pins {
      set register [trim_name [[sta::sta_to_db_pin $pin] getInst]]
      foreach corner {slow fast} {
        dict set latency $register $corner [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
      }
    }

    # score every delay buffer by its registers' offset from the mean
    set best ""
    set best_score 0.0
    set delays {slow {} fast {}}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      lassign [trim_sinks [[$inst findITerm Y] getNet]] registers gates
      set mean [trim_group $registers $latency $port_registers]
      if {![dict get $mean count]} continue
      set delay {}
      foreach corner {slow fast} {
        dict set delay $corner [expr {[trim_arrival [$inst getName]/Y $corner] - [trim_arrival [$inst getName]/A $corner]}]
        dict lappend delays $corner [dict get $delay $corner]
      }
      if {[dict get $mean port] ne ""} {
        set late [expr {[dict get $mean port] > 0}]
      } else {
        set late [expr {[dict get $mean slow] > [dict get $delay slow] / 2 && [dict get $mean fast] > [dict get $delay fast] / 2}]
      }
      if {$late && ($best eq "" || [dict get $mean fast] > $best_score)} {
        set best $inst
        set best_score [dict get $mean fast]
        set best_mean $mean
        set action out
      }
    }

    # score every gate by its registers' offset from the mean
    # A gate whose registers sit more than half a delay buffer ahead of the
    # mean at both corners gets one on its clock pin. One with registers
    # that capture outer-edge inputs gets it only if they stay at or ahead
    # of the mean at FF.
    set buffer_delay {}
    foreach corner {slow fast} {
      set values [lsort -real [dict get $delays $corner]]
      dict set buffer_delay $corner [expr {[llength $values] ? [lindex $values [expr {[llength $values] / 2}]] : 0.0}]
    }
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]] || ![dict get $buffer_delay slow]} continue
      lassign [trim_sinks [[$inst findITerm GCLK] getNet]] registers gates
      set mean [trim_group $registers $latency $port_registers]
      if {![dict get $mean count]} continue
      set early [expr {[dict get $mean slow] < -[dict get $buffer_delay slow] / 2 && [dict get $mean fast] < -[dict get $buffer_delay fast] / 2}]
      if {[dict get $mean port] ne "" && [dict get $mean port] + [dict get $buffer_delay fast] > 0} {
        set early 0
      }
      if {$early && ($best eq "" || -[dict get $mean fast] > $best_score)} {
        set best $inst
        set best_score [expr {-[dict get $mean fast]}]
        set best_mean $mean
        set action in
      }
    }
    if {$best eq ""} {
      puts "clock_trim: round $round, no delay buffer left to take out or put in"
      break
    }

    set port [dict get $best_mean port]
    set label [format "%d registers %+.1f ps at SS and %+.1f ps at FF from the mean%s" [dict get $best_mean count] \
      [dict get $best_mean slow] [dict get $best_mean fast] \
      [expr {$port eq "" ? "" : [format ", port registers %+.1f ps at FF" $port]}]]
    if {$action eq "out"} {
      # take it out and join its loads to its input net
      set input_net [[$best findITerm A] getNet]
      set output_net [[$best findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $best} continue
        $iterm disconnect
        $iterm connect $input_net
      }
      puts "clock_trim: round $round, [$best getName] out, $label"
      odb::dbInst_destroy $best
      odb::dbNet_destroy $output_net
    } else {
      # put one in ahead of the gate's clock pin, beside the gate
      set clock_pin [$best findITerm CLK]
      set input_net [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $buffer_master clock_trim_delay_$round]
      set output_net [odb::dbNet_create $block clock_trim_delay_${round}_net]
      $output_net setSigType CLOCK
      lassign [$best getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $clock_pin disconnect
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $output_net
      $clock_pin connect $output_net
      puts "clock_trim: round $round, [$buffer getName] in ahead of [$best getName], $label"
    }
  }

  # report the spread of the trimmed tree
  foreach corner {slow fast} {
    set offsets [lsort -real [lmap register [dict keys $latency] {dict get $latency $register $corner}]]
    set port {}
    foreach register [dict keys $port_registers] {
      if {[dict exists $latency $register]} {
        lappend port [dict get $latency $register $corner]
      }
    }
    puts [format "clock_trim: %s, registers %+.1f to %+.1f ps from the mean (spread %.1f ps), port registers %+.1f ps on average" \
      $corner [lindex $offsets 0] [lindex $offsets end] [expr {[lindex $offsets end] - [lindex $offsets 0]}] \
      [expr {[tcl::mathop::+ {*}$port] / [llength $port]}]]
  }
}

trim_branch_registers
trim_delay_chains
