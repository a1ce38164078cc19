# Port ring delays and the tile's budgets

# Return the ring delays that the tile's edge budgets assume, read from the
# tile's SDC, as a dict: in_slow, in_fast, out_slow, out_fast and
# scan_en_slow_max, scan_en_fast_min, in ps.
proc read_ring_budgets {tile_sdc} {
  set stream [open $tile_sdc r]
  set text [read $stream]
  close $stream
  if {![regexp {set ring \[dict create([^\]]*)\]} $text -> ring_text]} {
    error "ring_budget: no ring delays in $tile_sdc"
  }
  set budgets [dict create {*}[string map {\\ " "} $ring_text]]
  foreach key {in_slow in_fast out_slow out_fast} {
    if {![dict exists $budgets $key] || ![string is double -strict [dict get $budgets $key]]} {
      error "ring_budget: no $key ring delay in $tile_sdc"
    }
  }
  foreach key {slow_max fast_min} {
    if {![regexp "set scan_en_branch_$key\\s+(\[0-9.\]+)" $text -> value]} {
      error "ring_budget: no scan_en_branch_$key in $tile_sdc"
    }
    dict set budgets scan_en_$key $value
  }
  return $budgets
}

# Return the arrival at PIN for MIN_MAX (max or min), the later or the
# earlier edge.
proc ring_pin_arrival {pin min_max} {
  set values {}
  foreach edge {rise fall} {
    lappend values [get_property $pin arrival_${min_max}_${edge}]
  }
  return [expr {$min_max eq "max" ? max([lindex $values 0], [lindex $values 1]) : min([lindex $values 0], [lindex $values 1])}]
}

# Return the block's edge ports that reach a tile pin through a ring
# buffer, as a list of {bterm direction buffer tile_pin}. The spine's own
# chain ports may lie on the same die edges, beside the tiles, and are left
# out.
proc ring_edge_ports {block} {
  set die [$block getDieArea]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} continue
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind chain] && $chain >= 64} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set tile_pin ""
    foreach iterm [[[$buffer findITerm [expr {$direction eq "in" ? "Y" : "A"}]] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set tile_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$tile_pin eq ""} {
      error "ring_budget: [$bterm getName] reaches no tile pin through its buffer"
    }
    lappend ports [list $bterm $direction $buffer $tile_pin]
  }
  if {[llength $ports] == 0} {
    error "ring_budget: no edge ports found"
  }
  return $ports
}

# Return the ring delay of one edge port for MIN_MAX: block port to tile
# pin for an input, tile pin to block port for an output.
proc ring_port_delay {bterm direction tile_pin min_max} {
  set port [sta::get_port_pin [get_ports [$bterm getName]]]
  if {$direction eq "in"} {
    return [expr {[ring_pin_arrival $tile_pin $min_max] - [ring_pin_arrival $port $min_max]}]
  }
  return [expr {[ring_pin_arrival $port $min_max] - [ring_pin_arrival $tile_pin $min_max]}]
}

# Return the delay of the scan_en branch from the block port to tile
# INDEX's scan_en pin for MIN_MAX.
proc ring_scan_en_delay {index min_max} {
  set tile_arrival [ring_pin_arrival [get_pins u_tile_$index/scan_en] $min_max]
  set port_arrival [ring_pin_arrival [sta::get_port_pin [get_ports scan_en]] $min_max]
  if {abs($tile_arrival) > 1e6 || abs($port_arrival) > 1e6} {
    error "ring_budget: no $min_max arrival at scan_en ($port_arrival) or u_tile_$index/scan_en ($tile_arrival)"
  }
  return [expr {$tile_arrival - $port_arrival}]
}
