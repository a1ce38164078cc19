# Global route checks

# check that repair joined no ring to the band
source [file join [file dirname [info script]] ring_band.tcl]
ring_band_check
