# Tile clock tree trim

# The tree builder balances the branches near the root (the S0 skids, the
# coverage write gates and the registers ahead of the root gate) against
# the root gate's deep tree with chains of delay buffers, and overshoots:
# on a trial placement of run tile r2 those registers arrived 27 to 41 ps
# after the mean at SS. A late register needs hold buffers on the inputs it
# captures, and a late port register breaks sign-off's port-register skew.
# Each round takes out one delay buffer from the latest group whose
# registers stay at or after the tile's mean at SS without it. They are not
# pulled ahead of the mean, because the registers ahead of the root gate
# capture outer-edge inputs and need the setup time.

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

# A gate whose enable comes from an outer-edge port (an S0 entry's valid
# and ready) keeps its clock, because its enable has only what the port
# budget leaves, less the gate's setup time of about 80 ps at SS.
source [file join [file dirname [info script]] plan.tcl]

proc trim_port_enabled {gate} {
  if {![info exists ::trim_port_gates([$gate getName])]} {
    set found 0
    foreach source [get_fanin -to [get_pins [$gate getName]/ENA] -flat -startpoints_only] {
      foreach pattern [dict get $::tile_plan south] {
        if {[string match $pattern [get_full_name $source]]} {
          set found 1
        }
      }
    }
    set ::trim_port_gates([$gate getName]) $found
  }
  return $::trim_port_gates([$gate getName])
}

proc trim_delay_chains {corner} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 40} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means $corner]
    set latency {}
    dict for {pin corners} $pins {
      dict set latency [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners $corner]
    }

    # score every delay buffer by its registers' offset from the mean
    set best ""
    set best_offset 0.0
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      lassign [trim_sinks [[$inst findITerm Y] getNet]] registers gates
      set held 0
      foreach gate $gates {
        if {[trim_port_enabled $gate]} {
          set held 1
        }
      }
      if {$held} continue
      set times {}
      foreach register $registers {
        if {[dict exists $latency [$register getName]]} {
          lappend times [dict get $latency [$register getName]]
        }
      }
      if {![llength $times]} continue
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      set input [get_pins [$inst getName]/A]
      set output [get_pins [$inst getName]/Y]
      set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
      set delay [expr {$delay * 1e-12}]
      if {$offset >= $delay && ($best eq "" || $offset > $best_offset)} {
        set best $inst
        set best_offset $offset
        set best_count [llength $times]
      }
    }
    if {$best eq ""} {
      puts "clock_trim: round $round, no delay buffer left to take out"
      return
    }

    # take it out and join its loads to its input net
    set input_net [[$best findITerm A] getNet]
    set output_net [[$best findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $best} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    puts [format "clock_trim: round %d, %s out, %d registers %.1f ps after the mean at %s" \
      $round [$best getName] $best_count [expr {$best_offset * 1e12}] $corner]
    odb::dbInst_destroy $best
    odb::dbNet_destroy $output_net
  }
}

trim_delay_chains slow

# speed up the gates with port enables
# Their enables arrive at the end of the outer-edge input budget, and the
# SLVT gate takes less setup time than the RVT one that the wrapper names.
# The flavors share their outline and pins.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG*_ASAP7_75t_R $master] || ![trim_port_enabled $inst]} continue
  set faster [string range $master 0 end-2]_SL
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$faster] 0]
  puts "clock_trim: [$inst getName] $master -> $faster"
}
