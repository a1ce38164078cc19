# Block floorplan check

# Usage: openroad -exit check_top_floorplan.tcl with CHECK_ODB naming the
# placed database. Optional: CHECK_MAX_CHANNEL (um), CHECK_REGION_DENSITY
# (low and high fraction), CHECK_TOP_LAYER, CHECK_UNIT_MARGIN (um). Exits 1
# on any failure.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "pass: $message"
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

source [file join [file dirname [info script]] .. flow vrs_top geometry.tcl]

set max_channel [setting CHECK_MAX_CHANNEL 10.0]
lassign [setting CHECK_REGION_DENSITY {0.45 0.60}] density_low density_high
set top_layer [setting CHECK_TOP_LAYER M7]

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: no database to check (CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "check_top_floorplan: [file tail $::env(CHECK_ODB)], die [expr {double([$die dx]) / $units}] x [expr {double([$die dy]) / $units}] um"

proc um {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

# tiles: orientation and outer edge
# Each row of tiles stands TOP_EDGE_MARGIN in from its die edge.
if {![info exists ::env(TOP_EDGE_MARGIN)]} {
  puts "FAIL: no edge margin (TOP_EDGE_MARGIN) to check the tiles against"
  exit 1
}
set margin [expr {round($::env(TOP_EDGE_MARGIN) * $units)}]
set tiles {}
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst u_tile_$tile]
  if {$inst eq "NULL"} {
    fail "u_tile_$tile is missing"
    continue
  }
  lappend tiles $inst
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$tile < 4} {
    set expected R0
    set outer_ok [expr {[$box yMin] == [$die yMin] + $margin}]
    set edge south
  } else {
    set expected MX
    set outer_ok [expr {[$box yMax] == [$die yMax] - $margin}]
    set edge north
  }
  if {$orientation ne $expected} {
    fail "u_tile_$tile is $orientation, expected $expected"
  } else {
    pass "u_tile_$tile is $orientation"
  }
  if {!$outer_ok} {
    fail "u_tile_$tile outer edge is not [um $margin] um from the $edge die edge (box [um [$box yMin]] to [um [$box yMax]])"
  } else {
    pass "u_tile_$tile outer edge [um $margin] um from the $edge die edge"
  }
}
if {[llength $tiles] != 8} {
  puts "FAIL: [expr {8 - [llength $tiles]}] tiles missing, no further checks"
  exit 1
}

# channels between tiles in a row
foreach row {{0 1 2 3} {4 5 6 7}} {
  for {set index 0} {$index < 3} {incr index} {
    set west [[lindex $tiles [lindex $row $index]] getBBox]
    set east [[lindex $tiles [lindex $row [expr {$index + 1}]]] getBBox]
    set channel [expr {double([$east xMin] - [$west xMax]) / $units}]
    set pair "u_tile_[lindex $row $index] and u_tile_[lindex $row [expr {$index + 1}]]"
    if {$channel < 0 || $channel > $max_channel} {
      fail "channel between $pair is $channel um, allowed 0 to $max_channel"
    } else {
      pass "channel between $pair is $channel um"
    }
  }
}

# band and strip
set band_low [[lindex $tiles 0] getBBox]
set band_high [[lindex $tiles 4] getBBox]
set band_low [$band_low yMax]
set band_high [$band_high yMin]
set strip_x [[lindex $tiles 3] getBBox]
set strip_x [$strip_x xMax]
puts "check_top_floorplan: band [um [expr {$band_high - $band_low}]] um, strip [um [expr {[$die xMax] - $strip_x}]] um"

# The strip's spans in y, in database units, from the block's settings.
if {![info exists ::env(TOP_CROSSBAR_HEIGHT)]} {
  puts "FAIL: no crossbar height (TOP_CROSSBAR_HEIGHT) to check the strip against"
  exit 1
}
set core [$block getCoreArea]
set spans [geometry_strip_spans [expr {double([$core yMin]) / $units}] [expr {double([$core yMax]) / $units}] \
  [expr {double($band_low) / $units}] [expr {double($band_high) / $units}] $::env(TOP_CROSSBAR_HEIGHT)]
set bank_spans {}
dict for {name span} $spans {
  set span_units {}
  foreach value $span {
    lappend span_units [expr {round($value * $units)}]
  }
  dict set spans $name $span_units
  if {[string match bank_* $name]} {
    lappend bank_spans $span_units
  }
}
proc bank_of_port {name} {
  if {[regexp {^bank_(valid|ready)\[(\d+)\]$} $name -> kind bank]} {
    return $bank
  }
  if {[regexp {^bank_data\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / 168}]
  }
  return -1
}

# signal ports: sides, layers and buffers
# Every signal port but the clocks and unread inputs drives or is driven by
# a buffer of its own. An edge port serves one tile pin on its tile's outer
# edge: it lies on the die edge within three tracks beside that pin (the
# floorplan takes the next track unless a stack window or another port holds
# it), and its buffer stands in the ring between the die edge and the tile,
# under the port.
set tile_master [[lindex $tiles 0] getMaster]
set counts [dict create edge 0 east 0 west 0 scan 0]
set port_failures $failures
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set beside_limit [expr {round(0.15 * $units)}]
set ring_limit [expr {round(1.0 * $units)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    fail "port $name is on [$layer getName], above $top_layer"
  }
  set net [$bterm getNet]
  set buffer ""
  set through {}
  if {$net ne "NULL"} {
    set iterms [$net getITerms]
    set through $iterms
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $iterms 0] getInst]
      set other [$buffer findITerm [expr {[[lindex $iterms 0] getMTerm] eq [[$buffer getMaster] findMTerm A] ? "Y" : "A"}]]
      set through {}
      foreach iterm [[$other getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
          lappend through $iterm
        }
      }
    }
  }
  if {$buffer eq "" && $name ni {clk pclk} && [llength $through]} {
    fail "port $name has no buffer"
  }
  set tile_pins {}
  set other 0
  foreach iterm $through {
    if {[[$iterm getInst] getMaster] eq $tile_master} {
      lappend tile_pins $iterm
    } else {
      incr other
    }
  }
  if {[llength $tile_pins] == 1 && $other == 0 && ![string match scan_en $name]} {
    set pin_box [[lindex $tile_pins 0] getBBox]
    set tile [[lindex $tile_pins 0] getInst]
    set tile_box [$tile getBBox]
    set tile_index [string range [$tile getName] 7 end]
    set on_edge [expr {$tile_index < 4 ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    set offset [expr {abs(([$box xMin] + [$box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2}]
    if {!$on_edge || $offset == 0 || $offset > $beside_limit} {
      fail "port $name is not on the die edge beside its pin of u_tile_$tile_index"
      continue
    }
    if {$buffer eq ""} continue
    set buffer_box [$buffer getBBox]
    set in_ring [expr {$tile_index < 4 ? [$buffer_box yMax] <= [$tile_box yMin] : [$buffer_box yMin] >= [$tile_box yMax]}]
    set shift [expr {abs(([$buffer_box xMin] + [$buffer_box xMax]) - ([$box xMin] + [$box xMax])) / 2}]
    if {!$in_ring || $shift > $ring_limit} {
      fail "buffer of port $name is not in the ring under its port"
    } else {
      dict incr counts edge
    }
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain] && $chain >= 64} {
    # The spine's chains may end beside their ports on a die edge that no
    # tile covers, as well as at the west end.
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set on_end [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
    set covered 0
    foreach tile $tiles {
      set tile_box [$tile getBBox]
      if {$x >= [$tile_box xMin] && $x <= [$tile_box xMax]} {
        set covered 1
      }
    }
    set on_west [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_low && [$box yMax] <= $band_high}]
    if {!($on_end && !$covered) && !$on_west} {
      fail "port $name is neither at the west end nor on a die edge beside the tiles"
    } else {
      dict incr counts scan
    }
  } elseif {[string match bank_* $name]} {
    set bank [bank_of_port $name]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] != [$die xMax]} {
      fail "port $name is not on the east edge"
    } elseif {$bank < 0 || $bank > 7} {
      fail "port $name belongs to no bank"
    } elseif {$y < [lindex $bank_spans $bank 0] || $y > [lindex $bank_spans $bank 1]} {
      fail "port $name is not beside the queue of bank $bank ([um [lindex $bank_spans $bank 0]] to [um [lindex $bank_spans $bank 1]] um)"
    } else {
      dict incr counts east
    }
  } else {
    if {[$box xMin] != [$die xMin] || [$box yMin] < $band_low || [$box yMax] > $band_high} {
      fail "port $name is not on the west edge of the band"
    } else {
      dict incr counts west
    }
  }
}
if {$failures == $port_failures} {
  pass "ports: [dict get $counts edge] beside tile pins with their buffers in the ring, [dict get $counts east] east, [dict get $counts west] west, [dict get $counts scan] spine scan"
}

# routing layers
# M8 and above carry only the supplies.
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {!$supply && $level > $top_level} {
        fail "net [$net getName] has a special wire on [[$shape getTechLayer] getName]"
      }
    }
  }
}
if {[info exists ::env(MAX_ROUTING_LAYER)]} {
  if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected $top_layer"
  } else {
    pass "MAX_ROUTING_LAYER is $top_layer"
  }
}

# regions
# Utilization counts every standard cell that lies in a region's boxes, its
# members and any other cell (such as the tap cells), over the boxes' area.
# The fences are EXCLUSIVE, so a movable cell of another group inside one is
# a failure, as is a member outside.
set regions [$block getRegions]
if {![llength $regions]} {
  fail "no placement regions"
}
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lappend std_cells $inst
}
foreach region $regions {
  set name [$region getName]
  set boxes [$region getBoundaries]
  set box_area 0.0
  foreach box $boxes {
    set box_area [expr {$box_area + double([$box getDX]) * [$box getDY]}]
  }
  set members [dict create]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
  foreach inst [$region getRegionInsts] {
    dict set members $inst 1
  }

  # cell area inside the boxes
  set member_area 0.0
  set other_area 0.0
  set others 0
  set intruders {}
  foreach inst $std_cells {
    set location [$inst getBBox]
    set overlap 0.0
    foreach box $boxes {
      set dx [expr {min([$location xMax], [$box xMax]) - max([$location xMin], [$box xMin])}]
      set dy [expr {min([$location yMax], [$box yMax]) - max([$location yMin], [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set overlap [expr {$overlap + double($dx) * $dy}]
      }
    }
    if {$overlap == 0.0} continue
    if {[dict exists $members $inst]} {
      set member_area [expr {$member_area + $overlap}]
    } else {
      set other_area [expr {$other_area + $overlap}]
      incr others
      if {[$region getRegionType] eq "EXCLUSIVE" && ![$inst isFixed]} {
        lappend intruders [$inst getName]
      }
    }
  }

  # members outside the boxes
  set outside 0
  dict for {inst unused} $members {
    set location [$inst getBBox]
    set inside 0
    foreach box $boxes {
      if {[$location xMin] >= [$box xMin] && [$location xMax] <= [$box xMax] &&
          [$location yMin] >= [$box yMin] && [$location yMax] <= [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }

  set density [expr {$box_area > 0 ? ($member_area + $other_area) / $box_area : 0}]
  set label [format "region %s: %d members and %d other cells at %.1f%% over %.1f um2 (members alone %.1f%%)" \
    $name [dict size $members] $others [expr {100.0 * $density}] [expr {$box_area / $units / $units}] \
    [expr {$box_area > 0 ? 100.0 * $member_area / $box_area : 0}]]
  if {![dict size $members] || $density < $density_low || $density > $density_high} {
    fail "$label, expected [expr {100 * $density_low}]% to [expr {100 * $density_high}]%"
  } else {
    pass $label
  }
  if {$outside} {
    fail "region $name: $outside members outside its boxes"
  }
  if {[llength $intruders]} {
    fail "region $name: [llength $intruders] movable cells of other groups inside, such as [lrange $intruders 0 4]"
  }
}

# east strip
# The strip's fences guide global placement only and are removed before
# legalization, so their units are checked here by place. The crossbar
# selects and the strip's reset register must lie in the strip's middle, and
# each bank's queue and counter in its quarter of the strip. Repeaters that
# repair adds on their nets carry the unit's name with a leaf such as
# wire123 and may stand elsewhere. A unit's cells may cross its span's edge
# by CHECK_UNIT_MARGIN (2.16 um, eight rows), because the legalizer moves
# cells that resizing has grown at a fence's edge by up to four rows, and
# the fences are gone by then. Only the strip's upper utilization is bound,
# because its width is set by routing.
set unit_margin [expr {round([setting CHECK_UNIT_MARGIN 2.16] * $units)}]
set strip_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $strip_x} {
    set strip_area [expr {$strip_area + double([$box xMax] - max([$box xMin], $strip_x)) * [$box dy]}]
  }
}
set strip_cell_area 0.0
set strip_cells 0
set misplaced [dict create]
set unit_cells [dict create]
foreach inst $std_cells {
  set location [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  if {[$location xMin] >= $strip_x} {
    set master [$inst getMaster]
    set strip_cell_area [expr {$strip_cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr strip_cells
  }
  if {[regexp {/[a-z_]+[0-9]+$} $name]} continue
  if {[regexp {^gen_bank\[\d\]\.u_crossbar/} $name] || [regexp {^u_reset/strip_reset} $name]} {
    set unit crossbar
  } elseif {[regexp {^gen_bank\[(\d)\]\.u_bank_(queue|counter)/} $name -> bank]} {
    set unit bank_$bank
  } else {
    continue
  }
  lassign [dict get $spans $unit] span_low span_high
  set inside [expr {[$location xMin] >= $strip_x && [$location yMin] >= $span_low - $unit_margin
    && [$location yMax] <= $span_high + $unit_margin}]
  dict incr unit_cells $unit
  if {!$inside} {
    dict lappend misplaced $unit $name
  }
}
if {$strip_area == 0.0} {
  fail "strip: no rows east of the tiles"
} else {
  set density [expr {$strip_cell_area / $strip_area}]
  set label [format "strip: %d cells at %.1f%% over %.1f um2 of rows" \
    $strip_cells [expr {100.0 * $density}] [expr {$strip_area / $units / $units}]]
  if {$density > $density_high} {
    fail "$label, expected at most [expr {100 * $density_high}]%"
  } else {
    pass $label
  }
}
foreach unit {crossbar bank_0 bank_1 bank_2 bank_3 bank_4 bank_5 bank_6 bank_7} {
  if {![dict exists $unit_cells $unit]} {
    fail "$unit: no cells found"
  } elseif {[dict exists $misplaced $unit]} {
    set names [dict get $misplaced $unit]
    fail "$unit: [llength $names] of [dict get $unit_cells $unit] cells out of place, such as [lrange $names 0 2]"
  } else {
    pass "$unit: [dict get $unit_cells $unit] cells in place"
  }
}

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances unplaced"
} else {
  pass "every instance placed"
}

if {$failures} {
  puts "check_top_floorplan: $failures failures"
  exit 1
}
puts "check_top_floorplan: all checks passed"
