# Tile plan that bars the scan flops

source [file join [file dirname [info script]] .. .. flow vrs_tile plan.tcl]
dict lappend ::tile_plan illegal_masters SDFH*
