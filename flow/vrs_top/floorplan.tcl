# Block floorplan: tiles and ports

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster vrs_tile]
if {$tile_master eq "NULL"} {
  error "floorplan: no abstract for vrs_tile"
}
set tile_width [expr {double([$tile_master getWidth]) / $units}]
set tile_height [expr {double([$tile_master getHeight]) / $units}]
set plan [geometry_plan $tile_width $tile_height $::env(TOP_BAND_HEIGHT) $::env(TOP_STRIP_WIDTH) $::env(TOP_EDGE_MARGIN)]
set die_width [dict get $plan die_width]
set die_height [dict get $plan die_height]

# check the outline against the settings
set die [$block getDieArea]
if {abs([$die dx] - round($die_width * $units)) > 0 || abs([$die dy] - round($die_height * $units)) > 0} {
  error "floorplan: die [expr {double([$die dx]) / $units}] x [expr {double([$die dy]) / $units}] differs from the plan $die_width x $die_height"
}
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, band %.3f um, strip %.3f um" \
  $die_width $die_height $tile_width $tile_height [dict get $plan channel] \
  [dict get $plan band_height] [dict get $plan strip_width]]

# place the tiles
# The tiles reach one row past the core at the south and north die edges, so
# they are placed directly in the database. place_macro refuses a macro that
# leaves the core.
dict for {name place} [dict get $plan places] {
  lassign $place x y orientation
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name $orientation \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# sort the ports
# A port whose net reaches exactly one tile pin, on that tile's outer edge, is
# an edge port. Bank ports go to the east edge, and the rest to the west end
# of the band.
set edge_ports {}
set bank_ports {}
set west_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set tile_pins {}
  set other_pins 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $tile_master} {
        lappend tile_pins $iterm
      } else {
        incr other_pins
      }
    }
  }
  if {[llength $tile_pins] == 1 && $other_pins == 0} {
    set box [[lindex $tile_pins 0] getBBox]
    set tile_box [[[lindex $tile_pins 0] getInst] getBBox]
    set outer [expr {[$tile_box yMin] < [$die dy] / 2 ? [$box yMin] == [$tile_box yMin] : [$box yMax] == [$tile_box yMax]}]
    if {$outer} {
      lappend edge_ports [list $name [lindex $tile_pins 0]]
      continue
    }
  }
  if {[string match bank_* $name]} {
    lappend bank_ports $name
  } else {
    lappend west_ports $name
  }
}
puts "floorplan: [llength $edge_ports] edge ports, [llength $bank_ports] bank ports, [llength $west_ports] west ports"

# Return the layer name and the box of a tile pin's shape in tile coordinates.
proc tile_pin_shape {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      return [list [[$shape getTechLayer] getName] $shape]
    }
  }
  error "floorplan: tile pin [$mterm getName] has no shape"
}

# stack windows over the ring
set ring_straps [geometry_ring_straps [geometry_tile_outer_pins $tile_master $units] $tile_width]
puts "floorplan: [llength $ring_straps] M7 straps a tile kept over the ring: $ring_straps"

# edge ports beside their tile pins
# Each port lies on the die edge on a track beside its tile pin's, so that
# the wire from the port to its ring buffer and the one from the buffer to
# the tile pin run straight across the ring on neighbouring tracks. The
# track on the east is taken unless it lies in a stack window or another
# port holds it, and then the nearest free one.
set used [dict create]
set shifted 0
foreach entry $edge_ports {
  lassign $entry name iterm
  set box [$iterm getBBox]
  set inst_box [[$iterm getInst] getBBox]
  lassign [tile_pin_shape [$iterm getMTerm]] layer shape
  set grid [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]]
  set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set side [expr {[$box yMin] < [$die dy] / 2 ? "south" : "north"}]
  set x ""
  foreach step {1 -1 2 -2 3 -3} {
    set candidate [expr {$center + $step * $pitch}]
    set relative [expr {double($candidate - [$inst_box xMin]) / $units}]
    if {[geometry_in_stack_window $relative $layer $ring_straps]} continue
    if {[dict exists $used "$side $layer $candidate"]} continue
    set x $candidate
    if {$step != 1} {
      incr shifted
    }
    break
  }
  if {$x eq ""} {
    error "floorplan: no free track beside the tile pin of $name"
  }
  dict set used "$side $layer $x" 1
  set width [$box dx]
  set depth [expr {2 * (([$shape getDY] + 1) / 2)}]
  if {$side eq "south"} {
    set y [expr {$depth / 2.0}]
  } else {
    set y [expr {[$die yMax] - $depth / 2.0}]
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $units}] [expr {$y / $units}]] \
    -pin_size [list [expr {double($width) / $units}] [expr {double($depth) / $units}]]
}
puts "floorplan: [llength $edge_ports] edge ports beside their tile pins, $shifted of them off the east track to keep off a stack window or another port"

# Spread ports evenly along a vertical edge, alternating M4 and M6.
proc spread_ports {names x y_low y_high} {
  set count [llength $names]
  set step [expr {($y_high - $y_low) / $count}]
  set index 0
  foreach name $names {
    set y [expr {$y_low + ($index + 0.5) * $step}]
    if {$index % 2} {
      place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size {0.256 0.032} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    }
    incr index
  }
}

# bank ports by bank
# Each bank's valid, ready and data ports lie together on the east edge,
# beside that bank's queue in the strip (geometry_strip_spans).
set bank_groups [dict create]
set data_ports [llength [lsearch -all $bank_ports {bank_data*}]]
set data_width [expr {$data_ports / 8}]
foreach name $bank_ports {
  if {[regexp {^bank_valid\[(\d+)\]$} $name -> bank]} {
    set order 0
  } elseif {[regexp {^bank_ready\[(\d+)\]$} $name -> bank]} {
    set order 1
  } elseif {[regexp {^bank_data\[(\d+)\]$} $name -> bit]} {
    set bank [expr {$bit / $data_width}]
    set order [expr {2 + $bit % $data_width}]
  } else {
    error "floorplan: unexpected bank port $name"
  }
  dict lappend bank_groups $bank [list $order $name]
}
if {[lsort -integer [dict keys $bank_groups]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: bank ports found for banks [lsort -integer [dict keys $bank_groups]], expected 0 to 7"
}

set spans [geometry_strip_spans $::geometry_row_height [expr {$die_height - $::geometry_row_height}] \
  [dict get $plan band_bottom] [dict get $plan band_top] $::env(TOP_CROSSBAR_HEIGHT)]
for {set bank 0} {$bank < 8} {incr bank} {
  set ports [dict get $bank_groups $bank]
  if {[llength $ports] != $data_width + 2} {
    error "floorplan: bank $bank has [llength $ports] ports, expected [expr {$data_width + 2}]"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $ports] {
    lappend names [lindex $entry 1]
  }
  lassign [dict get $spans bank_$bank] low high
  spread_ports $names $die_width $low $high
}

# clocks, resets, APB and spine scan ports at the west end of the band
spread_ports [lsort -dictionary $west_ports] 0.0 [dict get $plan band_bottom] [dict get $plan band_top]

# fix the ports and check that every one is placed
# Fixed pins are left alone by the flow's own pin placer.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports unplaced: [lrange $unplaced 0 9]"
}
