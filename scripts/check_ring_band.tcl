# Ring and band check on a database

source [file join [file dirname [info script]] .. flow vrs_top ring_band.tcl]
read_db $::env(CHECK_ODB)

# plant a crossing net for the bad case
if {[info exists ::env(CHECK_PLANT)] && $::env(CHECK_PLANT)} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block planted_crossing]
  set ring_buffer [[lindex [[[$block findBTerm exp_valid[0]] getNet] getITerms] 0] getInst]
  set band_buffer [$block findInst scan_en_band_root]
  $ring_buffer setDoNotTouch 0
  $band_buffer setDoNotTouch 0
  [$ring_buffer findITerm A] disconnect
  [$ring_buffer findITerm A] connect $net
  [$band_buffer findITerm Y] disconnect
  [$band_buffer findITerm Y] connect $net
  puts "check_ring_band: planted net planted_crossing from [$band_buffer getName] to [$ring_buffer getName]"
}

ring_band_check
puts "PASS ring_band"
