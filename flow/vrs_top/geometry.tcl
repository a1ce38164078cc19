# Block outline from the tile's abstract

# Tiles, channels and the strip stand on a 1.728 um grid in x, which holds
# the sites (0.054) and the vertical tracks M3, M5 and M7. The north row and
# the outline stand on a 2.16 um grid in y, which holds the rows (0.27) and
# the M2 and M4 tracks.
set ::geometry_x_grid 1.728
set ::geometry_y_grid 2.16
set ::geometry_row_height 0.27

# The tile pitch is a multiple of 5.184 um, so that the M7 power straps,
# which repeat every 2.592 um, feed every tile's M6 pins at the same places.
set ::geometry_strap_period 5.184
set ::geometry_min_channel 1.0
set ::geometry_max_channel 10.0

proc geometry_round {value} {
  return [expr {round($value * 1000.0) / 1000.0}]
}

proc geometry_ceil {value grid} {
  return [geometry_round [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

# Read SIZE of MACRO vrs_tile from a LEF file.
proc geometry_tile_size {lef} {
  set stream [open $lef r]
  set inside 0
  set size {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+vrs_tile\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set size [list $width $height]
      break
    }
  }
  close $stream
  if {![llength $size]} {
    error "geometry: no SIZE for vrs_tile in $lef"
  }
  return $size
}

# Return a dict of the outline, tile places, band and strip. Each row of
# tiles stands EDGE_MARGIN in from its die edge.
proc geometry_plan {tile_width tile_height band_target strip_target edge_margin} {
  global geometry_x_grid geometry_y_grid geometry_strap_period
  global geometry_min_channel geometry_max_channel

  set pitch [geometry_ceil [expr {$tile_width + $geometry_min_channel}] $geometry_strap_period]
  set channel [geometry_round [expr {$pitch - $tile_width}]]
  if {$channel > $geometry_max_channel} {
    error "geometry: channel $channel um exceeds $geometry_max_channel um"
  }

  set south_y [geometry_round $edge_margin]
  set north_y [geometry_round [expr {$south_y + [geometry_ceil [expr {$tile_height + $band_target}] $geometry_y_grid]}]]
  set die_height [geometry_round [expr {$north_y + $tile_height + $edge_margin}]]
  set strip_x [geometry_round [expr {3 * $pitch + $tile_width}]]
  set die_width [geometry_ceil [expr {$strip_x + $strip_target}] $geometry_x_grid]

  set places {}
  for {set column 0} {$column < 4} {incr column} {
    set x [geometry_round [expr {$column * $pitch}]]
    lappend places u_tile_$column [list $x $south_y R0]
    lappend places u_tile_[expr {$column + 4}] [list $x $north_y MX]
  }

  return [dict create \
    tile_width $tile_width tile_height $tile_height \
    pitch $pitch channel $channel \
    die_width $die_width die_height $die_height \
    edge_margin $south_y \
    band_bottom [geometry_round [expr {$south_y + $tile_height}]] band_top $north_y \
    band_height [geometry_round [expr {$north_y - $south_y - $tile_height}]] \
    strip_x $strip_x strip_width [geometry_round [expr {$die_width - $strip_x}]] \
    places $places]
}

# Port ring
# Each row of tiles stands a ring of standard-cell rows in from its die edge,
# the core's own edge row beside the die edge not counted. Over the ring the
# block grid keeps only those M7 straps whose via stacks down to the rails
# cover no tile pin, so that every port wire runs straight across the ring.
# A stack's pads are 0.092 um wide on M3 and 0.104 um on M5, so a pin within
# the pad's half width plus a spacing and half a wire of the strap's centre
# is covered. The straps lie at the same places in every tile, because the
# tile pitch is a whole number of strap pitches.
set ::geometry_m7_first 0.376
set ::geometry_m7_step 1.296
set ::geometry_stack_reach [dict create M3 0.075 M5 0.09]

# Return the tile-relative centres of the M7 straps kept over the ring, as a
# list of {net x}. PINS is a list of {x layer} of the tile's outer-edge pins.
proc geometry_ring_straps {pins tile_width} {
  set kept {}
  for {set index 0} {1} {incr index} {
    set center [expr {$::geometry_m7_first + $index * $::geometry_m7_step}]
    if {$center > $tile_width} break
    set covered 0
    foreach pin $pins {
      lassign $pin x layer
      if {[dict exists $::geometry_stack_reach $layer]
          && abs($x - $center) < [dict get $::geometry_stack_reach $layer]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend kept [list [expr {$index % 2 ? "VSS" : "VDD"}] [geometry_round $center]]
    }
  }
  return $kept
}

# Return the outer-edge pins of the tile MASTER as a list of {x layer} in um.
# Called inside OpenROAD only.
proc geometry_tile_outer_pins {master units} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape yMin] == 0} {
          lappend pins [list [expr {double([$shape xMin] + [$shape xMax]) / 2 / $units}] [[$shape getTechLayer] getName]]
        }
      }
    }
  }
  return $pins
}

# Return 1 when X lies within a kept strap's stack window for LAYER.
proc geometry_in_stack_window {x layer straps} {
  foreach strap $straps {
    if {abs($x - [lindex $strap 1]) < [dict get $::geometry_stack_reach $layer]} {
      return 1
    }
  }
  return 0
}

# East strip
# The crossbar selects take the strip's middle, centred on the band and
# CROSSBAR_HEIGHT tall, so that the launch words reach them straight from the
# band. Banks 0 to 3 take a quarter each of the strip below it, from the
# south die edge up, and banks 4 to 7 a quarter each above it. Each bank's
# queue, counter and ports lie in its quarter, so that only its own word
# runs north or south from the crossbar. Boundaries stand on the row grid.
# Return a dict of {low high} spans in y, crossbar and bank_0 to bank_7.
proc geometry_strip_spans {core_low core_high band_low band_high crossbar_height} {
  global geometry_row_height
  set middle [expr {($band_low + $band_high) / 2}]
  set half_rows [expr {round($crossbar_height / 2 / $geometry_row_height)}]
  set middle [expr {round($middle / $geometry_row_height) * $geometry_row_height}]
  set crossbar_low [expr {$middle - $half_rows * $geometry_row_height}]
  set crossbar_high [expr {$middle + $half_rows * $geometry_row_height}]
  set spans [dict create crossbar [list [geometry_round $crossbar_low] [geometry_round $crossbar_high]]]
  for {set bank 0} {$bank < 8} {incr bank} {
    if {$bank < 4} {
      set low $core_low
      set high $crossbar_low
    } else {
      set low $crossbar_high
      set high $core_high
    }
    set index [expr {$bank % 4}]
    set rows [expr {round(($high - $low) / $geometry_row_height)}]
    set bottom [expr {$low + ($rows * $index / 4) * $geometry_row_height}]
    set top [expr {$low + ($rows * ($index + 1) / 4) * $geometry_row_height}]
    dict set spans bank_$bank [list [geometry_round $bottom] [geometry_round $top]]
  }
  return $spans
}

# Print the die or core area for the flow settings:
# tclsh geometry.tcl die|core LEF BAND STRIP EDGE_MARGIN
# The core stops one row short of the south and north die edges. Rows on the
# die edge would carry a rail whose vias fall outside the die, and without
# them the row grid no longer starts at the core's edge, which puts the
# legalizer's own region check one row off.
if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
  lassign $argv area lef band_target strip_target edge_margin
  lassign [geometry_tile_size $lef] tile_width tile_height
  set plan [geometry_plan $tile_width $tile_height $band_target $strip_target $edge_margin]
  set width [dict get $plan die_width]
  set height [dict get $plan die_height]
  switch -- $area {
    die {
      puts "0 0 $width $height"
    }
    core {
      puts "0 $::geometry_row_height $width [geometry_round [expr {$height - $::geometry_row_height}]]"
    }
    default {
      error "geometry: unknown area $area"
    }
  }
}

# Bump array
# The bumps form a checkerboard of VDD and VSS at a 50 um pitch, turned by 45
# degrees, so that each M9 strap under a column of bumps carries one net.
# Columns stand 35.36 um apart and alternate VDD and VSS, and the bumps of a
# column 70.72 um apart, which gives each rail one bump per 5,000 um2.
set ::geometry_bump_column 35.36
set ::geometry_bump_step 70.72
set ::geometry_bump_pad 20.0

# M9 is at most 2 um wide (M9.W.5), so each strap under a column of bumps is
# seven fingers of 2 um, 1 um apart (M9.S.8), across the pad's 20 um.
set ::geometry_m9_finger 2.0
set ::geometry_m9_offsets {-9.0 -6.0 -3.0 0.0 3.0 6.0 9.0}

# Return the M9 strap columns as a list of {net x}.
proc geometry_bump_columns {die_width} {
  global geometry_bump_column
  set count [expr {int(floor(($die_width - 20.0) / $geometry_bump_column)) + 1}]
  set first [geometry_round [expr {($die_width - ($count - 1) * $geometry_bump_column) / 2}]]
  set columns {}
  for {set column 0} {$column < $count} {incr column} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    lappend columns [list $net [geometry_round [expr {$first + $column * $geometry_bump_column}]]]
  }
  return $columns
}

# Return the bumps as a list of {net x y}, each pad inside the die.
proc geometry_bumps {die_width die_height} {
  global geometry_bump_column geometry_bump_step geometry_bump_pad
  set margin [expr {$geometry_bump_pad / 2}]
  set rows [expr {int(floor(($die_height - 2 * $margin - $geometry_bump_column) / $geometry_bump_step)) + 1}]
  set first [expr {($die_height - ($rows - 1) * $geometry_bump_step - $geometry_bump_column) / 2}]
  set bumps {}
  set index 0
  foreach column [geometry_bump_columns $die_width] {
    lassign $column net x
    set y [expr {$first + ($index % 2) * $geometry_bump_column}]
    while {$y <= $die_height - $margin} {
      if {$y >= $margin} {
        lappend bumps [list $net $x [geometry_round $y]]
      }
      set y [expr {$y + $geometry_bump_step}]
    }
    incr index
  }
  return $bumps
}

# Return the ring windows of STRAPS (a list of {net x}, in x order) with the
# net that each one feeds, as {net x}. Along the tile the windows alternate
# between the nets. A VDD window that the alternation gives to VSS is turned
# over, and a VSS window stays VSS, since only VSS has an M8 strap over the
# ring to tie a window to.
proc geometry_ring_feeds {straps} {
  set feeds {}
  set wanted VDD
  foreach strap $straps {
    lassign $strap net x
    if {$wanted eq "VSS"} {
      set net VSS
    }
    lappend feeds [list $net $x]
    set wanted [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  }
  return $feeds
}
