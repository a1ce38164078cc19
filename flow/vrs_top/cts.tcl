# Block clock tree settings

# estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, an average of the lower
# layers. The tree is routed on M4 to M7, and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# drop the band's fences
# They have placed the units. The legalizer after the tree and after each
# repair would have to move every new buffer that lands in one out of it,
# and without them it moves new cells only a little.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "cts: fence [$region getName] removed"
  odb::dbRegion_destroy $region
}

# take the tiles off the clock net
# The builder would balance the spine's flops against the tiles' largest
# insertion delay and hang the clock gates on the tiles' branch, which put
# the spine's flops 100 ps after the tiles' and at 890 ps in all (slow).
# The tiles get a branch of their own after the spine's tree (tile_clock.tcl).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}
