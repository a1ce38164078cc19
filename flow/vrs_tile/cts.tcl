# Tile clock tree settings

# estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, an average of the lower
# layers. The tree is routed on M4 to M6, and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# speed up the gates with port enables
# Their enables arrive at the end of the outer-edge input budget, and the
# SLVT gate takes less setup time than the RVT one that the wrapper names.
# The swap is made before the tree, so that the builder balances each
# gate's branch with the faster gate. Swapped after the tree in run tile r2,
# the S1 gate's registers came out 21 ps ahead of the mean at SS.
source [file join [file dirname [info script]] port_gates.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG*_ASAP7_75t_R $master] || ![port_enabled_gate $inst]} continue
  set faster [string range $master 0 end-2]_SL
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$faster] 0]
  puts "cts: [$inst getName] $master -> $faster"
}
