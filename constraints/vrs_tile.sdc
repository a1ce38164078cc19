# Render tile constraints

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# runs the functional clock with scan_en free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "vrs_tile.sdc: unknown mode $mode"
}

# core clock
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 943.4
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low in functional sign-off, so that only capture paths are
# timed at the full clock rate.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Hold scan_en high in shift sign-off, so that only the chains are timed at
# the shift clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port loads and drivers
# Timing views for the block are written with VIEW_NO_DRIVERS=1, because
# write_timing_model would count the clock port's driver into every arc.
# The views take the clock at a 25 ps edge on the clk pin instead, which the
# block keeps with a buffer beside each tile's pin. Views written at an ideal
# edge read the tile's registers early against the flat block, whose tree
# drove two tiles from one BUFx4 (149 ps at FF in run top w1). The tile's
# own runs and sign-off drive clk from a BUFx4, which gives about 30 ps at
# SS and 17 ps at FF on the pin. The outer-edge inputs are driven by the
# port ring's buffers.
set clk_transition 25
set outer_inputs [get_ports {exp_valid exp_data[*] msk_valid msk_slot[*] msk_mask[*]
  dpr_valid dpr_depth[*] dpr_tag[*] dpw_ready scan_en scan_in[*]}]
set_load 4 [all_outputs]
if {[info exists ::env(VIEW_NO_DRIVERS)] && $::env(VIEW_NO_DRIVERS)} {
  set_input_transition $clk_transition [get_ports clk]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $outer_inputs
}

# Port budgets count from one register's clock pin. Before the tree,
# at_mean_arrival gives the clock alone. After it, the helper takes each
# register's clock latency at each corner, midway between early and late,
# averages it over all of the tile's registers (clock gates left out), and
# names as reference pin the register whose rising-edge arrival lies nearest
# that mean, judged at its worst corner. The helpers come with the sign-off
# command, so they are found beside it.
source [file join [file dirname [file normalize [file join [lindex [auto_execok signoff] 0] ..]]] sdc.tcl]
set outside [at_mean_arrival clk]

proc set_port_budget {outside margin inputs outputs budget} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min [expr {0 - $margin}] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# port ring
# Each outer-edge port of the block has a BUFx2 in the port ring under it
# and a short wire on to its tile pin. These are the ring's delays from port
# to tile pin (in) and from tile pin to port (out), measured on the block's
# placed ring with placement parasitics (run ring 1): the longest of the
# 8,672 edge ports at SS and the shortest at FF.
set ring [dict create \
  in_slow 38.2 \
  in_fast 10.7 \
  out_slow 39.1 \
  out_fast 14.1]

# The block balances its clock so that the spine's groups lie within 15 ps
# of the mean arrival at the tiles' registers, so a tile's registers may sit
# that far off the block's reference either way.
set window 15

# The block times the tiles through their views, whose input hold checks
# leave out the 5% late derate on the tile's own clock insertion (228 ps at
# FF to the latest registers in run tile r6). The flat block read -17.5 ps
# at FF into the export skid where the views read a pass. Every input's
# minimum budget is lowered by that derate, so that the tile pads its input
# paths for it.
set insertion_margin 12

# An outer-edge budget is the block's budget plus the ring's delay at SS
# and the window. Its minimum is the block's minimum of 0 plus the ring's
# delay at FF less the window, and for an input less the insertion margin.
proc set_edge_budget {outside ring window margin inputs outputs block_budget} {
  set_input_delay {*}$outside \
    -max [expr {$block_budget + [dict get $ring in_slow] + $window}] $inputs
  set_input_delay {*}$outside \
    -min [expr {0 + [dict get $ring in_fast] - $window - $margin}] $inputs
  if {[llength $outputs]} {
    set_output_delay {*}$outside \
      -max [expr {$block_budget + [dict get $ring out_slow] + $window}] $outputs
    set_output_delay {*}$outside \
      -min [expr {0 + [dict get $ring out_fast] - $window}] $outputs
  }
}

# block budgets
# In shift mode every port of the block gets 40% of the shift period, and
# the scan ports get 40% of the period in every mode.
set scan_budget [expr {0.4 * $period}]
if {$mode eq "shift"} {
  set export_budget $scan_budget
  set depth_budget $scan_budget
} else {
  set export_budget 430
  set depth_budget 380
}

# export and mask write (outer edge)
set_edge_budget $outside $ring $window $insertion_margin \
  [get_ports {exp_valid exp_data[*] msk_valid msk_slot[*] msk_mask[*]}] \
  [get_ports {exp_ready msk_ready}] \
  $export_budget

# depth return and depth write (outer edge)
set_edge_budget $outside $ring $window $insertion_margin \
  [get_ports {dpr_valid dpr_depth[*] dpr_tag[*] dpw_ready}] \
  [get_ports {dpr_ready dpw_valid dpw_depth[*] dpw_mask[*] dpw_tag[*]}] \
  $depth_budget

# scan ports (outer edge)
set_edge_budget $outside $ring $window $insertion_margin \
  [get_ports {scan_in[*]}] \
  [get_ports {scan_out[*]}] \
  $scan_budget

# scan enable branch (outer edge)
# The block's scan_en port feeds all eight tiles' scan_en pins through a
# branch of its own along the port ring, about 0.6 mm long out to tiles 3
# and 7, so its delay is the branch's and not one ring buffer's. These are
# the branch's longest delay from the block port to a tile pin at SS
# (u_tile_3) and its shortest at FF (u_tile_1), measured on the routed
# block of run top w1 with its extracted parasitics, one corner a session
# (make top-ring-delay).
set scan_en_branch_slow_max 380.1
set scan_en_branch_fast_min 116.5
set_input_delay {*}$outside \
  -max [expr {$scan_budget + $scan_en_branch_slow_max + $window}] [get_ports scan_en]
set_input_delay {*}$outside \
  -min [expr {0 + $scan_en_branch_fast_min - $window - $insertion_margin}] [get_ports scan_en]

# inner edge in shift mode
if {$mode eq "shift"} {
  set_port_budget $outside $insertion_margin \
    [get_ports {rt_ready cfg_enable cfg_depth_func[*] cfg_depth_write cfg_hash_select[*] rst_n}] \
    [get_ports {rt_valid rt_data[*] sts_busy sts_error[*]}] \
    $scan_budget
} else {
  # render-target word toward the spine (inner edge)
  # rt_data and rt_valid leave the output register, so the tile needs little of
  # the cycle and the spine's input buffer keeps 550 ps for its bank hash.
  # rt_ready comes from the input buffer's ready register beside the tile and
  # pops the output register in its own cycle, so the tile keeps most of it.
  set_port_budget $outside $insertion_margin {} [get_ports {rt_valid rt_data[*]}] 550
  set_port_budget $outside $insertion_margin [get_ports rt_ready] {} 250

  # configuration and status (inner edge)
  # These cross the spine from its west end on repeated wires.
  set_port_budget $outside $insertion_margin \
    [get_ports {cfg_enable cfg_depth_func[*] cfg_depth_write cfg_hash_select[*]}] \
    [get_ports {sts_busy sts_error[*]}] \
    450

  # core reset from the spine's last reset pipeline register (inner edge)
  set_port_budget $outside $insertion_margin [get_ports rst_n] {} 300
}

# scan enable in the flow
# The flow leaves scan_en free so that the chains and scan_en itself get
# hold repair. scan_en changes only between shift and capture, so its setup
# belongs to the shift clock, and sign-off holds it at 0 in functional mode.
# Timed against the core clock it read -23.7 ps at the root gate's SE after
# global route in run tile r2, so the flow does not repair its setup.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
