# Global route checks

# check that repair joined no ring to the band
source [file join [file dirname [info script]] ring_band.tcl]
ring_band_check

# take the ring blockages off again
foreach blockage $::ring_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "grt_check: [llength $::ring_blockages] ring blockages removed"
