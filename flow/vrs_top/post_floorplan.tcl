# Block floorplan hook

source [file join [file dirname [info script]] spine.tcl]
source [file join [file dirname [info script]] ring.tcl]
