# Port buffers

# Every signal port gets a buffer, so that each has a driver or a load of
# known strength and a wire to the tile pin or spine logic that it serves.
# The clock ports are left out: clk drives the tree's root buffer. The
# buffers are added here, after synthesis, so that they stay out of the
# synthesized count, and the edge ports' buffers are placed in the ring
# after the tap cells (ring_place.tcl).
set ring_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]
set before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $ring_cell
puts "ring: [expr {[llength [$block getInsts]] - $before}] port buffers ($ring_cell) added"

# The spine's chains are stitched after global placement, which expects
# their scan_out ports driven by tie cells, so those buffers are taken out
# again. The chains' ports get their buffers once stitched (stitch.tcl).
set removed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] || $chain < 64} continue
  set output_net [$bterm getNet]
  set buffer [[lindex [$output_net getITerms] 0] getInst]
  set input_net [[$buffer findITerm A] getNet]
  $bterm disconnect
  $bterm connect $input_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  incr removed
}
if {$removed != 16} {
  error "ring: took the buffers off $removed of the spine's scan_out ports, expected 16"
}

# check that every signal port but the clocks and the spine's chains has its
# buffer. An input that nothing reads and an output tied to a constant need
# none.
set unbuffered {}
set unread {}
set tied {}
set buffer_master [[ord::get_db] findMaster $ring_cell]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk pclk}} continue
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind chain] && $chain >= 64} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq $buffer_master} continue
  if {![llength $iterms] && [$bterm getIoType] eq "INPUT"} {
    lappend unread [$bterm getName]
  } elseif {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend tied [$bterm getName]
  } else {
    lappend unbuffered [$bterm getName]
  }
}
puts "ring: [llength $unread] unread inputs and [llength $tied] tied outputs left without a buffer: $unread $tied"
if {[llength $unbuffered]} {
  error "ring: [llength $unbuffered] ports without a buffer: [lrange $unbuffered 0 9]"
}

# scan enable branches
# scan_en is the one signal that both the tiles and the spine need. Its
# port buffer drives a split net with three loads: the band branch's root
# beside it and the first repeater of each ring. No other net may join a
# ring to the band, so the band branch is buffered by repair among the
# spine's placed sinks, and the ring branches are built here, fixed and kept
# from repair (ring_place.tcl places them). Each ring branch enters its ring
# down the channel between the row's first two tiles, because the router's
# grid has no vertical track over a tile: M3 and M5 are under the abstract's
# obstruction and M7 under the full-pitch straps. It then runs along the
# ring with a repeater beside the pins of the third and fourth tiles.
set scan_cell BUFx4_ASAP7_75t_L
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_port_buffer [[lindex [$scan_port_net getITerms] 0] getInst]
set split_net [[$scan_port_buffer findITerm Y] getNet]
$split_net rename scan_en_split
$scan_port_buffer swapMaster $scan_master

proc scan_buffer {block master name input output_name} {
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  return $output
}

set band_net [scan_buffer $block $scan_master scan_en_band_root $split_net scan_en_band]
set branch_nets [dict create]
foreach side {south north} first {0 4} {
  set net0 [scan_buffer $block $scan_master scan_en_${side}_repeater_0 $split_net scan_en_${side}_0]
  set net1 [scan_buffer $block $scan_master scan_en_${side}_repeater_1 $net0 scan_en_${side}_1]
  set net2 [scan_buffer $block $scan_master scan_en_${side}_repeater_2 $net1 scan_en_${side}_2]
  dict set branch_nets u_tile_$first $net0
  dict set branch_nets u_tile_[expr {$first + 1}] $net0
  dict set branch_nets u_tile_[expr {$first + 2}] $net1
  dict set branch_nets u_tile_[expr {$first + 3}] $net2
}

# move the sinks onto their branches
set moved [dict create ring 0 band 0]
foreach iterm [$split_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $scan_port_buffer || [string match scan_en_* [$inst getName]]} continue
  $iterm disconnect
  if {[dict exists $branch_nets [$inst getName]]} {
    $iterm connect [dict get $branch_nets [$inst getName]]
    dict incr moved ring
  } else {
    $iterm connect $band_net
    dict incr moved band
  }
}
if {[dict get $moved ring] != 8} {
  error "ring: moved [dict get $moved ring] tile scan_en pins onto the ring branches, expected 8"
}
foreach net [concat $split_net [lsort -unique [dict values $branch_nets]]] {
  $net setDoNotTouch 1
}
$scan_port_buffer setDoNotTouch 1
puts "ring: scan_en split into a band branch of [dict get $moved band] sinks and two ring branches of four tiles each"
