# Tile timing view at the typical corner

# The tile's flow writes the slow and fast views. Sign-off also times the
# block at the typical corner, for which this session writes the third, the
# same way: one corner a session, from the routed tile and its parasitics,
# with the tile's constraints read without port drivers.
foreach library $::env(TC_NLDM_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TILE_ODB)
read_spef $::env(TILE_SPEF)

# stop on a cell without timing
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && [get_lib_cells -quiet */$master] eq ""} {
    lappend missing $master
  }
}
if {[llength $missing]} {
  error "tile_typical_view: no typical Liberty for [llength [lsort -unique $missing]] masters, such as [lindex $missing 0]"
}

set ::env(VIEW_NO_DRIVERS) 1
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_clock_latency -source 0 [all_clocks]

file mkdir [file dirname $::env(TILE_VIEW)]
write_timing_model -library_name vrs_tile_typical $::env(TILE_VIEW)
puts "tile_typical_view: wrote [file tail $::env(TILE_VIEW)]"
