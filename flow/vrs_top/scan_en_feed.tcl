# scan_en ring branch feeds

# The split net runs from the port buffer at the band's west end to both
# rings' first repeaters, below and above the first channel. In run s4's
# routed block its wire alone (46.6 fF) left 440 to 500 ps of slew at those
# repeaters against the 320 ps limit, and a port buffer of any size took
# off at most 12% of it. A feed buffer for each ring, halfway to the
# channel at the band's edge, takes that ring's share of the wire, and the
# port buffer is made stronger for the rest. On run s4's global route this
# read 190 ps at the repeaters and 100 ps at the feeds. The feed's net runs
# from the band to the channel's foot, which is neither ring nor band, so
# it joins no ring to the band. Each feed drives net scan_en_SIDE_branch,
# named apart from the buffer (in run u1 the two shared their names, and the
# parasitics reader lost the feed's pins). The feeds keep the ring branch's
# do-not-touch. The route stage inserts them ahead of its global route, so
# that the router takes their nets with all others.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {[$block findInst scan_en_south_feed] ne "NULL"} {
  puts "scan_en_feed: the feeds are in place already"
  return
}
set split [$block findNet scan_en_split]
if {$split eq "NULL"} {
  error "scan_en_feed: no net scan_en_split"
}
set feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tile_0 [[$block findInst u_tile_0] getBBox]
set tile_1 [[$block findInst u_tile_1] getBBox]
set tile_4 [[$block findInst u_tile_4] getBBox]
set feed_x [expr {([$tile_0 xMax] + [$tile_1 xMin] - [$feed_master getWidth]) / 4}]
set feeds {}

# strengthen the port buffer that drives the split
foreach iterm [$split getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
$port_buffer setDoNotTouch 0
$port_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
$port_buffer setPlacementStatus PLACED
lappend feeds $port_buffer
foreach side {south north} y [list [expr {[$tile_0 yMax] + $units}] [expr {[$tile_4 yMin] - 2 * $units}]] {
  set input [[$block findInst scan_en_${side}_repeater_0] findITerm A]
  if {[$input getNet] ne $split} {
    error "scan_en_feed: scan_en_${side}_repeater_0 is not on scan_en_split"
  }

  # insert the feed ahead of the ring's first repeater
  # The repeater and the split net are lifted from do-not-touch for the
  # edit and fixed again after it.
  set repeater [$input getInst]
  $repeater setDoNotTouch 0
  $split setDoNotTouch 0
  set feed [odb::dbInst_create $block $feed_master scan_en_${side}_feed]
  set net [odb::dbNet_create $block scan_en_${side}_branch]
  $input disconnect
  $input connect $net
  [$feed findITerm A] connect $split
  [$feed findITerm Y] connect $net
  $repeater setDoNotTouch 1
  $split setDoNotTouch 1
  $feed setLocation $feed_x $y
  $feed setPlacementStatus PLACED
  lappend feeds $feed
}
global_connect

# legalize the feeds
detailed_placement -max_displacement {10 10}
foreach feed $feeds {
  $feed setPlacementStatus FIRM
  $feed setDoNotTouch 1
  [[$feed findITerm Y] getNet] setDoNotTouch 1
  lassign [$feed getLocation] x y
  puts [format "scan_en_feed: %s (%s) at %.3f %.3f" [$feed getName] [[$feed getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
