# Bogra-VRS block flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/vrs_top
TOP_VIEWS ?= $(PROJECT_ROOT)/build/vrs_tile/views

export PLATFORM = asap7
export DESIGN_NAME = vrs_top
export DESIGN_NICKNAME = vrs_top

# sources and constraints
# The tile is read for its ports only and kept as a black box, since it is
# placed as a hardened macro.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/vrs_pkg.sv \
                       $(PROJECT_ROOT)/rtl/vrs_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/vrs_sync2.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/vrs_tile*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/vrs_spine_*.sv)) \
                       $(PROJECT_ROOT)/rtl/vrs_top.sv
export SYNTH_BLACKBOXES = vrs_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/blackbox.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/vrs_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# synthesis
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT
export ADDER_MAP_FILE =
# ABC's speed script, unlike the tile's. With the area script each bank's
# crossbar select mapped to 2,629 two-input gates (48,812 cells in all, over
# the size bar of 48,000); the speed script maps it to 972 cells, mostly
# AO22, and the top to 35,406 cells.
export ABC_AREA = 0
# Keep the spine units as modules, so that every cell carries its unit's
# name for the placement regions.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# hardened tile views
# Synthesis reads the tile's RTL as a black box, so its Liberty goes only to
# the corners below. Missing views leave synthesis unchanged, and the
# floorplan stops on the unresolved tile.
export ADDITIONAL_LEFS = $(wildcard $(TOP_VIEWS)/vrs_tile.lef)

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(TOP_VIEWS)/vrs_tile_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(TOP_VIEWS)/vrs_tile_fast.lib)
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# floorplan
# Two rows of four tiles, the spine band between them and the east strip.
# The outline follows from the tile's abstract, see geometry.tcl.
#
# Band: about 1,650 nets cross its east end on the placed block (eight
# 165-bit launch words, the 256 counter bits toward the west end, grants and
# credits). The horizontal layers give 20.8 (M4), 15.6 (M6) and about 22
# (M2, between the rails) tracks per um, and the router derates them by 26
# to 31% (grid and its own 25%). M4 and M6 alone then need 60 um; with M2
# taking 350 of the wires near the strip, 48.6 um. The north row snaps to a
# 2.16 um grid above that.
#
# Strip: the crossbar selects take its middle, 71.28 um tall and centred on
# the band, one column for each bank, and each bank's queue, counter and
# ports a quarter of the strip above or below (geometry.tcl, spine.tcl). Its
# width is set by the crossbar's wiring, not by its cells. Spread to 40%
# (92.88 um tall), the selects overflowed more in all, and placed in the
# band's east end they overflowed horizontally, because the launch words and
# the eight bank words then share about 2,100 tracks there. The queues and
# counters hold 2,834 um2 after the scan swap, 36% of their quarters.
# At 64.8 um the first detailed route of the block left most of its M3
# violations in the crossbar columns. The strip takes the rest of the
# block's area goal, 10.368 um more, which widens each column by 1.3 um.
export TOP_BAND_HEIGHT ?= 48.6
export TOP_STRIP_WIDTH ?= 75.168
export TOP_CROSSBAR_HEIGHT ?= 71.28
# Port ring: each row of tiles stands six rows in from the core's edge row
# (1.89 um from its die edge). Every port on a long edge has a buffer in
# those rows under the port, and wires on from it to its tile pin
# (ring.tcl, ring_place.tcl). Sign-off wants a buffer at each switching
# port and parasitics on every loaded net, and a port drawn over its tile
# pin had neither. Six rows hold a tile's 1,085 buffers at about 43% with the
# tap cells.
export TOP_EDGE_MARGIN ?= 1.89
TOP_TILE_LEF = $(filter %/vrs_tile.lef,$(ADDITIONAL_LEFS))
TOP_GEOMETRY = $(if $(and $(1),$(TOP_TILE_LEF)),$(shell tclsh $(TOP_FLOW)/geometry.tcl $(1) $(TOP_TILE_LEF) $(TOP_BAND_HEIGHT) $(TOP_STRIP_WIDTH) $(TOP_EDGE_MARGIN)))
export DIE_AREA := $(call TOP_GEOMETRY,die)
export CORE_AREA := $(call TOP_GEOMETRY,core)
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/tiles.tcl
# The flow cuts rows beside the tiles and one row height above and below
# them. A row on the tile's edge puts its rail on that edge, where no via
# stack can land without overlapping the tile, and the rail touched the
# tile's M2 obstruction (run s4: VSS 103 mV at the ring's west end and 8
# shorts). The band's halo is a placement blockage (tiles.tcl).
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.27
export TOP_TILE_HALO_X = $(MACRO_ROWS_HALO_X)
export TOP_TILE_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_trim.tcl
export MAX_ROUTING_LAYER = M7

# spine scan flops and regions
# Synchronizer stages keep plain flops and stay off the chains.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/ring_place.tcl
export SCAN_SWAP_EXCLUDE = *_sync/*
# The ports are placed with the floorplan, so the flow skips its placement
# without them, and the chains are stitched after global placement.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/stitch.tcl
export TOP_REGION_DENSITY = 0.52
# New buffers join only the arbiters' and the west end's fences. With the
# speed-mapped netlist, resizing and those buffers took the arbiters' fence
# from 52% to 60.1%, so every fence is sized for 5% growth.
export TOP_REGION_GROWTH = 1.05

# placement
# The stage reports are left out to save time; place_timing.tcl reports the
# placed timing instead.
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY ?= 0.52
# The ports are buffered with the floorplan (ring.tcl).
export DONT_BUFFER_PORTS = 1
# Timing-driven global placement is off. Its repair step crashed (signal 11)
# on this block at the first timing-driven iteration, also with every change
# kept virtual. The fences set where each unit goes.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/fences.tcl

# The legalizer's search window grows with the allowed displacement, and at
# 100 um it ran for over ten minutes. fences.tcl first moves repeaters off the
# tiles. With a 38.88 um strip, global placement left the strip's ends at up
# to 90% local density, and cells there moved up to 23 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {20 40}

# The placement optimizer after legalization moves cells across fence edges.
export ENABLE_DPO = 0

# Settings of the clock tree and later stages live apart, so that the
# placement's hash leaves them out.
include $(TOP_FLOW)/config_route.mk
