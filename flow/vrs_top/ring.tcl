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
