# Faulty copies of a block SPEF for the ECO's parasitics check
#
# usage: tclsh eco_spef_faults.tcl INPUT.spef OUTPUT_DIR
#
# removed.spef leaves out the first routed net's section, which the check
# must find unannotated. clash.spef moves one inner node of that net onto a
# cell's name, as sign-off's SPEF of run q5 did for its clock buffers, so
# the reader warns with STA-1652. Each file is written next to a line that
# names the fault.

lassign $argv input folder
if {$input eq "" || $folder eq ""} {
  puts stderr "usage: tclsh eco_spef_faults.tcl INPUT.spef OUTPUT_DIR"
  exit 2
}

# find the first net section and the cell it connects
set spef [open $input]
set map [dict create]
set ports [dict create]
set section ""
set net ""
set cell ""
set node ""
while {[gets $spef line] >= 0} {
  if {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} continue
  if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
    dict set map $index $name
    continue
  }
  if {$section eq "PORTS" && [regexp {^(\*\d+)\s} $line -> index]} {
    dict set ports $index 1
    continue
  }
  if {[regexp {^\*D_NET\s+(\*\d+)} $line -> index]} {
    set section D_NET
    if {$net eq "" && ![dict exists $ports $index]} {
      set net $index
    }
    continue
  }
  if {$net eq "" || $section ne "D_NET"} continue
  if {$cell eq "" && [regexp {^\*I\s+(\*\d+):\S+} $line -> index]} {
    set cell $index
  }
  if {$node eq "" && [regexp "(\\$net:\\d+)" $line -> node]} {
    set node $node
  }
  if {$cell ne "" && $node ne ""} break
}
close $spef
if {$net eq "" || $cell eq "" || $node eq ""} {
  puts stderr "eco_spef_faults: no net section with a cell and an inner node in $input"
  exit 1
}
set net_name [expr {[dict exists $map $net] ? [dict get $map $net] : $net}]
set cell_name [expr {[dict exists $map $cell] ? [dict get $map $cell] : $cell}]
set moved "$cell[string range $node [string length $net] end]"

# write both copies
file mkdir $folder
set spef [open $input]
set removed [open [file join $folder removed.spef] w]
set clash [open [file join $folder clash.spef] w]
set inside 0
set renamed 0
while {[gets $spef line] >= 0} {
  if {[regexp {^\*D_NET\s+(\*\d+)} $line -> index]} {
    set inside [expr {$index eq $net}]
  }
  if {$inside && !$renamed && [string first $node $line] >= 0 && ![string match {\*D_NET*} $line]} {
    puts $clash [string map [list "$node " "$moved " "$node\t" "$moved\t"] "$line "]
    set renamed 1
  } else {
    puts $clash $line
  }
  if {!$inside} {
    puts $removed $line
  }
  if {$inside && [string match {\*END*} $line]} {
    set inside 0
  }
}
close $spef
close $removed
close $clash
if {!$renamed} {
  puts stderr "eco_spef_faults: node $node of net $net_name was not renamed"
  exit 1
}
puts "eco_spef_faults: removed.spef leaves out net $net_name"
puts "eco_spef_faults: clash.spef names node $node of net $net_name $moved, on cell $cell_name"
