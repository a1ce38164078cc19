# Tile scan stitching hook

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# stitch by the rough placement
# The pins are not placed yet, so the chains run west to east in port
# order, as the recorded scan pins do.
scan_stitch 8
