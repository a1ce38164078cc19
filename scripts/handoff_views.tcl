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
  foreach library $::env([string toupper $corner]_LIB_FILES) {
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
