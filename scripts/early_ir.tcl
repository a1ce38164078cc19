# Early IR drop estimate of the block

# Usage: openroad -exit early_ir.tcl in the flow's environment, with IR_ODB
# naming the placed database and IR_REPORT the report to write.
#
# The result is an estimate made before clock tree and routing, to size the
# M8 and M9 straps. Its assumptions:
# - Supply 0.70 V (typical corner, as sign-off's power check), every
#   instance powered, static drop only.
# - Each tile draws the power in TILE_POWER_REPORT, written by
#   flow/vrs_top/tile_power.tcl from the placed tile at the typical corner
#   with every data net toggling at 0.5 per cycle (the power virus keeps
#   every lane and expander busy) and an ideal clock, so the tile's clock
#   tree is not in it. It is injected at the tile's M6 pins. The drop inside
#   the tile is the tile's own share and is not in this figure.
# - The spine's cells draw the power that OpenSTA gives at the typical corner
#   with every net toggling at IR_ACTIVITY (default 0.5) per clock cycle,
#   or, with IR_POWER_TABLE, the virus run's power per instance from an
#   earlier sign-off run, and IR_TILE_POWER_TABLE the same for each tile.
#   Cells missing from the table (the clock tree, new repair buffers) are
#   still computed at IR_ACTIVITY.
# - IR_SCALE multiplies every power, 1.25 for the specification's limit.
# - The bumps of each rail are the only sources, each a 20 um square landing
#   pad on its M9 strap, from the bump array of the floorplan.
# - M8 and M9 get the extraction rules' resistance, since the platform gives
#   them none.

source [file join [file dirname [info script]] .. flow vrs_top geometry.tcl]

proc power_table {path} {
  set table [dict create]
  set stream [open $path r]
  gets $stream header
  if {[lindex [split $header \t] end] ne "total_w"} {
    error "early_ir: $path is not a power table (header '$header')"
  }
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set power [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $power]} {
      error "early_ir: unparsed line in $path: $line"
    }
    dict set table [lindex $fields 0] $power
  }
  close $stream
  if {![dict size $table]} {
    error "early_ir: no instance in $path"
  }
  return $table
}

proc power_table_total {path} {
  set total 0.0
  dict for {name power} [power_table $path] {
    set total [expr {$total + $power}]
  }
  return $total
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set supply 0.70
set activity [setting IR_ACTIVITY 0.5]
set scale [setting IR_SCALE 1.0]
set limit_pct [setting IR_LIMIT_PCT 1.9]
set report_file [setting IR_REPORT early_ir.txt]
set work [file dirname $report_file]

# read the placed block at the typical corner
foreach library $::env(TC_NLDM_LIB_FILES) {
  read_liberty $library
}
if {![info exists ::env(IR_ODB)] || ![file exists $::env(IR_ODB)]} {
  error "early_ir: no placed database (IR_ODB)"
}
read_db $::env(IR_ODB)
set ::env(VIEW_NO_DRIVERS) 0
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

# spine power
# With IR_POWER_TABLE (a block sign-off run's power table, from its virus
# run's activity), every instance named in it draws its power from there,
# and only the rest is computed at IR_ACTIVITY.
set_power_activity -global -activity $activity
set matched 0
set matched_power 0.0
set unmatched 0
set unmatched_power 0.0
if {[setting IR_POWER_TABLE ""] ne ""} {
  set table [power_table $::env(IR_POWER_TABLE)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    # The table's names carry no escapes.
    set plain [string map {\\ {}} $name]
    if {[dict exists $table $plain]} {
      set power [expr {[dict get $table $plain] * $scale}]
      set_pdnsim_inst_power -inst $name -power $power
      incr matched
      set matched_power [expr {$matched_power + $power}]
    } else {
      set sta_inst [sta::find_instance $name]
      if {$sta_inst eq "NULL"} continue
      set power [expr {[lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3] * $scale}]
      set_pdnsim_inst_power -inst $name -power $power
      incr unmatched
      set unmatched_power [expr {$unmatched_power + $power}]
    }
  }
  set spine_power [expr {$matched_power + $unmatched_power}]
} else {
  # The tiles' Liberty has no power, so the design's total is the spine's.
  set spine_power [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * $scale}]
}

# tile power
# With IR_TILE_POWER_TABLE, each tile draws the total of a tile sign-off
# run's power table (its virus run's activity), else the power in
# TILE_POWER_REPORT.
set tile_master [[ord::get_db] findMaster vrs_tile]
set tile_area [expr {double([$tile_master getWidth]) * [$tile_master getHeight] / $units / $units}]
set tile_power_mw ""
set tile_source ""
if {[setting IR_TILE_POWER_TABLE ""] ne ""} {
  set tile_power_mw [expr {1000.0 * [power_table_total $::env(IR_TILE_POWER_TABLE)]}]
  set tile_source [file tail [file dirname [file dirname $::env(IR_TILE_POWER_TABLE)]]]
} else {
  if {![info exists ::env(TILE_POWER_REPORT)] || ![file exists $::env(TILE_POWER_REPORT)]} {
    error "early_ir: no tile power report (TILE_POWER_REPORT)"
  }
  set stream [open $::env(TILE_POWER_REPORT) r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^tile_power_mw\s+(\S+)$} $line -> value]} {
      set tile_power_mw $value
    }
  }
  close $stream
  set tile_source [file tail $::env(TILE_POWER_REPORT)]
}
if {![string is double -strict $tile_power_mw] || $tile_power_mw <= 0.0} {
  error "early_ir: no tile power from $tile_source"
}
set tile_power_mw [expr {$tile_power_mw * $scale}]
for {set tile 0} {$tile < 8} {incr tile} {
  set_pdnsim_inst_power -inst u_tile_$tile -power [expr {$tile_power_mw / 1000.0}]
}

# bump sources, one file per rail
set bumps [geometry_bumps $die_width $die_height]
foreach net {VDD VSS} {
  set stream [open $work/bumps_$net.loc w]
  set count 0
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} continue
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    puts $stream "$x, $y, $::geometry_bump_pad, $volts"
    incr count
  }
  close $stream
  dict set bump_count $net $count
}

# regions
# The rings lie between the die edges and the tile rows, the strip east of
# the last tile column, and the band between the rows.
set tile_boxes {}
set south_top $die_height
set north_bottom 0.0
set strip_x 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set tile_box [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
  lappend tile_boxes $tile_box
  set strip_x [expr {max($strip_x, [lindex $tile_box 2])}]
  if {[lindex $tile_box 1] < $die_height / 2} {
    set south_top [expr {min($south_top, [lindex $tile_box 1])}]
  } else {
    set north_bottom [expr {max($north_bottom, [lindex $tile_box 3])}]
  }
}

proc region_of {x y} {
  if {$x > $::strip_x} {
    return strip
  }
  if {$y < $::south_top} {
    return south_ring
  }
  if {$y > $::north_bottom} {
    return north_ring
  }
  foreach box $::tile_boxes {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      return tiles
    }
  }
  return band
}

# analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set lines {}
lappend lines "Early IR drop estimate of vrs_top (placed database [file tail $::env(IR_ODB)])"
lappend lines [format "die %.3f x %.3f um, supply %.2f V" $die_width $die_height $supply]
lappend lines [format "power scale %s" $scale]
lappend lines [format "tile power %.2f mW each (%.2f W/mm2, from %s)" \
  $tile_power_mw [expr {$tile_power_mw / $tile_area * 1000.0}] $tile_source]
if {$matched || $unmatched} {
  lappend lines [format "spine power %.2f mW: %d instances %.2f mW from %s, %d instances %.2f mW at activity %s" \
    [expr {$spine_power * 1000.0}] $matched [expr {$matched_power * 1000.0}] \
    [file tail [file dirname [file dirname $::env(IR_POWER_TABLE)]]] $unmatched [expr {$unmatched_power * 1000.0}] $activity]
} else {
  lappend lines [format "spine power %.2f mW at activity %s" [expr {$spine_power * 1000.0}] $activity]
}
lappend lines [format "total %.2f mW" [expr {8 * $tile_power_mw + $spine_power * 1000.0}]]
set failed 0
foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -vsrc $work/bumps_$net.loc -voltage_file $work/ir_$net.csv
  set worst 0.0
  set worst_place ""
  set region_worst [dict create]
  set stream [open $work/ir_$net.csv r]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    lassign [lrange $fields end-2 end-1] x y
    if {![string is double -strict $voltage] || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "early_ir: unparsed line in ir_$net.csv: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place [lrange $fields end-3 end-1]
    }
    set region [region_of $x $y]
    if {![dict exists $region_worst $region] || $drop > [lindex [dict get $region_worst $region] 0]} {
      dict set region_worst $region [list $drop $x $y]
    }
  }
  close $stream
  if {$worst_place eq ""} {
    error "early_ir: no node in ir_$net.csv"
  }
  set pct [expr {100.0 * $worst / $supply}]
  if {$pct > $limit_pct} {
    set verdict "over the $limit_pct% share"
    set failed 1
  } else {
    set verdict "within the $limit_pct% share"
  }
  lappend lines [format "%s: %d bumps, worst drop %.2f mV (%.2f%%) on %s at (%s, %s) um, %s" $net [dict get $bump_count $net] \
    [expr {1000.0 * $worst}] $pct {*}$worst_place $verdict]
  foreach region {south_ring north_ring tiles band strip} {
    if {![dict exists $region_worst $region]} {
      error "early_ir: no $net node in the region $region"
    }
    lassign [dict get $region_worst $region] drop x y
    lappend lines [format "%s %s: worst drop %.2f mV (%.2f%%) at (%.3f, %.3f) um" $net $region \
      [expr {1000.0 * $drop}] [expr {100.0 * $drop / $supply}] $x $y]
  }
}

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {$failed} {
  puts "early_ir: the estimate exceeds the block's share"
  exit 1
}
