# Utilization per region of the routed block

# Usage: openroad -no_init -exit report_region_use.tcl with USE_ODB naming
# the routed database and USE_FENCE_ODB the placed one.
# The tree stage drops the band's fences, so their boxes are read from the
# placed database. Fill cells (CORE_SPACER) are left out. Tap cells, tree
# and repair buffers count where they stand, as in the floorplan check.
foreach name {USE_ODB USE_FENCE_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "region_use: FAIL: no database in $name"
    exit 1
  }
}

# read the fences of the placed block
set fence_db [odb::dbDatabase_create]
odb::read_db $fence_db $::env(USE_FENCE_ODB)
set fences [dict create]
foreach region [[[$fence_db getChip] getBlock] getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set fences [$region getName] $boxes
}
if {![dict size $fences]} {
  puts "region_use: FAIL: the placed database has no fences"
  exit 1
}
puts "region_use: [dict size $fences] fences from [file tail $::env(USE_FENCE_ODB)]"

# read the routed block
read_db $::env(USE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "region_use: [file tail $::env(USE_ODB)]"

# collect the tiles and the cells
set tiles {}
set cells {}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $tiles] != 8} {
  puts "region_use: FAIL: [llength $tiles] tiles, expected 8"
  exit 1
}
puts "region_use: [llength $cells] cells counted, $fill fill cells left out"

# row area and cell area inside a list of boxes
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}
proc use_of {boxes} {
  global block cells units
  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set rect [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]
    foreach box $boxes {
      set row_area [expr {$row_area + [overlap $rect $box]}]
    }
  }
  set cell_area 0.0
  foreach cell $cells {
    foreach box $boxes {
      set cell_area [expr {$cell_area + [overlap $cell $box]}]
    }
  }
  return [list [expr {$row_area / $units / $units}] [expr {$cell_area / $units / $units}]]
}
proc report {name boxes} {
  lassign [use_of $boxes] row_area cell_area
  if {$row_area <= 0} {
    puts "region_use: FAIL: $name has no rows"
    incr ::failures
    return
  }
  puts [format "region_use: %-12s %8.1f um2 of rows, %8.1f um2 of cells, %5.1f%%" \
    $name $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
}
set failures 0

# spine fences
foreach name [lsort -dictionary [dict keys $fences]] {
  report "fence $name" [dict get $fences $name]
}

# port rings, band and strip
set south_top 0
set north_bottom [$die yMax]
set strip_x 0
foreach inst $tiles {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMin])}]
    set band_low [$box yMax]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMax])}]
    set band_high [$box yMin]
  }
  set strip_x [expr {max($strip_x, [$box xMax])}]
}
report "south ring" [list [list [$core xMin] [$core yMin] $strip_x $south_top]]
report "north ring" [list [list [$core xMin] $north_bottom $strip_x [$core yMax]]]
report "band" [list [list [$core xMin] $band_low $strip_x $band_high]]
report "strip" [list [list $strip_x [$core yMin] [$core xMax] [$core yMax]]]

if {$failures} {
  puts "region_use: $failures failures"
  exit 1
}
puts "region_use: done"
