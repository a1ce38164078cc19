# Bogra-VRS block flow targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CONFIG := $(TOP_ROOT)/flow/vrs_top/config.mk
TOP_WORK := $(TOP_ROOT)/build/vrs_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/vrs_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/vrs_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_STAGE := $(TOP_ROOT)/flow/scripts/stage.sh

# The routed tile and its views come from the tile's own flow (views-tile).
TOP_VIEWS := $(TOP_ROOT)/build/vrs_tile/views
TOP_VIEW_FILES := $(TOP_VIEWS)/vrs_tile.lef $(TOP_VIEWS)/vrs_tile_slow.lib $(TOP_VIEWS)/vrs_tile_fast.lib
TOP_TILE_ODB ?= $(TOP_ROOT)/build/vrs_tile/results/asap7/vrs_tile/eco/6_final.odb
TOP_TILE_SDC := $(TOP_ROOT)/constraints/vrs_tile.sdc
# The block merges the tile's hand-off GDS, whose via cells carry the
# tile's prefix (gds-tile), and the tile signs off that same file.
TOP_TILE_GDS := $(TOP_VIEWS)/vrs_tile.gds

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS, so it is
# extended on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The top runs on its own pinned thread count, so that its runs repeat.
TOP_NUM_CORES ?= 8
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) TOP_VIEWS=$(TOP_VIEWS) TOP_TILE_GDS=$(TOP_TILE_GDS) \
  NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_OVERRIDES)
TOP_SETTINGS = $(shell openroad -version 2>&1 | head -1) $(shell yosys -V) NUM_CORES=$(TOP_NUM_CORES) DONT_USE=$(TOP_DONT_USE) $(TOP_OVERRIDES)

# Each stage reruns only when the SHA-256 of its inputs' contents, the tool
# versions and the settings differs from its stamp under build/vrs_top/stamps,
# or when an output is missing (flow/scripts/stage.sh). This file is no
# input, so the settings that its recipes pass carry the stage's make
# variables. The clock tree's and later stages' settings and hooks are
# inputs of those stages alone.
TOP_RTL = $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_FLOW_SCRIPTS = $(sort $(wildcard $(FLOW_HOME)/scripts/*.tcl)) $(FLOW_HOME)/platforms/asap7/config.mk \
  $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/*.tcl $(FLOW_HOME)/platforms/asap7/openRoad/*.tcl))
# The SDC sources sign-off's helpers, so they count as an input of every
# stage that reads it.
TOP_SDC_HELPER := $(shell echo 'puts [file join [file dirname [file normalize [file join [lindex [auto_execok signoff] 0] ..]]] sdc.tcl]' | tclsh)
TOP_HOOKS = $(addprefix $(TOP_ROOT)/flow/vrs_top/,fences.tcl floorplan.tcl geometry.tcl pdn.tcl pdn_trim.tcl ring_supply.tcl \
    place_repair.tcl post_floorplan.tcl ring.tcl ring_band.tcl ring_budget.tcl ring_pack.tcl ring_place.tcl ring_size.tcl spine.tcl stitch.tcl supply_check.tcl tile_repeaters.tcl tiles.tcl) \
  $(addprefix $(TOP_ROOT)/flow/scripts/,scan_swap.tcl scan_stitch.tcl scan_stitch_domain.tcl)
TOP_TILE_CLOCK_MEANS := $(TOP_WORK)/tile_clock_means.txt
TOP_CTS_INPUTS = $(TOP_ROOT)/constraints/vrs_top.sdc $(TOP_SDC_HELPER) $(TOP_CONFIG) $(TOP_ROOT)/flow/vrs_top/config_route.mk \
  $(addprefix $(TOP_ROOT)/flow/vrs_top/,cts.tcl clock_balance.tcl clock_groups.tcl post_cts.tcl layer_rc.tcl ring_band.tcl route_layers.tcl tile_source.tcl) \
  $(TOP_ROOT)/flow/scripts/corner_slack.tcl $(TOP_TILE_CLOCK_MEANS) $(TOP_VIEW_FILES) $(TOP_VIEWS)/vrs_tile.source $(TOP_FLOW_SCRIPTS)
TOP_ROUTE_INPUTS = $(TOP_CTS_INPUTS) $(addprefix $(TOP_ROOT)/flow/vrs_top/,route_layers.tcl grt_layers.tcl grt_check.tcl scan_en_feed.tcl tile_repeaters.tcl)

.PHONY: synth-top ci-top-synth top-views place-top cts-top route-top final-top top-timing early-ir \
  check-top-floorplan check-top-floorplan-bad top-grt top-feed-points top-tile-power \
  top-image top-routed-image

# synthesis, tile as a black box
synth-top:
	@$(TOP_STAGE) synth-top $(TOP_STAMPS)/synth \
	  -s "$(TOP_SETTINGS)" \
	  -i $(TOP_RTL) $(TOP_ROOT)/constraints/vrs_top.sdc $(TOP_CONFIG) $(TOP_ROOT)/flow/vrs_top/blackbox.tcl \
	     $(TOP_FLOW_SCRIPTS) \
	  -o $(TOP_WORK)/synth.v \
	  -- $(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/vrs_top.mk run-synth-top
	@grep -E "Chip area for top|cells$$" $(TOP_WORK)/reports/asap7/vrs_top/base/synth_stat.txt | tail -2

.PHONY: run-synth-top
run-synth-top:
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	@test "$$(grep -c '^ *vrs_tile ' $(TOP_WORK)/synth.v)" = 8 || { echo "synth-top: netlist does not hold 8 tiles" >&2; exit 1; }

# netlist for signoff run --early in CI
ci-top-synth: synth-top
	@echo "ci-top-synth: netlist for signoff run --early: build/vrs_top/synth.v"

# tile views
# Every top stage hashes the views, so a new view reruns what depends on it.
top-views:
	@for view in $(TOP_VIEW_FILES); do \
	  test -f $$view || { echo "top-views: no tile view $$view (make views-tile)" >&2; exit 1; }; \
	done
	@echo "top-views: $(TOP_VIEWS)"

# tile view at the typical corner, for sign-off
# The tile's cells include SLVT, so its libraries are read too.
TOP_TILE_SPEF := $(patsubst %.odb,%.spef,$(TOP_TILE_ODB))
TOP_TILE_VT := LVT RVT SLVT
TOP_TYPICAL_VIEW := $(TOP_WORK)/tile_views/vrs_tile_typical.lib

.PHONY: top-typical-view
top-typical-view:
	@$(TOP_STAGE) top-typical-view $(TOP_STAMPS)/typical_view \
	  -s "$(TOP_SETTINGS) VT=$(TOP_TILE_VT)" \
	  -i $(TOP_TILE_ODB) $(TOP_TILE_SPEF) $(TOP_TILE_SDC) $(TOP_ROOT)/flow/vrs_top/tile_typical_view.tcl \
	  -o $(TOP_TYPICAL_VIEW) \
	  -- $(TOP_ORFS) ASAP7_USE_VT='$(TOP_TILE_VT)' run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/tile_typical_view.tcl RUN_LOG_NAME_STEM=tile_typical_view \
	       TILE_ODB=$(TOP_TILE_ODB) TILE_SPEF=$(TOP_TILE_SPEF) TILE_SDC=$(TOP_TILE_SDC) TILE_VIEW=$(TOP_TYPICAL_VIEW)

# tile's register clock arrival behind its clk pin at SS and FF, one corner
# a session, from the routed tile
.PHONY: top-tile-clock-means run-top-tile-clock-means
top-tile-clock-means:
	@$(TOP_STAGE) top-tile-clock-means $(TOP_STAMPS)/tile_clock_means \
	  -s "$(TOP_SETTINGS) VT=$(TOP_TILE_VT)" \
	  -i $(TOP_TILE_ODB) $(TOP_TILE_SPEF) $(TOP_TILE_SDC) $(TOP_SDC_HELPER) $(TOP_ROOT)/flow/vrs_top/clock_tile_means.tcl \
	  -o $(TOP_TILE_CLOCK_MEANS) \
	  -- $(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/vrs_top.mk run-top-tile-clock-means
	@grep -v "^#" $(TOP_TILE_CLOCK_MEANS)

run-top-tile-clock-means:
	for corner in slow fast; do \
	  $(TOP_ORFS) ASAP7_USE_VT='$(TOP_TILE_VT)' run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/clock_tile_means.tcl \
	    RUN_LOG_NAME_STEM=clock_tile_means_$$corner TILE_CORNER=$$corner TILE_ODB=$(TOP_TILE_ODB) \
	    TILE_SPEF=$(TOP_TILE_SPEF) TILE_SDC=$(TOP_TILE_SDC) TILE_MEAN_FILE=$(TOP_WORK)/tile_clock_mean_$$corner.txt \
	    > $(TOP_WORK)/clock_tile_means_$$corner.log 2>&1 || { tail -20 $(TOP_WORK)/clock_tile_means_$$corner.log; exit 1; }; \
	done
	{ echo "# tile register clock arrival behind the clk pin, written by flow/vrs_top/clock_tile_means.tcl"; \
	  cat $(TOP_WORK)/tile_clock_mean_slow.txt $(TOP_WORK)/tile_clock_mean_fast.txt; \
	  echo "tile_odb_sha256 $$(sha256sum < $(TOP_TILE_ODB) | cut -d' ' -f1)"; } > $(TOP_TILE_CLOCK_MEANS)

# planted cases of the tree stage's checks, on the tree's database
# The padding step must stop on a pad off the measured path, and the name
# check must fail on an instance named as a net or as a bus.
TOP_CLOCK_CASE_ODB ?= $(TOP_RESULTS)/4_cts.odb
.PHONY: check-top-clock-cases
check-top-clock-cases:
	@status=0; \
	$(TOP_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(TOP_ROOT)/tests/cases/clock_pad_stop.tcl RUN_LOG_NAME_STEM=clock_pad_stop \
	  CASE_ODB=$(TOP_CLOCK_CASE_ODB) TOP_SDC_FILE=$(TOP_ROOT)/constraints/vrs_top.sdc TOP_FLOW_DIR=$(TOP_ROOT)/flow/vrs_top \
	  TOP_TILE_CLOCK_MEANS=$(TOP_TILE_CLOCK_MEANS) > $(TOP_WORK)/clock_pad_stop.log 2>&1 || status=1; \
	env CASE_ODB=$(TOP_CLOCK_CASE_ODB) TOP_FLOW_DIR=$(TOP_ROOT)/flow/vrs_top \
	  openroad -no_init -exit -threads 1 $(TOP_ROOT)/tests/cases/clock_name_clash.tcl > $(TOP_WORK)/clock_name_clash.log 2>&1 || status=1; \
	grep -hE "^(PASS|SEEN|MISS)" $(TOP_WORK)/clock_pad_stop.log $(TOP_WORK)/clock_name_clash.log; \
	test "$$(cat $(TOP_WORK)/clock_pad_stop.log $(TOP_WORK)/clock_name_clash.log | grep -cE '^(PASS|SEEN)')" = 5 || status=1; \
	exit $$status

# planted cases of the tile-run check of the tree and clock ECO stages
.PHONY: check-top-tile-source-cases
check-top-tile-source-cases:
	tclsh $(TOP_ROOT)/tests/cases/tile_source_cases.tcl

# clock ECO on the routed, extracted block, ahead of the timing ECO
# The edit writes clock_eco.odb with the changed nets' wires taken off and
# their list, which the timing ECO's route takes as its first changed nets
# (ECO_TOUCHED). The check reads any extracted database and fails outside
# the windows, for the timing ECO's result.
TOP_CLOCK_ECO_DIR := $(TOP_WORK)/clock_eco
TOP_CLOCK_ECO_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_CLOCK_ECO_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_CLOCK_ECO_INPUTS = $(TOP_CLOCK_ECO_ODB) $(TOP_CLOCK_ECO_SPEF) $(TOP_ROOT)/constraints/vrs_top.sdc $(TOP_SDC_HELPER) \
  $(TOP_TILE_CLOCK_MEANS) $(addprefix $(TOP_ROOT)/flow/vrs_top/,clock_eco.tcl clock_groups.tcl tile_source.tcl) $(TOP_VIEWS)/vrs_tile.source \
  $(TOP_CONFIG) $(TOP_ROOT)/flow/vrs_top/config_route.mk $(TOP_VIEW_FILES) $(TOP_FLOW_SCRIPTS)

.PHONY: clock-eco-top clock-check-top
clock-eco-top: final-top top-tile-clock-means
	@$(TOP_STAGE) clock-eco-top $(TOP_STAMPS)/clock_eco \
	  -s "$(TOP_SETTINGS)" \
	  -i $(TOP_CLOCK_ECO_INPUTS) \
	  -o $(TOP_CLOCK_ECO_DIR)/clock_eco.odb $(TOP_CLOCK_ECO_DIR)/clock_eco_nets.txt $(TOP_CLOCK_ECO_DIR)/clock_eco.spef \
	  -- $(TOP_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/clock_eco.tcl RUN_LOG_NAME_STEM=clock_eco \
	       ECO_MODE=edit ECO_ODB=$(TOP_CLOCK_ECO_ODB) ECO_SPEF=$(TOP_CLOCK_ECO_SPEF) \
	       TOP_SDC_FILE=$(TOP_ROOT)/constraints/vrs_top.sdc ECO_OUTPUT_DIR=$(TOP_CLOCK_ECO_DIR)
	@grep -h "^clock_eco: .*\(before\|after\|plan\|window\)" $(TOP_LOGS)/clock_eco.log | grep -v "registers "

clock-check-top:
	$(TOP_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/clock_eco.tcl RUN_LOG_NAME_STEM=clock_check \
	  ECO_MODE=check ECO_ODB=$(TOP_CLOCK_ECO_ODB) ECO_SPEF=$(TOP_CLOCK_ECO_SPEF) \
	  TOP_SDC_FILE=$(TOP_ROOT)/constraints/vrs_top.sdc ECO_OUTPUT_DIR=$(TOP_WORK)/clock_check \
	  > $(TOP_WORK)/clock_check.log 2>&1 || { grep "^clock_eco\|Error" $(TOP_WORK)/clock_check.log | grep -v "registers "; exit 1; }
	@grep "^clock_eco" $(TOP_WORK)/clock_check.log | grep -v "registers "

# floorplan, placement, setup repair and ring buffer sizes, tile as a macro
# The sized database replaces the flow's 3_place.odb. The ring's margins
# leave room for the routed wires, at SS under the tile's budget and at FF
# over it.
TOP_RING_SLOW_MARGIN ?= 0.5
TOP_RING_FAST_MARGIN ?= 1.0
# Ring sizing measures every edge port with each cell of its ladder, the
# two corners side by side in sessions of their own, then chooses.
TOP_RING_LADDER := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R \
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
TOP_RING_TABLES = $(TOP_RESULTS)/3_7_ring_size_tables
TOP_RING_ODB_SIZED = $(TOP_RESULTS)/3_7_ring_size.odb
TOP_RING_SESSION = $(TOP_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/ring_size.tcl \
  RING_ODB=$(TOP_RING_INPUT) RING_OUTPUT=$(TOP_RING_ODB_SIZED) \
  TOP_SDC_FILE=$(TOP_ROOT)/constraints/vrs_top.sdc TILE_SDC_FILE=$(TOP_ROOT)/constraints/vrs_tile.sdc SIGNOFF_MODE=shift \
  RING_SLOW_MARGIN=$(TOP_RING_SLOW_MARGIN) RING_FAST_MARGIN=$(TOP_RING_FAST_MARGIN)
place-top: synth-top top-views
	@$(TOP_STAGE) place-top $(TOP_STAMPS)/place \
	  -s "$(TOP_SETTINGS) RING_MARGINS=$(TOP_RING_SLOW_MARGIN)/$(TOP_RING_FAST_MARGIN) RING_LADDER=$(TOP_RING_LADDER) RING_PASSES=2" \
	  -i $(TOP_WORK)/synth.v $(TOP_VIEW_FILES) $(TOP_ROOT)/constraints/vrs_tile.sdc \
	     $(TOP_ROOT)/constraints/vrs_top.sdc $(TOP_SDC_HELPER) $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_FLOW_SCRIPTS) \
	  -o $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
	  -- $(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/vrs_top.mk run-place-top

.PHONY: run-place-top
run-place-top:
	$(TOP_ORFS) clean_floorplan clean_place
	$(TOP_ORFS) do-1_synth
	$(TOP_ORFS) do-floorplan
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/vrs_top.mk run-ring-size-top TOP_RING_INPUT=$(TOP_RESULTS)/3_6_place_repair_timing.odb
	cp $(TOP_RING_ODB_SIZED) $(TOP_RESULTS)/3_7_ring_size_first.odb
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/vrs_top.mk run-ring-size-top TOP_RING_INPUT=$(TOP_RESULTS)/3_7_ring_size_first.odb
	cp $(TOP_RING_ODB_SIZED) $(TOP_RESULTS)/3_place.odb

# ring buffer sizes on the repaired placement
# The sizing runs twice, the second time on the first's legalized cells,
# because the legalizer moves the larger cells and their wires with them
# (run u2's first pass left 7 depth-return inputs up to 0.5 ps over the SS
# budget once legalized).
TOP_RING_INPUT ?= $(TOP_RESULTS)/3_6_place_repair_timing.odb
.PHONY: run-ring-size-top
run-ring-size-top:
	rm -rf $(TOP_RING_TABLES)
	mkdir -p $(TOP_RING_TABLES)
	@for cell in $(TOP_RING_LADDER); do \
	  for corner in slow fast; do \
	    $(TOP_RING_SESSION) RUN_LOG_NAME_STEM=3_7_ring_size_$${cell}_$$corner RING_STEP=measure RING_CELL=$$cell \
	      CORNER_NAME=$$corner RING_TABLE=$(TOP_RING_TABLES)/$${cell}_$$corner.txt > /dev/null 2>&1 & \
	    eval pid_$$corner=$$!; \
	  done; \
	  for corner in slow fast; do \
	    wait $$(eval echo \$$pid_$$corner) || { echo "place-top: ring delays with $$cell at $$corner failed"; \
	      tail -20 $(TOP_LOGS)/3_7_ring_size_$${cell}_$$corner.log; exit 1; }; \
	  done; \
	  grep -h "^ring_size:" $(TOP_LOGS)/3_7_ring_size_$${cell}_slow.log $(TOP_LOGS)/3_7_ring_size_$${cell}_fast.log; \
	done
	$(TOP_RING_SESSION) RUN_LOG_NAME_STEM=3_7_ring_size RING_STEP=choose \
	  RING_TABLES=$(TOP_RING_TABLES) > /dev/null 2>&1 || { tail -20 $(TOP_LOGS)/3_7_ring_size.log; exit 1; }
	@grep -h "^ring_size: cells\|^ring_size: [0-9]* ports\|^ring_size: [0-9]* ring cells" $(TOP_LOGS)/3_7_ring_size.log

# clock tree, with setup and hold repair in its POST_CTS hook
cts-top: place-top top-tile-clock-means
	@$(TOP_STAGE) cts-top $(TOP_STAMPS)/cts \
	  -s "$(TOP_SETTINGS)" \
	  -i $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_CTS_INPUTS) \
	  -o $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  -- $(TOP_ORFS) do-cts
	@grep -h "^post_cts" $(TOP_LOGS)/4_1_cts.log

# the tree stage's repair again, on the balanced tree that the stage kept
# It writes 4_cts.odb and 4_cts.sdc but no stamp, so a later cts-top runs
# the whole stage.
.PHONY: cts-resume-top
cts-resume-top:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/cts_resume.tcl RUN_LOG_NAME_STEM=4_1_cts_resume
	cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb

# global route, with repair on its parasitics
grt-top: cts-top
	@$(TOP_STAGE) grt-top $(TOP_STAMPS)/grt \
	  -s "$(TOP_SETTINGS)" \
	  -i $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_ROUTE_INPUTS) \
	  -o $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc \
	  -- $(TOP_ORFS) do-5_1_grt

# gate of the detailed route
# The global route is timed one corner a session on its own parasitics. The
# detailed route starts with no overflow, neither in the last full route's
# table nor from an incremental route after it, setup at SS within 5% of the
# period (47 ps) and hold at FF at -15 ps or better. The ECO on the routed
# block takes what is left, so slew and capacitance pins are counted for it
# and do not stop the route.
# A port's hold counts from the register that the SDC's helper picks nearest
# the mean clock arrival when the SDC is read. Sign-off, the gate and the
# ECO read it one corner a session and pick that corner's register. The
# global route's repair loads both corners and times the SDC written after
# the tree, whose register was picked for both at once. In run top v1 that
# repair read hold +5.2 ps, and the gate read -11.2 ps at FF on 28
# endpoints behind bank_ready and scan_in ports. The ECO's fast sessions
# repair those, so the floor is -15 ps.
TOP_GRT_SETUP_FLOOR ?= -47
TOP_GRT_HOLD_FLOOR ?= -15
.PHONY: top-grt-gate
top-grt-gate:
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/vrs_top.mk top-corner-timing \
	  TOP_CORNER_ODB=$(TOP_RESULTS)/5_1_grt.odb TOP_CORNER_GRT=1
	@awk -v setup_floor=$(TOP_GRT_SETUP_FLOOR) -v hold_floor=$(TOP_GRT_HOLD_FLOOR) -f $(TOP_ROOT)/flow/vrs_top/grt_gate.awk \
	  $(TOP_LOGS)/5_1_grt.log $(TOP_WORK)/corner_timing_slow.txt $(TOP_WORK)/corner_timing_fast.txt

# planted cases of the gate: a clean global route passes, overflow left by
# an incremental route after the last full route fails, and a tile clk pin
# over the tile's clock edge fails
TOP_GATE_CASES := $(TOP_ROOT)/tests/cases/grt_gate
TOP_GATE_AWK = awk -v setup_floor=$(TOP_GRT_SETUP_FLOOR) -v hold_floor=$(TOP_GRT_HOLD_FLOOR) -f $(TOP_ROOT)/flow/vrs_top/grt_gate.awk
.PHONY: top-grt-gate-cases
top-grt-gate-cases:
	@mkdir -p $(TOP_WORK)/grt_gate_cases
	@cp $(TOP_GATE_CASES)/clean.log $(TOP_WORK)/grt_gate_cases/5_1_grt.log
	@$(TOP_GATE_AWK) $(TOP_WORK)/grt_gate_cases/5_1_grt.log $(TOP_GATE_CASES)/slow.txt $(TOP_GATE_CASES)/fast.txt \
	  || { echo "top-grt-gate-cases: the clean case failed"; exit 1; }
	@if $(TOP_GATE_AWK) $(TOP_WORK)/grt_gate_cases/5_1_grt.log $(TOP_GATE_CASES)/slow.txt $(TOP_GATE_CASES)/fast_edge.txt; then \
	  echo "top-grt-gate-cases: a tile clk pin over the edge passed"; exit 1; fi
	@cp $(TOP_GATE_CASES)/late_overflow.log $(TOP_WORK)/grt_gate_cases/5_1_grt.log
	@if $(TOP_GATE_AWK) $(TOP_WORK)/grt_gate_cases/5_1_grt.log $(TOP_GATE_CASES)/slow.txt $(TOP_GATE_CASES)/fast.txt; then \
	  echo "top-grt-gate-cases: overflow after the last full route passed"; exit 1; fi
	@echo "top-grt-gate-cases: the clean case passed and both planted faults failed"

# detailed routing, then fill cells
# The router runs on its own pinned thread count, the rest of the machine's
# cores; its result repeats at a fixed count.
TOP_ROUTE_CORES ?= 12
route-top: grt-top
	@$(TOP_STAGE) route-top $(TOP_STAMPS)/route \
	  -s "$(TOP_SETTINGS) ROUTE_CORES=$(TOP_ROUTE_CORES)" \
	  -i $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ROUTE_INPUTS) \
	  -o $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	  -- $(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/vrs_top.mk run-route-top

# The gate and the route are recipe lines of their own, because inside one
# quoted shell command the quoted list of cells that TOP_ORFS passes split
# into make targets, and ORFS then rebuilt synthesis.
.PHONY: run-route-top
run-route-top:
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/vrs_top.mk top-grt-gate
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, netlist, parasitics and GDS with the tile's merged
final-top: route-top gds-tile
	@$(TOP_STAGE) final-top $(TOP_STAMPS)/final \
	  -s "$(TOP_SETTINGS)" \
	  -i $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_ROUTE_INPUTS) $(TOP_TILE_GDS) \
	  -o $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc \
	     $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.gds \
	  -- $(TOP_ORFS) do-finish do-gds

# placed timing in mode func at both corners
top-timing: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/place_timing.tcl RUN_LOG_NAME_STEM=place_timing \
	  TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_MODE=func TIMING_REPORT=$(TOP_WORK)/place_timing.txt

# picture of the placed block for the documents
top-image: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/placed_image.tcl RUN_LOG_NAME_STEM=placed_image \
	  IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_RAW=$(TOP_WORK)/vrs_top_placed_raw.png QT_QPA_PLATFORM=offscreen
	convert $(TOP_WORK)/vrs_top_placed_raw.png -resize 1400x -colors 32 $(TOP_ROOT)/doc/images/vrs_top_placed.png
	@echo "top-image: wrote doc/images/vrs_top_placed.png ($$(stat -c %s $(TOP_ROOT)/doc/images/vrs_top_placed.png) bytes)"

# picture of the routed block for the documents
# The picture is of the timing ECO's final database, the block as signed.
TOP_IMAGE_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb
top-routed-image:
	@$(TOP_STAGE) top-routed-image $(TOP_STAMPS)/routed_image \
	  -s "$(TOP_SETTINGS)" \
	  -i $(TOP_IMAGE_ODB) $(TOP_ROOT)/flow/vrs_top/routed_image.tcl \
	  -o $(TOP_ROOT)/doc/images/vrs_top_routed.png \
	  -- $(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/vrs_top.mk run-top-routed-image

.PHONY: run-top-routed-image
run-top-routed-image:
	env IMAGE_ODB=$(TOP_IMAGE_ODB) IMAGE_RAW=$(TOP_WORK)/vrs_top_routed_raw.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 1 $(TOP_ROOT)/flow/vrs_top/routed_image.tcl
	convert $(TOP_WORK)/vrs_top_routed_raw.png -resize 1400x -colors 64 $(TOP_ROOT)/doc/images/vrs_top_routed.png
	@size=$$(stat -c %s $(TOP_ROOT)/doc/images/vrs_top_routed.png); \
	  echo "top-routed-image: wrote doc/images/vrs_top_routed.png ($$size bytes)"; \
	  test $$size -lt 300000 || { echo "top-routed-image: picture over 300 KB" >&2; exit 1; }

# floorplan check on the placed database
check-top-floorplan: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb

# The check must fail on a floorplan with planted faults, naming each one.
TOP_BAD_FAULTS = 'u_tile_5 is R0, expected MX' \
  'u_tile_1 outer edge is not' \
  'channel between u_tile_6 and u_tile_7 is' \
  'port bank_data[0] is not on the east edge' \
  'port bank_valid[6] is not beside the queue of bank 6' \
  'crossbar: 1 of' \
  'bank_2: 1 of' \
  'port exp_data[0] is not on the die edge beside its pin' \
  'buffer of port msk_mask[3] is not in the ring under its port' \
  'port scan_out[70] is neither at the west end nor on a die edge beside the tiles' \
  'region arbiters' \
  '1 instances unplaced'

check-top-floorplan-bad: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/tests/cases/top_floorplan_bad.tcl RUN_LOG_NAME_STEM=top_floorplan_bad \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb BAD_ODB=$(TOP_WORK)/bad_floorplan.odb > $(TOP_WORK)/top_floorplan_bad.log 2>&1
	@if $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan_bad \
	  CHECK_ODB=$(TOP_WORK)/bad_floorplan.odb > $(TOP_WORK)/check_top_floorplan_bad.log 2>&1; then \
	  echo "check-top-floorplan-bad: the check passed a faulty floorplan" >&2; exit 1; fi
	@for fault in $(TOP_BAD_FAULTS); do \
	  grep -qF "FAIL: $$fault" $(TOP_WORK)/check_top_floorplan_bad.log || { echo "check-top-floorplan-bad: not reported: $$fault" >&2; exit 1; }; \
	  echo "check-top-floorplan-bad: reported: $$fault"; \
	done

# ring and band separation on a database, and its planted case
TOP_RING_BAND_ODB ?= $(TOP_RESULTS)/3_place.odb
TOP_RING_BAND_CHECK = env CHECK_ODB=$(TOP_RING_BAND_ODB) openroad -no_init -exit -threads 1 $(TOP_ROOT)/scripts/check_ring_band.tcl

.PHONY: check-ring-band check-ring-band-bad
check-ring-band:
	$(TOP_RING_BAND_CHECK) > $(TOP_WORK)/check_ring_band.log 2>&1 || { tail -5 $(TOP_WORK)/check_ring_band.log; exit 1; }
	@grep "^ring_band:" $(TOP_WORK)/check_ring_band.log

TOP_SUPPLY_CHECK = env CHECK_ODB=$(TOP_RING_BAND_ODB) openroad -no_init -exit -threads 1 $(TOP_ROOT)/scripts/check_supply.tcl

.PHONY: check-supply-top check-supply-top-bad
check-supply-top:
	$(TOP_SUPPLY_CHECK) > $(TOP_WORK)/check_supply.log 2>&1 || { tail -5 $(TOP_WORK)/check_supply.log; exit 1; }
	@grep "^supply_check:" $(TOP_WORK)/check_supply.log

check-supply-top-bad:
	@if CHECK_PLANT=1 $(TOP_SUPPLY_CHECK) > $(TOP_WORK)/check_supply_bad.log 2>&1; then \
	  echo "MISS  supply_check passed a planted open supply pin" >&2; exit 1; fi
	@grep -q "supply_check: 1 supply pins unconnected: scan_en_band_root/VDD" $(TOP_WORK)/check_supply_bad.log \
	  || { echo "MISS  supply_check failed for another reason" >&2; tail -5 $(TOP_WORK)/check_supply_bad.log; exit 1; }
	@echo "SEEN  supply_check fails on a planted open supply pin"

check-ring-band-bad:
	@if CHECK_PLANT=1 $(TOP_RING_BAND_CHECK) > $(TOP_WORK)/check_ring_band_bad.log 2>&1; then \
	  echo "MISS  ring_band passed a planted crossing net" >&2; exit 1; fi
	@grep -q "ring_band: 1 nets join a port ring to the band: planted_crossing" $(TOP_WORK)/check_ring_band_bad.log \
	  || { echo "MISS  ring_band failed for another reason" >&2; tail -5 $(TOP_WORK)/check_ring_band_bad.log; exit 1; }
	@echo "SEEN  ring_band fails on a planted crossing net"

# spine scan chains of the placed block
# Chains 64 to 78 are on clk and 79 on pclk. Each fault must fail its own
# check of the chain script.
TOP_SCAN_CHECK = env CHAIN_DB=$(TOP_RESULTS)/3_place.odb CHAIN_PORTS=16 \
  CHAIN_LIST="$(shell seq 64 79)" CHAIN_CLOCKS="$(foreach chain,$(shell seq 64 78),clk) pclk" CHAIN_MAX=1000 \
  openroad -no_init -exit -threads $(TOP_NUM_CORES) $(TOP_ROOT)/flow/scripts/check_scan_chains.tcl
TOP_SCAN_FAULTS := break swap enable clock length

.PHONY: check-scan-top
check-scan-top: place-top
	$(TOP_SCAN_CHECK) > $(TOP_WORK)/check_scan_placed.log 2>&1 \
	  || (grep -E "^(PASS|FAIL)" $(TOP_WORK)/check_scan_placed.log; exit 1)
	@grep -E "^(PASS|FAIL)" $(TOP_WORK)/check_scan_placed.log
	@status=0; \
	for fault in $(TOP_SCAN_FAULTS); do \
	  CHAIN_FAULT=$$fault $(TOP_SCAN_CHECK) > $(TOP_WORK)/check_scan_$$fault.log 2>&1 || status=1; \
	  grep -E "^(SEEN|MISS)" $(TOP_WORK)/check_scan_$$fault.log || { echo "MISS  fault $$fault: no verdict"; status=1; }; \
	done; \
	exit $$status

# global route of the placed block, to confirm the band height
top-grt: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/band_route.tcl RUN_LOG_NAME_STEM=band_route \
	  ROUTE_ODB=$(TOP_RESULTS)/3_place.odb ROUTE_CONGESTION=$(TOP_WORK)/band_route_congestion.rpt

# feed points of the tile's M6 pins
top-feed-points: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/feed_points.tcl RUN_LOG_NAME_STEM=feed_points \
	  FEED_ODB=$(TOP_RESULTS)/3_place.odb FEED_POINTS=$(TOP_WORK)/tile_feed_points.csv

# tile power at the typical corner, from the placed tile
TOP_TILE_POWER := $(TOP_WORK)/tile_power.txt

top-tile-power:
	@test -f $(TOP_TILE_ODB) || { echo "top-tile-power: no tile database $(TOP_TILE_ODB)" >&2; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/tile_power.tcl RUN_LOG_NAME_STEM=tile_power \
	  TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TOP_TILE_SDC) TILE_POWER_REPORT=$(TOP_TILE_POWER)

# early IR estimate on the placed block
# EARLY_IR_POWER_TABLE and EARLY_IR_TILE_POWER_TABLE name the power tables
# of earlier sign-off runs of the block and the tile (power/instances.tsv),
# which hold the virus run's power per instance.
EARLY_IR_POWER_TABLE ?=
EARLY_IR_TILE_POWER_TABLE ?=
early-ir: place-top top-tile-power
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/early_ir.tcl RUN_LOG_NAME_STEM=early_ir \
	  IR_ODB=$(TOP_RESULTS)/3_place.odb IR_REPORT=$(TOP_WORK)/early_ir.txt TILE_POWER_REPORT=$(TOP_TILE_POWER) \
	  IR_POWER_TABLE=$(EARLY_IR_POWER_TABLE) IR_TILE_POWER_TABLE=$(EARLY_IR_TILE_POWER_TABLE)

# timing at each corner in a session of its own, on the tree's database or
# a later one (TOP_CORNER_ODB, with TOP_CORNER_SPEF_<corner> once extracted)
TOP_CORNER_ODB ?= $(TOP_RESULTS)/4_cts.odb
# With TOP_CORNER_GRT=1 and no SPEF, the parasitics come from the global
# route kept in TOP_CORNER_ODB, to judge a block before its detailed route.
TOP_CORNER_GRT ?= 0
.PHONY: top-corner-timing
top-corner-timing:
	@for corner in slow fast; do \
	  spef=$$(if [ $$corner = slow ]; then echo "$(TOP_CORNER_SPEF_slow)"; else echo "$(TOP_CORNER_SPEF_fast)"; fi); \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/corner_timing.tcl RUN_LOG_NAME_STEM=corner_timing_$$corner \
	    CORNER_NAME=$$corner CORNER_ODB=$(TOP_CORNER_ODB) TOP_SDC_FILE=$(TOP_ROOT)/constraints/vrs_top.sdc \
	    TILE_SDC_FILE=$(TOP_TILE_SDC) \
	    CORNER_SPEF=$$spef CORNER_GLOBAL_ROUTE=$(TOP_CORNER_GRT) > $(TOP_WORK)/corner_timing_$$corner.txt 2>&1 \
	    || { tail -20 $(TOP_WORK)/corner_timing_$$corner.txt; exit 1; }; \
	  grep "^corner_timing:" $(TOP_WORK)/corner_timing_$$corner.txt; \
	done

# sign-off's supply sources at the bumps, from the outline's settings
TOP_SETTING = $(shell sed -n 's/^export $(1) ?= //p' $(TOP_CONFIG))
.PHONY: feed-top
feed-top:
	tclsh $(TOP_ROOT)/flow/vrs_top/bump_sources.tcl $(TOP_VIEWS)/vrs_tile.lef $(call TOP_SETTING,TOP_BAND_HEIGHT) \
	  $(call TOP_SETTING,TOP_STRIP_WIDTH) $(call TOP_SETTING,TOP_EDGE_MARGIN) $(TOP_ROOT)/signoff/vrs_top.sources.toml

# router violations by place, on the last report the router wrote
TOP_DRC_REPORT ?= $(lastword $(sort $(wildcard $(TOP_WORK)/reports/asap7/vrs_top/base/5_route_drc.rpt*)))
TOP_DRC_ARGS = $(TOP_VIEWS)/vrs_tile.lef $(call TOP_SETTING,TOP_BAND_HEIGHT) $(call TOP_SETTING,TOP_STRIP_WIDTH) \
  $(call TOP_SETTING,TOP_EDGE_MARGIN) $(call TOP_SETTING,TOP_CROSSBAR_HEIGHT)
.PHONY: top-drc-places top-drc-places-cases
top-drc-places:
	tclsh $(TOP_ROOT)/flow/vrs_top/drc_places.tcl $(TOP_DRC_REPORT) $(TOP_DRC_ARGS)

# the sorter on a sample report and on one with an unreadable line
top-drc-places-cases:
	@tclsh $(TOP_ROOT)/flow/vrs_top/drc_places.tcl $(TOP_ROOT)/tests/cases/drc_places_sample.rpt $(TOP_DRC_ARGS) \
	  | grep -q "^crossbar  *1 " && echo "PASS  sample report: one violation in the crossbar" \
	  || { echo "MISS  sample report not sorted as written"; exit 1; }
	@if tclsh $(TOP_ROOT)/flow/vrs_top/drc_places.tcl $(TOP_ROOT)/tests/cases/drc_places_garbled.rpt $(TOP_DRC_ARGS) \
	  > /dev/null 2>&1; then echo "MISS  garbled report passed"; exit 1; \
	  else echo "SEEN  garbled report fails"; fi

# ring delay against the tile's budgets at SS and FF, one corner a session
# It reads the placed ring with placement parasitics, or a routed ring with
# its SPEF (TOP_RING_SPEF), and fails on any edge port or scan_en branch
# outside the delay that the tile's SDC assumes. The planted case makes one
# port slow and must fail.
TOP_RING_ODB ?= $(TOP_RESULTS)/3_place.odb
TOP_RING_SPEF ?=
TOP_RING_NAME ?= ring_delay
TOP_RING_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/ring_delay.tcl \
  RING_ODB=$(TOP_RING_ODB) RING_SPEF=$(TOP_RING_SPEF) TOP_SDC_FILE=$(TOP_ROOT)/constraints/vrs_top.sdc \
  TILE_SDC_FILE=$(TOP_ROOT)/constraints/vrs_tile.sdc SIGNOFF_MODE=shift
.PHONY: top-ring-delay top-ring-delay-bad top-ring-trial
top-ring-delay:
	@status=0; \
	for corner in slow fast; do \
	  $(TOP_RING_RUN) RUN_LOG_NAME_STEM=$(TOP_RING_NAME)_$$corner CORNER_NAME=$$corner \
	    RING_REPORT=$(TOP_WORK)/$(TOP_RING_NAME)_$$corner.misses \
	    > $(TOP_WORK)/$(TOP_RING_NAME)_$$corner.txt 2>&1 || status=1; \
	  grep "^ring_delay:\|^Error" $(TOP_WORK)/$(TOP_RING_NAME)_$$corner.txt; \
	done; \
	exit $$status

top-ring-delay-bad:
	@if $(TOP_RING_RUN) RUN_LOG_NAME_STEM=ring_delay_bad CORNER_NAME=slow RING_PLANT=1 \
	    > $(TOP_WORK)/ring_delay_bad.txt 2>&1; then \
	  grep "^ring_delay:" $(TOP_WORK)/ring_delay_bad.txt; echo "MISS  planted slow port passed"; exit 1; \
	fi; \
	if grep -q "^ring_delay: planted a slow port at \(.*\)" $(TOP_WORK)/ring_delay_bad.txt && \
	   grep "ports outside the tile's budget, such as" $(TOP_WORK)/ring_delay_bad.txt | \
	     grep -qF "$$(sed -n 's/^ring_delay: planted a slow port at //p' $(TOP_WORK)/ring_delay_bad.txt) "; then \
	  echo "SEEN  planted slow port $$(sed -n 's/^ring_delay: planted a slow port at //p' $(TOP_WORK)/ring_delay_bad.txt) fails the ring check"; \
	else \
	  tail -5 $(TOP_WORK)/ring_delay_bad.txt; echo "MISS  the check failed without naming the planted port"; exit 1; \
	fi

# detailed-route trial of one tile's ring on the placed block
TOP_RING_TILE ?= u_tile_1
top-ring-trial:
	mkdir -p $(TOP_WORK)/ring_trial
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/ring_trial.tcl RUN_LOG_NAME_STEM=ring_trial \
	  TRIAL_ODB=$(TOP_RING_ODB) TRIAL_TILE=$(TOP_RING_TILE) TRIAL_DIR=$(TOP_WORK)/ring_trial TOP_FLOW_DIR=$(TOP_ROOT)/flow/vrs_top
	@grep "^ring_trial:\|Number of violations\|Total wire length on LAYER M[1-7] " $(TOP_WORK)/logs/asap7/vrs_top/base/ring_trial.log | tail -20

# worst routed paths and slew violations at one corner
# Reads any routed database with its extraction, by default the block's
# final one. Sign-off's own database and SPEF can be given instead, since
# the script takes the SPEF's divider from its header.
TOP_ECO_CORES ?= 3
TOP_PATH_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_PATH_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_PATH_CORNER ?= slow
TOP_PATH_NAME ?= path_read_$(TOP_PATH_CORNER)
.PHONY: top-path-read
top-path-read:
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) run RUN_SCRIPT=$(TOP_ROOT)/flow/vrs_top/path_read.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_PATH_NAME) PATH_CORNER=$(TOP_PATH_CORNER) \
	  PATH_ODB=$(TOP_PATH_ODB) PATH_SPEF=$(TOP_PATH_SPEF) TOP_SDC_FILE=$(TOP_ROOT)/constraints/vrs_top.sdc \
	  PATH_REPORT=$(TOP_WORK)/$(TOP_PATH_NAME).txt > $(TOP_WORK)/$(TOP_PATH_NAME).log 2>&1 \
	  || { tail -20 $(TOP_WORK)/$(TOP_PATH_NAME).log; exit 1; }
	@grep "^path_read:" $(TOP_WORK)/$(TOP_PATH_NAME).log

# timing ECO on the routed block
# Each round repairs slew, setup and SS hold in a session with the slow
# corner alone, then hold at FF in one with the fast corner alone, the
# tiles' inputs included, in mode func and then, where its check fails, in
# mode shift. Each routes the nets it changed globally. The repaired block
# is then routed in full by the route stage's own steps and extracted, or
# its changed nets are routed against the held wires of all others
# (eco_route.tcl, step route), spliced back into the block and extracted
# (step splice). Before the first round and after each, a check session at
# each corner in each sign-off mode counts the failing endpoints and reads
# the worst slacks and the slew pins. A round is taken only if its full
# route leaves no router violation and it reads no worse than its input.
# Rounds stop when all four views read no failing
# endpoint, when a round changes no net or is not taken, or after
# TOP_ECO_ROUNDS. Slack that is still short does not stop the stage, since
# sign-off judges it, unless no round was taken and the input itself reads
# failing endpoints. A route with an unwired net or an antenna violation,
# or a parasitics read that drops a net or warns, does.
# The input is the routed block with its extraction (the final stage's by
# default, or the clock ECO's). The output is the flow variant eco's
# 6_1_fill.odb with an extraction per corner, from which ORFS writes the
# variant's final database, netlist, SPEF and GDS (TOP_ECO_FINAL).
TOP_ECO_AFTER ?= final-top
TOP_ECO_INPUT ?= $(TOP_RESULTS)/6_final.odb
TOP_ECO_INPUT_SDC ?= $(patsubst %.odb,%.sdc,$(TOP_ECO_INPUT))
TOP_ECO_INPUT_SPEF ?= $(patsubst %.odb,%.spef,$(TOP_ECO_INPUT))
TOP_ECO_THREADS ?= 4
TOP_ECO_ROUNDS ?= 3
TOP_ECO_SETUP_ITERATIONS ?= 600
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_PROTECT_MARGIN ?= 20
TOP_ECO_ROUTE_ITERATIONS ?= 12
TOP_ECO_ROUTE_RETRIES ?= 2
TOP_ECO_RELEASE_MARGIN ?= 0
# The changed nets' route against held wires did not converge on this block
# (run q5), so the repaired block is routed in full by default, as the
# route stage routes it. With TOP_ECO_ROUTE_MODE = incremental the changed
# nets are routed first, and a route that does not end clean falls back to
# the full route.
TOP_ECO_ROUTE_MODE ?= full
# Repairs run in mode func alone. The stage's own shift session at FF reads
# hold misses into the tiles' ports that sign-off's shift timing does not
# (run u1: 1,197 against none), and its repair put hold buffers on 1,663
# ring nets, which the legalizer, fenced out of the ring, took into the
# band. Sign-off's shift misses at FF were the func ones. Both modes are
# still checked.
TOP_ECO_REPAIR_MODES ?= func
TOP_ECO_HOLD_REACH ?= 2
TOP_ECO_FINAL ?= do-6_report do-gds
TOP_ECO_VARIANT := eco
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/vrs_top/$(TOP_ECO_VARIANT)
TOP_ECO_LOGS := $(TOP_WORK)/logs/asap7/vrs_top/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS := $(TOP_WORK)/reports/asap7/vrs_top/$(TOP_ECO_VARIANT)
TOP_ECO_INPUTS = $(TOP_ROOT)/constraints/vrs_top.sdc $(TOP_SDC_HELPER) $(TOP_CONFIG) $(TOP_ROOT)/flow/vrs_top/config_route.mk \
  $(addprefix $(TOP_ROOT)/flow/vrs_top/,eco.tcl eco_load.tcl eco_route.tcl eco_compare.tcl grt_layers.tcl grt_check.tcl \
    ring_band.tcl route_layers.tcl scan_en_feed.tcl tile_repeaters.tcl clock_groups.tcl) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/,setRC.tcl fastroute.tcl rcx_patterns.rules) \
  $(TOP_VIEW_FILES) $(TOP_FLOW_SCRIPTS)
TOP_ECO_SETTINGS = $(TOP_SETTINGS) ECO_THREADS=$(TOP_ECO_THREADS) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
  ECO_SETUP_ITERATIONS=$(TOP_ECO_SETUP_ITERATIONS) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_PROTECT_MARGIN=$(TOP_ECO_PROTECT_MARGIN) ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
  ECO_ROUTE_RETRIES=$(TOP_ECO_ROUTE_RETRIES) ECO_RELEASE_MARGIN=$(TOP_ECO_RELEASE_MARGIN) ECO_HOLD_REACH=$(TOP_ECO_HOLD_REACH) ECO_FINAL=$(TOP_ECO_FINAL) \
  ECO_ROUTE_MODE=$(TOP_ECO_ROUTE_MODE) ROUTE_CORES=$(TOP_ROUTE_CORES) ECO_REPAIR_MODES=$(TOP_ECO_REPAIR_MODES)
TOP_ECO_OUTPUTS = $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc \
  $(TOP_ECO_RESULTS)/6_eco_slow.spef $(TOP_ECO_RESULTS)/6_eco_fast.spef \
  $(if $(TOP_ECO_FINAL),$(addprefix $(TOP_ECO_RESULTS)/,6_final.odb 6_final.spef 6_final.gds))

.PHONY: eco-top
eco-top: $(TOP_ECO_AFTER)
	@$(TOP_STAGE) eco-top $(TOP_STAMPS)/eco \
	  -s "$(TOP_ECO_SETTINGS)" \
	  -i $(TOP_ECO_INPUT) $(TOP_ECO_INPUT_SDC) $(TOP_ECO_INPUT_SPEF) $(TOP_ECO_INPUTS) \
	  -o $(TOP_ECO_OUTPUTS) \
	  -- $(MAKE) --no-print-directory $(addprefix -f ,$(MAKEFILE_LIST)) run-eco-top
	@cat $(TOP_ECO_RESULTS)/6_eco_summary.txt

# One session of the ECO. The arguments that follow name its script and
# settings, and its log is ORFS's own under the variant's logs.
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) NUM_CORES=$(TOP_ECO_THREADS)
TOP_ECO_SESSION = $(TOP_ECO_ORFS) run TOP_SDC_FILE=$(TOP_ROOT)/constraints/vrs_top.sdc \
  ECO_TOUCHED=$(TOP_ECO_RESULTS)/6_eco_touched.txt ECO_CELLS=$(TOP_ECO_RESULTS)/6_eco_cells.txt \
  ECO_PROTECTED=$(TOP_ECO_RESULTS)/6_eco_protected.txt \
  ECO_SETUP_ITERATIONS=$(TOP_ECO_SETUP_ITERATIONS) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_PROTECT_MARGIN=$(TOP_ECO_PROTECT_MARGIN) ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
  ECO_ROUTE_RETRIES=$(TOP_ECO_ROUTE_RETRIES) ECO_RELEASE_MARGIN=$(TOP_ECO_RELEASE_MARGIN) ECO_HOLD_REACH=$(TOP_ECO_HOLD_REACH)
TOP_ECO_REPAIR = $(TOP_ROOT)/flow/vrs_top/eco.tcl
TOP_ECO_ROUTE = $(TOP_ROOT)/flow/vrs_top/eco_route.tcl
TOP_ECO_FAILED = { echo "eco-top: session $$stem failed"; tail -20 $(TOP_ECO_LOGS)/$$stem.log; exit 1; }

# Checks read the four sign-off views of a round's database, which has no
# changed net left unrouted. Each view's reading goes to the round's
# readings file and its count of failing endpoints to failing_MODE_CORNER.
# A reading missing from a log stops the stage.
TOP_ECO_CHECK = \
  clean=1; readings=$(TOP_ECO_RESULTS)/6_eco_$${round}_readings.txt; rm -f $$readings; \
  for mode in func shift; do \
    for corner in slow fast; do \
      stem=6_eco_$${round}_check_$${mode}_$$corner; spef=$$(eval echo \$$spef_$$corner); \
      $(TOP_ECO_SESSION) RUN_SCRIPT=$(TOP_ECO_REPAIR) RUN_LOG_NAME_STEM=$$stem SIGNOFF_MODE=$$mode \
        ECO_TOUCHED=$(TOP_ECO_RESULTS)/6_eco_unchanged.txt ECO_CELLS=$(TOP_ECO_RESULTS)/6_eco_unchanged.txt \
        ECO_CORNER=$$corner ECO_ROUND=$$round ECO_REPAIR=0 ECO_INPUT=$$input ECO_SPEF=$$spef \
        > /dev/null 2>&1 || $(TOP_ECO_FAILED); \
      grep -h "^eco round $$round before" $(TOP_ECO_LOGS)/$$stem.log | tee -a $(TOP_ECO_RESULTS)/6_eco_summary.txt; \
      reading=$$(sed -n "s/^eco: round $$round \($$mode $$corner failing .*\)/\1/p" $(TOP_ECO_LOGS)/$$stem.log); \
      if [ -z "$$reading" ]; then echo "eco-top: $$stem left no reading of its checks" >&2; exit 1; fi; \
      echo "$$reading" >> $$readings; \
      failing=$$(echo "$$reading" | cut -d' ' -f4); \
      eval failing_$${mode}_$$corner=$$failing; \
      if [ "$$failing" != 0 ]; then clean=0; fi; \
    done; \
  done

# A round repairs in each sign-off view that failed its check, mode func
# first. The func session at SS always runs, since it lists the endpoints
# near their setup limit for the hold repairs. Each session reads the one
# before it, and each writes the DEF and guides that the route reads.
TOP_ECO_ROUND = \
  database=$$input; \
  for mode in $(TOP_ECO_REPAIR_MODES); do \
    for corner in slow fast; do \
      if [ "$$mode$$corner" != funcslow ] && [ "$$(eval echo \$$failing_$${mode}_$$corner)" = 0 ]; then continue; fi; \
      stem=6_eco_$${round}_$${mode}_$$corner; spef=$$(eval echo \$$spef_$$corner); \
      echo "eco-top: round $$round, repair in mode $$mode at the $$corner corner"; \
      $(TOP_ECO_SESSION) RUN_SCRIPT=$(TOP_ECO_REPAIR) RUN_LOG_NAME_STEM=$$stem SIGNOFF_MODE=$$mode \
        ECO_CORNER=$$corner ECO_ROUND=$$round ECO_REPAIR=1 ECO_INPUT=$$database ECO_SPEF=$$spef \
        ECO_OUTPUT=$(TOP_ECO_RESULTS)/$$stem.odb ECO_CONGESTION_REPORT=$(TOP_ECO_REPORTS)/$$stem.congestion.rpt \
        ECO_DEF_OUTPUT=$(TOP_ECO_RESULTS)/6_eco_$${round}_repaired.def \
        ECO_GUIDES_OUTPUT=$(TOP_ECO_RESULTS)/6_eco_$${round}_repaired.guide > /dev/null 2>&1 || $(TOP_ECO_FAILED); \
      grep -h "^eco" $(TOP_ECO_LOGS)/$$stem.log; \
      database=$(TOP_ECO_RESULTS)/$$stem.odb; \
    done; \
  done

# A round's database is taken only if none of its checks reads worse than
# the same check on its input (eco_compare.tcl). A round that reads worse
# leaves its input as the stage's result and ends the rounds, because the
# next round would start from the same database.
TOP_ECO_TAKE = \
  tclsh $(TOP_ROOT)/flow/vrs_top/eco_compare.tcl $(TOP_ECO_RESULTS)/6_eco_$${taken}_readings.txt \
    $(TOP_ECO_RESULTS)/6_eco_$${round}_readings.txt > $(TOP_ECO_RESULTS)/6_eco_$${round}_compare.txt; \
  verdict=$$?; \
  tee -a $(TOP_ECO_RESULTS)/6_eco_summary.txt < $(TOP_ECO_RESULTS)/6_eco_$${round}_compare.txt; \
  case $$verdict in \
    0) taken=$$round; echo "eco-top: round $$round reads no worse than its input, taken" | tee -a $(TOP_ECO_RESULTS)/6_eco_summary.txt ;; \
    3) echo "eco-top: round $$round reads worse than its input, not taken" | tee -a $(TOP_ECO_RESULTS)/6_eco_summary.txt; \
       input=$$kept; spef_slow=$$kept_slow; spef_fast=$$kept_fast ;; \
    *) echo "eco-top: the comparison of round $$round with its input did not run" >&2; exit 1 ;; \
  esac

# The full route is the route stage's own. The round's repaired block,
# without its signal wires, and the input's SDC become the ECO variant's
# 4_cts.odb and 4_cts.sdc. ORFS's global route step then runs with the
# stage's hooks (grt_layers.tcl ahead of it, grt_check.tcl's repair and
# ring-band check after it) on grt-top's thread count, and its detailed
# route step with the stage's arguments on TOP_ROUTE_CORES threads. Each
# round's copy of their logs keeps the round's name, since the next round
# writes ORFS's own again. A global route log without both hooks' last
# lines stops the stage. The last session fills, checks and extracts.
TOP_ECO_FULL_ROUTE = \
  echo "eco-top: round $$round, full route with the route stage's steps"; \
  rm -f $(addprefix $(TOP_ECO_RESULTS)/,4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb route.guide); \
  stem=6_eco_$${round}_unroute; \
  $(TOP_ECO_SESSION) RUN_SCRIPT=$(TOP_ECO_ROUTE) RUN_LOG_NAME_STEM=$$stem ECO_STEP=unroute \
    ECO_REPAIRED_ODB=$$database ECO_UNROUTED_ODB=$(TOP_ECO_RESULTS)/4_cts.odb > /dev/null 2>&1 || $(TOP_ECO_FAILED); \
  grep -h "^eco_route" $(TOP_ECO_LOGS)/$$stem.log; \
  cp $(TOP_ECO_INPUT_SDC) $(TOP_ECO_RESULTS)/4_cts.sdc; \
  stem=5_1_grt; \
  $(TOP_ECO_ORFS) NUM_CORES=$(TOP_NUM_CORES) do-5_1_grt > /dev/null 2>&1 || $(TOP_ECO_FAILED); \
  cp $(TOP_ECO_LOGS)/5_1_grt.log $(TOP_ECO_LOGS)/6_eco_$${round}_5_1_grt.log; \
  grep -h "^grt_layers\|^grt_check\|^ring_band" $(TOP_ECO_LOGS)/5_1_grt.log; \
  if ! grep -q "^grt_layers: ring fence over" $(TOP_ECO_LOGS)/5_1_grt.log \
    || ! grep -q "^grt_check: ring fence removed" $(TOP_ECO_LOGS)/5_1_grt.log; then \
    echo "eco-top: round $$round, the global route ran without the route stage's hooks" >&2; exit 1; fi; \
  stem=5_2_route; \
  $(TOP_ECO_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route > /dev/null 2>&1 || $(TOP_ECO_FAILED); \
  cp $(TOP_ECO_LOGS)/5_2_route.log $(TOP_ECO_LOGS)/6_eco_$${round}_5_2_route.log; \
  stem=6_eco_$${round}_full; \
  $(TOP_ECO_SESSION) RUN_SCRIPT=$(TOP_ECO_ROUTE) RUN_LOG_NAME_STEM=$$stem ECO_STEP=full \
    ECO_ROUTED_ODB=$(TOP_ECO_RESULTS)/5_2_route.odb ECO_ROUTE_LOG=$(TOP_ECO_LOGS)/6_eco_$${round}_5_2_route.log \
    ECO_OUTPUT=$(TOP_ECO_RESULTS)/6_eco_$${round}.odb \
    ECO_SPEF_SLOW=$(TOP_ECO_RESULTS)/6_eco_$${round}_slow.spef ECO_SPEF_FAST=$(TOP_ECO_RESULTS)/6_eco_$${round}_fast.spef \
    > /dev/null 2>&1 || $(TOP_ECO_FAILED)

# With no round taken the input is the stage's result, and the final
# database, SPEF and GDS are still written from it, so that sign-off and the
# hand-off read the best routed block. Its misses stay in the summary and in
# sign-off's slack.
.PHONY: run-eco-top
run-eco-top:
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) $(TOP_ECO_REPORTS)
	rm -f $(TOP_ECO_RESULTS)/6_eco_summary.txt $(TOP_ECO_OUTPUTS)
	@input=$(TOP_ECO_INPUT); spef_slow=$(TOP_ECO_INPUT_SPEF); spef_fast=$(TOP_ECO_INPUT_SPEF); round=0; taken=0; \
	while :; do \
	  echo "eco-top: round $$round, checks"; \
	  $(TOP_ECO_CHECK); \
	  if [ $$round = 0 ]; then input_clean=$$clean; else $(TOP_ECO_TAKE); fi; \
	  if [ $$taken != $$round ]; then break; fi; \
	  if [ $$clean = 1 ]; then echo "eco-top: round $$round reads no failing endpoint" | tee -a $(TOP_ECO_RESULTS)/6_eco_summary.txt; break; fi; \
	  if [ $$round -ge $(TOP_ECO_ROUNDS) ]; then \
	    echo "eco-top: slack still short after $$round rounds" | tee -a $(TOP_ECO_RESULTS)/6_eco_summary.txt; break; fi; \
	  kept=$$input; kept_slow=$$spef_slow; kept_fast=$$spef_fast; \
	  round=$$((round + 1)); \
	  rm -f $(TOP_ECO_RESULTS)/6_eco_touched.txt $(TOP_ECO_RESULTS)/6_eco_cells.txt $(TOP_ECO_RESULTS)/6_eco_protected.txt; \
	  $(TOP_ECO_ROUND); \
	  if [ ! -s $(TOP_ECO_RESULTS)/6_eco_touched.txt ]; then \
	    echo "eco-top: round $$round changed no net" | tee -a $(TOP_ECO_RESULTS)/6_eco_summary.txt; break; fi; \
	  routed=full; \
	  if [ "$(TOP_ECO_ROUTE_MODE)" = incremental ]; then \
	    stem=6_eco_$${round}_route; echo "eco-top: round $$round, detailed route of the changed nets"; \
	    if $(TOP_ECO_SESSION) RUN_SCRIPT=$(TOP_ECO_ROUTE) RUN_LOG_NAME_STEM=$$stem ECO_STEP=route \
	      ECO_DEF=$(TOP_ECO_RESULTS)/6_eco_$${round}_repaired.def ECO_ROUTED_DEF=$(TOP_ECO_RESULTS)/6_eco_$${round}_routed.def \
	      ECO_GUIDES=$(TOP_ECO_RESULTS)/6_eco_$${round}_repaired.guide ECO_SCRATCH_GUIDES=$(TOP_ECO_RESULTS)/6_eco_$${round}_routed.guide \
	      ECO_DRC_REPORT=$(TOP_ECO_REPORTS)/6_eco_$${round}_route_drc.rpt > /dev/null 2>&1; then routed=incremental; \
	    else echo "eco-top: round $$round, the changed nets' route did not end clean, the full route follows"; fi; \
	    grep -h "^eco_route" $(TOP_ECO_LOGS)/$$stem.log; \
	  fi; \
	  if [ $$routed = incremental ]; then \
	    stem=6_eco_$${round}_splice; echo "eco-top: round $$round, splice and extraction"; \
	    $(TOP_ECO_SESSION) RUN_SCRIPT=$(TOP_ECO_ROUTE) RUN_LOG_NAME_STEM=$$stem ECO_STEP=splice \
	      ECO_DEF=$(TOP_ECO_RESULTS)/6_eco_$${round}_repaired.def ECO_ROUTED_DEF=$(TOP_ECO_RESULTS)/6_eco_$${round}_routed.def \
	      ECO_SPLICED_DEF=$(TOP_ECO_RESULTS)/6_eco_$${round}_spliced.def ECO_OUTPUT=$(TOP_ECO_RESULTS)/6_eco_$${round}.odb \
	      ECO_SPEF_SLOW=$(TOP_ECO_RESULTS)/6_eco_$${round}_slow.spef ECO_SPEF_FAST=$(TOP_ECO_RESULTS)/6_eco_$${round}_fast.spef \
	      > /dev/null 2>&1 || $(TOP_ECO_FAILED); \
	  else \
	    $(TOP_ECO_FULL_ROUTE); \
	  fi; \
	  grep -h "^eco_route" $(TOP_ECO_LOGS)/$$stem.log; \
	  if [ $$routed = full ]; then \
	    violations=$$(sed -n 's/^eco_route: full route leaves \([0-9]*\) router violations$$/\1/p' $(TOP_ECO_LOGS)/$$stem.log); \
	    if [ -z "$$violations" ]; then echo "eco-top: round $$round, no router violation count in $$stem.log" >&2; exit 1; fi; \
	    if [ $$violations != 0 ]; then \
	      echo "eco-top: round $$round leaves $$violations router violations, not taken" | tee -a $(TOP_ECO_RESULTS)/6_eco_summary.txt; \
	      break; \
	    fi; \
	  fi; \
	  input=$(TOP_ECO_RESULTS)/6_eco_$${round}.odb; \
	  spef_slow=$(TOP_ECO_RESULTS)/6_eco_$${round}_slow.spef; spef_fast=$(TOP_ECO_RESULTS)/6_eco_$${round}_fast.spef; \
	done; \
	echo "eco-top: $$taken rounds taken, the stage's result is $$(basename $$input)" | tee -a $(TOP_ECO_RESULTS)/6_eco_summary.txt; \
	cp $$input $(TOP_ECO_RESULTS)/6_1_fill.odb; cp $(TOP_ECO_INPUT_SDC) $(TOP_ECO_RESULTS)/6_1_fill.sdc; \
	cp $(TOP_ECO_INPUT_SDC) $(TOP_ECO_RESULTS)/6_final.sdc; \
	cp $$spef_slow $(TOP_ECO_RESULTS)/6_eco_slow.spef; cp $$spef_fast $(TOP_ECO_RESULTS)/6_eco_fast.spef; \
	if [ $$taken = 0 ] && [ $$input_clean = 0 ]; then \
	  echo "eco-top: no round taken, and the input reads failing endpoints" | tee -a $(TOP_ECO_RESULTS)/6_eco_summary.txt; fi
	$(if $(TOP_ECO_FINAL),$(TOP_ECO_ORFS) $(TOP_ECO_FINAL))

# the parasitics check on faulty copies of the input's extraction
# Each copy must stop a check session, with the fault's own message.
TOP_ECO_CASES := $(TOP_WORK)/eco_spef_cases
.PHONY: eco-top-spef-cases
eco-top-spef-cases:
	mkdir -p $(TOP_ECO_CASES) $(TOP_ECO_LOGS)
	tclsh $(TOP_ROOT)/tests/cases/eco_spef_faults.tcl $(TOP_ECO_INPUT_SPEF) $(TOP_ECO_CASES)
	@status=0; \
	for fault in removed clash; do \
	  case $$fault in removed) expect="routed nets without parasitics" ;; clash) expect="STA-1652" ;; esac; \
	  stem=eco_spef_$$fault; \
	  if $(TOP_ECO_SESSION) RUN_SCRIPT=$(TOP_ECO_REPAIR) RUN_LOG_NAME_STEM=$$stem \
	      ECO_TOUCHED=$(TOP_ECO_CASES)/unchanged.txt ECO_CELLS=$(TOP_ECO_CASES)/unchanged.txt \
	      ECO_CORNER=slow ECO_ROUND=case ECO_REPAIR=0 ECO_INPUT=$(TOP_ECO_INPUT) ECO_SPEF=$(TOP_ECO_CASES)/$$fault.spef \
	      > /dev/null 2>&1; then \
	    echo "MISS  $$fault.spef: the session read it"; status=1; \
	  elif grep -q "$$expect" $(TOP_ECO_LOGS)/$$stem.log; then \
	    echo "SEEN  $$fault.spef: $$(grep -m1 '^Error' $(TOP_ECO_LOGS)/$$stem.log)"; \
	  else \
	    echo "MISS  $$fault.spef: stopped without \"$$expect\""; status=1; \
	  fi; \
	done; \
	exit $$status

# the round comparison on planted readings
# The input takes run u1's setup, hold and slew pins in mode func before
# its ECO, and its other values are arbitrary. The worse readings are run
# u1's after the ECO's full route, planted in one view each. A round that
# reads better, equal or worse only where the comparison does not judge
# must be taken, each worse reading must keep its round out, and a garbled
# or missing reading must stop the comparison.
TOP_ECO_COMPARE_CASES := $(TOP_WORK)/eco_compare_cases
.PHONY: eco-top-compare-cases
eco-top-compare-cases:
	@mkdir -p $(TOP_ECO_COMPARE_CASES)
	@cd $(TOP_ECO_COMPARE_CASES) && \
	printf '%s\n' "func slow failing 12 setup -5.1 hold 20.0 slew 19 capacitance 0" \
	  "func fast failing 3 setup 80.0 hold -1.3 slew 0 capacitance 0" \
	  "shift slow failing 0 setup 12.0 hold 25.0 slew 19 capacitance 0" \
	  "shift fast failing 2 setup 90.0 hold -1.3 slew 0 capacitance 0" > input.txt && \
	cp input.txt equal.txt && \
	sed 's/setup -5.1 hold 20.0 slew 19/setup -4.3 hold 20.0 slew 3/; s/hold -1.3/hold 5.0/' input.txt > better.txt && \
	sed 's/^func fast failing 3 setup 80.0/func fast failing 3 setup 60.0/' input.txt > fast_setup.txt && \
	sed 's/^shift slow failing 0 setup 12.0/shift slow failing 0 setup 9.0/' input.txt > positive.txt && \
	sed 's/^func slow failing 12 setup -5.1/func slow failing 40 setup -120.5/' input.txt > setup.txt && \
	sed 's/^shift fast failing 2 setup 90.0 hold -1.3/shift fast failing 5 setup 90.0 hold -3.2/' input.txt > hold.txt && \
	sed 's/^func slow \(.*\) slew 19/func slow \1 slew 104/' input.txt > slew.txt && \
	sed 's/ hold -1.3//' input.txt > garbled.txt && \
	sed '$$d' input.txt > missing.txt
	@cd $(TOP_ECO_COMPARE_CASES); status=0; \
	expect() { \
	  tclsh $(TOP_ROOT)/flow/vrs_top/eco_compare.tcl input.txt $$1.txt > $$1.out 2>&1; verdict=$$?; \
	  if [ $$verdict != $$2 ] || ! grep -qF "$$3" $$1.out || [ "$$(grep -c ', worse$$' $$1.out)" != $$4 ]; then \
	    echo "MISS  $$1: status $$verdict, expected $$2 with \"$$3\""; status=1; \
	  elif [ $$2 = 0 ]; then echo "PASS  $$1: taken"; \
	  else echo "SEEN  $$1: $$(grep -F "$$3" $$1.out)"; fi; \
	}; \
	expect equal 0 "func slow worst setup -5.1 -> -5.1 ps, no worse" 0; \
	expect better 0 "func slow worst setup -5.1 -> -4.3 ps, no worse" 0; \
	expect fast_setup 0 "func fast worst hold -1.3 -> -1.3 ps, no worse" 0; \
	expect positive 0 "shift slow worst setup 12.0 -> 9.0 ps, no worse" 0; \
	expect setup 3 "func slow worst setup -5.1 -> -120.5 ps, worse" 1; \
	expect hold 3 "shift fast worst hold -1.3 -> -3.2 ps, worse" 1; \
	expect slew 3 "func slow slew pins 19 -> 104, worse" 1; \
	expect garbled 2 "unread line in garbled.txt" 0; \
	expect missing 2 "missing.txt has no reading of shift fast" 0; \
	exit $$status
