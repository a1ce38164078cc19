# Render tile timing ECO

# read the routed tile with its parasitics
# The extraction is read once for each corner. Read once for both, it left
# fast-corner hold several ps away from sign-off's.
source $::env(TILE_VARS)
define_corners SS FF
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner SS $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner FF $library
}
read_db $::env(ECO_INPUT)
read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)

# read the functional constraints with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TILE_SDC)

set skid_register {u_coverage.snapshot_due$_SDFF_PN0_}
set hold_register {u_export_skid.write_index$_SDFFE_PN0P_}
set depth_outputs {dpw_depth[323] dpw_depth[360] dpw_depth[363] dpw_depth[364] dpw_depth[365]}

proc report_eco {label} {
  global skid_register hold_register depth_outputs
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "eco %s: %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $skid_register/CLK] vertices] 0] rise]
  foreach corner {SS FF} {
    puts [format "eco %s: %s clock at %s %.1f ps, mean %.1f ps" $label $corner $skid_register \
      [sta::time_sta_ui [dict get $arrival clk $corner]] [mean_clock_arrival clk $corner]]
  }
  foreach port $depth_outputs {
    puts [format "eco %s: %s setup %.1f ps" $label $port [get_property [get_ports $port] slack_max]]
  }
  puts [format "eco %s: %s/D hold %.1f ps" $label $hold_register [get_property [get_pins $hold_register/D] slack_min]]
  puts "eco $label: [sta::max_slew_violation_count] pins over their slew limit"
}

report_eco before

# Every edit swaps a cell for another threshold voltage of the same drive.
# The flavors share their outline and pins, so no cell moves and no wire
# changes. A first version that resized a buffer and added a hold buffer
# stopped in detailed_route with DRT-1231 on a net it had not touched.
proc swap_cell {name master} {
  set inst [odb::dbBlock_findInst [ord::get_db_block] $name]
  if {$inst eq "NULL"} {
    error "eco.tcl: no instance $name in the routed tile"
  }
  set old [$inst getMaster]
  set new [odb::dbDatabase_findMaster [ord::get_db] $master]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "eco.tcl: $master does not fit the outline of $name ([$old getName])"
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  puts "eco: $name [$old getName] -> $master"
}

# speed up the branch ahead of the root gate
# The skid, ready and snapshot registers ahead of the root gate hang on one
# chain of fifteen delay buffers and arrive up to 48.6 ps after the mean at
# SS, over the window of 5% of the period. Three of those buffers go to SLVT,
# which takes 8.5 ps off the branch at SS.
foreach name {delaybuf_57_clk delaybuf_58_clk delaybuf_59_clk} {
  swap_cell $name BUFx12_ASAP7_75t_SL
}

# speed up the depth-write read select
# read_index[0] fans out to the 384 depth outputs through place4079 and
# _30009_, then two buffer trees. Those two and the buffer at the head of
# the second tree go to SLVT.
swap_cell place4079 BUFx6f_ASAP7_75t_SL
swap_cell _30009_ INVx8_ASAP7_75t_SL
swap_cell place4012 BUFx5_ASAP7_75t_SL

# sharpen the slow net
# _41114_ drives 57 loads across the tile, and their slew reaches 325.8 ps
# at SS against the limit of 320 ps.
swap_cell _41114_ INVx8_ASAP7_75t_SL

# slow the export write index down
# exp_valid reaches the skid's write index inside the hold window at FF.
# _42285_ on that path goes from SLVT to RVT, which adds about 6 ps at FF
# and leaves 7.5 ps of setup at SS on its slowest path.
swap_cell _42285_ OAI21x1_ASAP7_75t_R

report_eco edited

# keep the placement and wiring
check_placement
write_db $::env(ECO_OUTPUT)
