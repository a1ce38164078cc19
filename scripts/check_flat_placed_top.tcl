# Stand-in inputs from the placed block

# The block's final netlist and parasitics come from its sign-off run. Until
# the block is routed, this writes a netlist and placement-estimated
# parasitics from the placed database, so that the checks can be run on them.
set odb $::env(PLACED_ODB)
set out $::env(PLACED_OUT)
file mkdir $out

# libraries, typical corner
foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*]] {
  if {[regexp {_(AO|INVBUF|OA|SEQ|SIMPLE)_(RVT|LVT|SLVT)_} $lib]} { read_liberty $lib }
}
if {[file exists $::env(PLACED_TILE_LIB)]} { read_liberty $::env(PLACED_TILE_LIB) }
read_db $odb

# Flatten a hierarchical database through DEF, since only the flat nets are
# placed and the parasitics name those alone.
if {[[ord::get_db] hasHierarchy]} {
  puts "placed_top: flattening the hierarchy through DEF"
  write_def $out/flat.def
  foreach point [[ord::get_db_block] getAccessPoints] { odb::dbAccessPoint_destroy $point }
  odb::dbChip_destroy [[ord::get_db] getChip]
  [ord::get_db] setHierarchy 0
  read_def $out/flat.def
}
set block [ord::get_db_block]
puts "placed_top: [llength [$block getInsts]] instances in [$block getName]"

# physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
set physical [lsort -unique $physical]
puts "placed_top: left out of the netlist: $physical"
write_verilog -remove_cells $physical $out/vrs_top.v

# estimated parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out/vrs_top.spef
puts "placed_top: wrote $out/vrs_top.v and $out/vrs_top.spef"
