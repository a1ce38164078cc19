# Bogra-VRS block flow settings after placement

# clock tree
# The trunk and its taps are built before the builder runs (cts.tcl), which
# then builds the trees below the taps. The POST_CTS hook routes the block
# globally, pads the gates, the taps and the tiles' branches on the global
# route's parasitics (clock_balance.tcl), reads the SDC again with the
# tree's latency and repairs timing.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
# The balance and the clock ECO read the tiles' mean register arrival
# behind the clk pin, measured on the routed tile (clock_tile_means.tcl).
export TOP_TILE_CLOCK_MEANS ?= $(PROJECT_ROOT)/build/vrs_top/tile_clock_means.txt

# global route
# Repair runs on the global route's parasitics, in the POST hook
# (grt_check.tcl) rather than the flow's own step, because each
# legalization must first move repeaters off the tiles. The detailed route
# starts only once one corner a session reads -10 ps or better
# (top-grt-gate). On the first tree (run q1) this hold repair moved hold
# TNS by about 100 ps a minute, because the spine's gated branches and the
# tiles were 100 ps apart; the balanced tree leaves it little to do.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_check.tcl

# detailed route
# The router writes its violations after every pass, so that a pass that
# doesn't converge can be read by place and layer. Run q5 took fourteen
# passes to reach no violation (37,012, 9,663, 7,970, 192, 26, 12, 8, 8, 2,
# 1, 1, 1, 1, 0). Every signal net has a wire since the port ring, so the
# flow's own check stops the stage on a net without one.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1 -droute_end_iter 20

# routing and final database
# M8 and M9 carry the supplies alone (MAX_ROUTING_LAYER in config.mk). The
# tile's hand-off GDS (gds-tile) is merged into the block's.
export TOP_TILE_GDS ?= $(PROJECT_ROOT)/build/vrs_tile/views/vrs_tile.gds
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
