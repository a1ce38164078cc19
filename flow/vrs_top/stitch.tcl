# Spine scan stitching hook

source [file join [file dirname [info script]] .. scripts scan_stitch_domain.tcl]

# stitch by the global placement
# The spine's chains are 64 to 78 on clk and 79 on pclk. Each chain holds
# the flops of one column of the block, west to east, so the clk chains
# take about 690 flops each.
scan_stitch_domain 15 64 clk
scan_stitch_domain 1 79 pclk

# move the clk chains' ports beside their ends
# A chain in the strip ends 500 um from the west end, and its scan_out path
# missed the 40% budget by 163 ps there. Each port goes to the nearest free
# place on the south or north die edge that no tile covers, in a channel or
# at the strip's end. The pclk chain stays with APB at the west end.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spans {}
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [$die dy] / 2} {
    lappend tile_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set low [$die xMin]
foreach box [lsort -integer -index 0 $tile_boxes] {
  lassign $box tile_low tile_high
  if {$tile_low > $low} {
    lappend spans [list $low $tile_low]
  }
  set low $tile_high
}
lappend spans [list $low [$die xMax]]

# Places stand 0.432 um apart, 0.5 um clear of the tiles and the corners.
set step [expr {round(0.432 * $units)}]
set clear [expr {round(0.5 * $units)}]
set places {}
foreach span $spans {
  lassign $span span_low span_high
  for {set x [expr {$span_low + $clear}]} {$x <= $span_high - $clear} {incr x $step} {
    lappend places [list $x [$die yMin]] [list $x [$die yMax]]
  }
}

proc chain_end {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "stitch: [$bterm getName] reaches no flop"
}

set used {}
for {set chain 64} {$chain <= 78} {incr chain} {
  foreach kind {scan_in scan_out} {
    set bterm [$block findBTerm "${kind}\[$chain\]"]
    lassign [chain_end $bterm] end_x end_y
    set best ""
    set best_distance 0
    foreach place $places {
      if {$place in $used} continue
      lassign $place x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $place
        set best_distance $distance
      }
    }
    lappend used $best
    lassign $best x y
    set depth 0.192
    set y_um [expr {double($y) / $units + ($y == [$die yMin] ? $depth / 2 : -$depth / 2)}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {double($x) / $units}] $y_um] \
      -pin_size [list 0.024 $depth] -force_to_die_boundary
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
    puts [format "stitch: %s at (%.3f %.3f), %.1f um from its chain's end" [$bterm getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($best_distance) / $units}]]
  }
}

# buffer the spine's chain ports
# Each port gets the ring's buffer cell, placed inside the core beside it.
# The buffer is wired in the database, because insert_buffer stops on the
# placer's parasitics state here (EST-0104).
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
for {set chain 64} {$chain <= 79} {incr chain} {
  foreach kind {scan_in scan_out} {
    set bterm [$block findBTerm "${kind}\[$chain\]"]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master "${kind}_${chain}_buffer"]
    set new_net [odb::dbNet_create $block "${kind}_${chain}_buffered"]
    if {$kind eq "scan_in"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
    } else {
      $bterm disconnect
      $bterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      set x [expr {$x + $units}]
    } elseif {[$box yMin] == [$die yMin]} {
      set y [expr {$y + $units}]
    } else {
      set y [expr {$y - $units}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
global_connect
puts "stitch: $buffered spine chain ports buffered"
