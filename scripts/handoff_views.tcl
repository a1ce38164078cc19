# Hand-off views of one level

# Usage: openroad -no_init -exit scripts/handoff_views.tcl, with
#   HANDOFF_LEVEL  vrs_tile or vrs_top
#   HANDOFF_KIND   physical, sdc, timing or liberty
#   HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_OUT
#   HANDOFF_MODE   func or shift (sdc, timing)
#   HANDOFF_CORNER slow or fast (timing, liberty)
#   HANDOFF_VARS   the level's flow settings, which list each corner's Liberty
# One corner and one mode are loaded in a session, as sign-off times them.
set level $::env(HANDOFF_LEVEL)
set kind $::env(HANDOFF_KIND)
set out $::env(HANDOFF_OUT)
file mkdir $out
file mkdir $out/reports

# read the libraries of the corner
if {$kind ne "physical"} {
  set corner slow
  if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
  }
  source $::env(HANDOFF_VARS)
  set libraries $::env([string toupper $corner]_LIB_FILES)

  # The timing reports read the clock gates without their 'when' condition,
  # as sign-off times them. OpenSTA passes no edge through a gate whose SE
  # is held at 1, so in mode shift every register behind a gate would go
  # untimed and the port budgets would count from another mean arrival.
  if {$kind eq "timing"} {
    set gate_condition {when : "(ENA) + (!ENA * SE)";}
    set copies [file join [file dirname $out] liberty_$corner]
    file mkdir $copies
    set corrected {}
    foreach library $libraries {
      if {[string match *_SEQ_* [file tail $library]]} {
        set input [open $library]
        set lines [split [read $input] \n]
        close $input
        set kept {}
        foreach line $lines {
          if {[string trim $line] ne $gate_condition} {
            lappend kept $line
          }
        }
        if {[llength $kept] == [llength $lines]} {
          error "handoff: no clock gate condition to take out of [file tail $library]"
        }
        set library [file join $copies [file tail $library]]
        set output [open $library w]
        puts $output [join $kept \n]
        close $output
      }
      lappend corrected $library
    }
    set libraries $corrected
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_db $::env(HANDOFF_ODB)

# netlist and abstract
if {$kind eq "physical"} {
  # Leave out fill, tap and other cells without signal pins.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$level.v
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "handoff: $level netlist and LEF written"
  exit
}

# read the parasitics and the constraints of the mode
read_spef $::env(HANDOFF_SPEF)
if {$kind eq "liberty"} {
  # The model must not count the clock port's driving cell into its arcs.
  set ::env(SIGNOFF_MODE) func
  set ::env(VIEW_NO_DRIVERS) 1
} else {
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# constraints as read, one file per mode
if {$kind eq "sdc"} {
  write_sdc -no_timestamp $out/${level}_$::env(HANDOFF_MODE).sdc
  puts "handoff: $level constraints of mode $::env(HANDOFF_MODE) written"
  exit
}

# timing view of the corner
if {$kind eq "liberty"} {
  write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
  puts "handoff: $level timing view at the $corner corner written"
  exit
}

# timing report of the mode and corner
# The extraction is read again after the constraints, as sign-off reads it,
# because the timer keeps each net's reduced model from before a load that
# the SDC sets.
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)
set mode $::env(HANDOFF_MODE)
set report $out/reports/timing_${mode}_$corner.rpt
set stream [open $report w]
puts $stream "$level, mode $mode, $corner corner, parasitics [file tail $::env(HANDOFF_SPEF)]"
close $stream
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "handoff: $level timing report of mode $mode at the $corner corner written"
