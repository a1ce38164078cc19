# Tile clock gates with port enables

source [file join [file dirname [info script]] plan.tcl]

# A gate's enable comes from an outer-edge port when some start point of
# its ENA cone is one of the outer-edge ports (an S0 entry's valid and
# ready, the coverage write and the S1 gate).
proc port_enabled_gate {gate} {
  if {![info exists ::port_enabled_gates([$gate getName])]} {
    set found 0
    foreach source [get_fanin -to [get_pins [$gate getName]/ENA] -flat -startpoints_only] {
      foreach pattern [dict get $::tile_plan south] {
        if {[string match $pattern [get_full_name $source]]} {
          set found 1
        }
      }
    }
    set ::port_enabled_gates([$gate getName]) $found
  }
  return $::port_enabled_gates([$gate getName])
}
