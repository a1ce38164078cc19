# Render tile flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(PROJECT_ROOT)/flow/vrs_tile

export PLATFORM = asap7
export DESIGN_NAME = vrs_tile
export DESIGN_NICKNAME = vrs_tile

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/vrs_pkg.sv \
                       $(PROJECT_ROOT)/rtl/vrs_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/vrs_sync2.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/vrs_tile*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/vrs_tile.sdc

# The SDC sets its period by mode, which ORFS can't parse, so ABC's target
# is given here.
export ABC_CLOCK_PERIOD_IN_PS = 943

# synthesis
# ABC's area script maps against the clock period (map -D). It met the
# period at the floorplan where the speed script missed it in the depth
# lanes, and gave a smaller netlist.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 1
export SYNTH_HIERARCHICAL = 0

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The block needs 10 ps of setup at SS and 5 ps of hold at FF in the
# tile's sign-off, because flat timing reads hold inside a tile 4 to 6 ps
# worse than the tile alone. From the repair at global route to sign-off,
# the full pass of run tile 6 lost 6.6 ps of setup and 9.5 ps of hold, and
# run tile r2 lost 3.3 ps of hold from the tree's repair. The flow repairs
# to 20 ps and 12 ps, and the ECO mends what is left. Run tile r2's 15 ps
# put about 1,840 more scan inputs behind a hold buffer than 8 ps did.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 12
# Slew is repaired 30% under each pin's limit, at placement and at global
# route, because routed slews come out up to about 1.4 times the global
# route's estimate, as in the block. On run tile r4, ten pins of one 115-load
# net read 278.7 ps at global route and up to 327.5 ps at FF once extracted,
# against 320 ps. At 20%, run tile r8 still left 13 loads of one 69-load net
# at up to 329.7 ps at FF, where even a BUFx24 driver gives 322.5 ps, so the
# net's wire and not its driver must change.
export SLEW_MARGIN = 30

# floorplan
# The scan netlist's 4,708 um2 at 58% gives a core of 8,122 um2, here
# 110.592 x 73.44 um (2,048 sites by 272 rows). The die adds 1.296 um on
# each side in x and 1.08 um in y, and comes to 1.497:1. Widths sit on a
# 0.432 um grid (sites and vertical tracks), heights on pairs of rows.
export DIE_AREA ?= 0 0 113.184 75.6
export CORE_AREA ?= 1.296 1.08 111.888 74.52
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
# The pins keep the places recorded in pin_boxes.tcl, on which the block's
# port ring is laid out. The edge constraints check the ports' edges.
export IO_CONSTRAINTS = $(TILE_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins_fixed.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export IO_PLACER_V = M5 M3
export IO_PLACER_H = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY ?= 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_FLOW)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_FLOW)/place.tcl

# clock tree
# Timing is repaired in the POST_CTS hook, after the SDC has been read
# again with the tree's latency.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TILE_FLOW)/cts.tcl
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC_FILE = $(SDC_FILE)

# routing
export MIN_ROUTING_LAYER = M2
