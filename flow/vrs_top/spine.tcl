# Spine scan flops and placement regions

source [file join [file dirname [info script]] .. scripts scan_swap.tcl]
source [file join [file dirname [info script]] geometry.tcl]
scan_swap

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
# Fences are sized for the region density after placement repair. Its new
# buffers join the arbiters' and the west end's fences (fences.tcl).
set density [expr {$::env(TOP_REGION_DENSITY) / $::env(TOP_REGION_GROWTH)}]
set row_height 0.27
set halo_x $::env(TOP_TILE_HALO_X)
set halo_y $::env(TOP_TILE_HALO_Y)

# band and strip from the placed tiles
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set south [[$block findInst u_tile_0] getBBox]
set north [[$block findInst u_tile_4] getBBox]
set east [[$block findInst u_tile_3] getBBox]
set band_low [expr {double([$south yMax]) / $units + $halo_y}]
set band_high [expr {double([$north yMin]) / $units - $halo_y}]
set strip_low [expr {double([$east xMax]) / $units + $halo_x}]

# sort the spine cells into groups
# Every cell carries its unit's instance path, since synthesis keeps the
# units as modules. The request shadows go with the arbiters, so that
# request, grant and dequeue stay local. Each reset register goes with the
# logic that it serves: a tile's stage and its port's stage with that tile's
# input buffer, the spine's register with the arbiters in the middle of the
# band, and the strip's register with bank 0's crossbar select, between the
# north and south bank queues.
set groups [dict create]
set reset_stage [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [string map {\\ ""} [$inst getName]]
  set group ""
  if {[regexp {^gen_tile_port\[\d\]\.u_request_shadow/} $name]} {
    set group arbiters
  } elseif {[regexp {^gen_tile_port\[(\d)\]\.} $name -> tile]} {
    set group tile_$tile
  } elseif {[regexp {^u_reset/gen_(tile|port)_reset\[(\d)\]\.} $name -> kind tile]} {
    set group tile_$tile
    dict set reset_stage $inst $group
  } elseif {[regexp {^u_reset/spine_reset} $name]} {
    set group arbiters
    dict set reset_stage $inst $group
  } elseif {[regexp {^u_reset/strip_reset} $name]} {
    set group crossbar_0
    dict set reset_stage $inst $group
  } elseif {[regexp {^gen_bank\[\d\]\.u_arbiter/} $name]} {
    set group arbiters
  } elseif {[regexp {^gen_bank\[(\d)\]\.u_crossbar/} $name -> bank]} {
    set group crossbar_$bank
  } elseif {[regexp {^gen_bank\[(\d)\]\.u_bank_(queue|counter)/} $name -> bank]} {
    set group bank_$bank
  } elseif {[regexp {^u_(apb_registers|config_pclk|config_clk|reset)/} $name]} {
    set group west
  }
  if {$group ne ""} {
    dict lappend groups $group $inst
  }
}

# Move the inverters and buffers behind each reset register into its group.
# Synthesis leaves them in the west end's module.
set moved 1
while {$moved} {
  set moved 0
  foreach inst [dict get $groups west] {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} continue
    set driver [[lindex $inputs 0] getNet]
    foreach source [$driver getITerms] {
      if {![$source isOutputSignal]} continue
      set source_inst [$source getInst]
      if {![dict exists $reset_stage $source_inst]} continue
      set target [dict get $reset_stage $source_inst]
      dict set groups west [lsearch -all -inline -not -exact [dict get $groups west] $inst]
      dict lappend groups $target $inst
      dict set reset_stage $inst $target
      set moved 1
    }
  }
}

proc group_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $units / $units}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# region boxes
# Each tile's input buffer and launch register sit in the band beside the
# tile's rt_ pins, the arbiters in the middle of the band, and the APB side
# and the reset synchronizers at its west end. Each of these boxes is sized
# for the region density.
set boxes [dict create]
set area [group_area [dict get $groups west]]
set west_edge [expr {1.0 + $area / $density / ($band_high - $band_low)}]
dict set boxes west [list 1.0 $band_low $west_edge $band_high]

for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst u_tile_$tile]
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match rt_* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    if {[$box xMin] == 0 && [$box xMax] == 0} continue
    set low [expr {min($low, double([$box xMin]) / $units)}]
    set high [expr {max($high, double([$box xMax]) / $units)}]
  }
  if {$low > $high} {
    error "regions: no placed rt_ pins on u_tile_$tile"
  }
  set area [group_area [dict get $groups tile_$tile]]
  set width [expr {max($high - $low, 20.0)}]
  set center [expr {($low + $high) / 2}]
  set height [snap_up [expr {$area / $density / $width}] $row_height]
  set x_low [expr {max($center - $width / 2, $west_edge + 1.0)}]
  if {$tile < 4} {
    dict set boxes tile_$tile [list $x_low $band_low [expr {$x_low + $width}] [expr {$band_low + $height}]]
  } else {
    dict set boxes tile_$tile [list $x_low [expr {$band_high - $height}] [expr {$x_low + $width}] $band_high]
  }
}

set area [group_area [dict get $groups arbiters]]
set height [snap_up [expr {($band_high - $band_low) / 3}] $row_height]
set width [expr {$area / $density / $height}]
set center_x [expr {(double([$south xMin]) / $units + $strip_low) / 2}]
set center_y [expr {($band_low + $band_high) / 2}]
dict set boxes arbiters [list [expr {$center_x - $width / 2}] [expr {$center_y - $height / 2}] \
  [expr {$center_x + $width / 2}] [expr {$center_y + $height / 2}]]

# The strip's fences stop short of the east edge, to leave room for the
# bank ports' repeaters, which join no region.
set core [$block getCoreArea]
set spans [geometry_strip_spans [expr {double([$core yMin]) / $units}] [expr {double([$core yMax]) / $units}] \
  [expr {double([$south yMax]) / $units}] [expr {double([$north yMin]) / $units}] $::env(TOP_CROSSBAR_HEIGHT)]
set strip_high [expr {$die_width - 2.16}]
dict for {name span} $spans {
  if {$name eq "crossbar"} continue
  lassign $span y_low y_high
  dict set boxes $name [list $strip_low $y_low $strip_high $y_high]
}

# Give each bank's crossbar select a column of the strip's middle, the
# columns of southern and northern banks alternating. The launch words then
# cross every column along rows, and each column's own word leaves its end
# toward the bank's quarter, spread over the strip's width.
lassign [dict get $spans crossbar] y_low y_high
set column_width [expr {($strip_high - $strip_low) / 8}]
set column 0
foreach bank {0 4 1 5 2 6 3 7} {
  set x_low [expr {$strip_low + $column * $column_width}]
  dict set boxes crossbar_$bank [list $x_low $y_low [expr {$x_low + $column_width}] $y_high]
  incr column
}

# create the fences
# The placer keeps a region's members inside and every other cell outside,
# so clock and repair buffers go to the rest of the band and strip. Each box
# is shrunk onto the site and row grid, so that no row is cut by a fence.
set site_width 0.054
dict for {name box} $boxes {
  set insts [dict get $groups $name]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x_low y_low x_high y_high
  set x_low [snap_up $x_low $site_width]
  set y_low [snap_up $y_low $row_height]
  set x_high [expr {floor($x_high / $site_width + 1e-6) * $site_width}]
  set y_high [expr {floor($y_high / $row_height + 1e-6) * $row_height}]
  odb::dbBox_create $region [expr {round($x_low * $units)}] [expr {round($y_low * $units)}] \
    [expr {round($x_high * $units)}] [expr {round($y_high * $units)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set box_area [expr {($x_high - $x_low) * ($y_high - $y_low)}]
  set cell_area [group_area $insts]
  puts [format "regions: %-8s %5d cells %8.1f um2 in (%.2f %.2f) to (%.2f %.2f), %.1f%%" \
    $name [llength $insts] $cell_area $x_low $y_low $x_high $y_high [expr {100.0 * $cell_area / $box_area}]]
}
