# Ring and band separation

# A net with pins both in a port ring and in the band (or the east strip)
# crosses a tile, where the abstract leaves no vertical track below M7.
# Run r3's repair built two scan_en nets like that, and global route
# overflowed over u_tile_0 and u_tile_4. Only the scan_en split net may
# join them. Pins on a tile count on the side of the tile edge they sit on.
# A ring pin below or above a channel counts as neither, because its net
# can leave the ring up the channel (the spine's chain ports stand there).
proc ring_band_check {{allowed scan_en_split}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set south_top [$die yMax]
  set north_bottom [$die yMin]
  set band_bottom [$die yMin]
  set band_top [$die yMax]
  set strip_x [$die xMin]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    if {[$box yMin] < [$die yMax] / 2} {
      set south_top [expr {min($south_top, [$box yMin])}]
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set north_bottom [expr {max($north_bottom, [$box yMax])}]
      set band_top [expr {min($band_top, [$box yMin])}]
    }
    set strip_x [expr {max($strip_x, [$box xMax])}]
  }
  set tolerance [expr {round(0.1 * $units)}]

  set crossing {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set ring 0
    set band 0
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach point $points {
      lassign $point x y
      set under_tile 0
      foreach span $spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set under_tile 1
        }
      }
      if {$under_tile && ($y <= $south_top + $tolerance || $y >= $north_bottom - $tolerance)} {
        set ring 1
      } elseif {$x >= $strip_x || ($y >= $band_bottom - $tolerance && $y <= $band_top + $tolerance)} {
        set band 1
      }
    }
    incr checked
    if {$ring && $band && [$net getName] ne $allowed} {
      lappend crossing [$net getName]
      if {[llength $crossing] <= 3} {
        foreach iterm [$net getITerms] {
          lassign [$iterm getAvgXY] found x y
          puts [format "ring_band: %s has %s/%s at %.2f %.2f" [$net getName] [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
      }
    }
  }

  if {[llength $crossing]} {
    error "ring_band: [llength $crossing] nets join a port ring to the band: [lrange $crossing 0 9]"
  }
  if {[$block findNet $allowed] eq "NULL"} {
    error "ring_band: no $allowed net, the scan_en branches are missing"
  }
  puts "ring_band: $checked nets checked, none but $allowed joins a ring to the band"
}
