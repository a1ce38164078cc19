# Render tile flow targets

TILE_WORK := $(CURDIR)/build/vrs_tile
TILE_CONFIG := $(CURDIR)/flow/vrs_tile/config.mk
TILE_RESULTS := $(TILE_WORK)/results/asap7/vrs_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/vrs_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 is barred because it has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis, placement and the stages up to the final database run on six
# threads, whatever NUM_CORES says, so that a stage repeats exactly and its
# stamp holds.
TILE_CORES := 6

TILE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(TILE_CORES) \
  DONT_USE_CELLS="$(TILE_DONT_USE)"

TILE_STAGE := flow/scripts/stage.sh

# TILE_OVERRIDES passes further ORFS settings for trials, and is hashed with
# the stage settings.

# stage inputs
TILE_RTL := rtl/vrs_pkg.sv rtl/vrs_clock_gate.sv rtl/vrs_sync2.sv $(sort $(wildcard rtl/vrs_tile*.sv))
TILE_SDC := constraints/vrs_tile.sdc
TILE_HOOKS := $(addprefix flow/vrs_tile/,dont_use.tcl floorplan.tcl pdn.tcl pins.tcl pins_fixed.tcl pin_boxes.tcl \
    place.tcl plan.tcl stitch.tcl) \
  flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl
TILE_CTS_HOOKS := $(addprefix flow/vrs_tile/,cts.tcl post_cts.tcl clock_trim.tcl port_gates.tcl plan.tcl) \
  flow/scripts/corner_slack.tcl
TILE_FLOW_SCRIPTS := $(sort $(wildcard $(FLOW_HOME)/scripts/*.tcl)) $(FLOW_HOME)/platforms/asap7/config.mk
TILE_SETTINGS = $(shell openroad -version 2>&1 | head -1) $(shell yosys -V) NUM_CORES=$(TILE_CORES) DONT_USE=$(TILE_DONT_USE) $(TILE_OVERRIDES)

# Each stage reruns only when the SHA-256 of its inputs' contents, the tool
# versions and the settings differs from the hash stored in its stamp under
# build/vrs_tile/stamps, or when an output is missing. File dates are not
# used. This file is no input, so the settings that its recipes pass carry
# the stage's make variables. Placement hashes the synthesized netlist, so a
# synthesis rerun that gives the same netlist leaves placement alone.

# synthesis
# ABC maps to LVT and RVT only. SLVT is left to timing repair, which swaps
# it in on failing paths.
TILE_SYNTH_VT := LVT RVT

.PHONY: synth-tile
synth-tile:
	@$(TILE_STAGE) synth-tile $(TILE_STAMPS)/synth \
	  -s "$(TILE_SETTINGS) SYNTH_VT=$(TILE_SYNTH_VT)" \
	  -i $(TILE_RTL) $(TILE_SDC) flow/vrs_tile/config.mk $(TILE_FLOW_SCRIPTS) \
	  -o $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_synth.odb \
	  -- $(MAKE) --no-print-directory run-synth-tile
	@grep -E "Chip area|cells$$" $(TILE_WORK)/reports/asap7/vrs_tile/base/synth_stat.txt

.PHONY: run-synth-tile
run-synth-tile:
	$(TILE_ORFS) ASAP7_USE_VT="$(TILE_SYNTH_VT)" $(TILE_OVERRIDES) do-yosys-canonicalize do-yosys
	$(TILE_ORFS) $(TILE_OVERRIDES) do-1_synth

# floorplan and placement
# Timing repair after detailed placement is ORFS's optional step 3_6, whose
# result replaces 3_place.odb for the later stages.
.PHONY: place-tile
place-tile: synth-tile
	@$(TILE_STAGE) place-tile $(TILE_STAMPS)/place \
	  -s "$(TILE_SETTINGS)" \
	  -i $(TILE_RESULTS)/1_2_yosys.v $(TILE_SDC) flow/vrs_tile/config.mk $(TILE_HOOKS) $(TILE_FLOW_SCRIPTS) \
	  -o $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc \
	  -- $(MAKE) --no-print-directory run-place-tile

.PHONY: run-place-tile
run-place-tile:
	$(TILE_ORFS) $(TILE_OVERRIDES) do-floorplan do-place do-3_6_place_repair_timing
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE_RESULTS)/3_place.odb

# The stages after placement leave this file out of their inputs, because
# their settings hold the thread count and the barred cells.
TILE_FULL_CORES := $(TILE_CORES)
TILE_FULL_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(TILE_FULL_CORES) \
  DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_FULL_SETTINGS = $(shell openroad -version 2>&1 | head -1) NUM_CORES=$(TILE_FULL_CORES) DONT_USE=$(TILE_DONT_USE) $(TILE_OVERRIDES)
TILE_FULL_INPUTS := $(TILE_SDC) flow/vrs_tile/config.mk $(TILE_CTS_HOOKS) $(TILE_FLOW_SCRIPTS)

# clock tree
.PHONY: cts-tile
cts-tile: place-tile
	@$(TILE_STAGE) cts-tile $(TILE_STAMPS)/cts \
	  -s "$(TILE_FULL_SETTINGS)" \
	  -i $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_FULL_INPUTS) \
	  -o $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc \
	  -- $(TILE_FULL_ORFS) $(TILE_OVERRIDES) do-cts
	@grep -h "^post_cts:" $(TILE_LOGS)/4_1_cts.log

# global and detailed routing, then fill cells
.PHONY: route-tile
route-tile: cts-tile
	@$(TILE_STAGE) route-tile $(TILE_STAMPS)/route \
	  -s "$(TILE_FULL_SETTINGS)" \
	  -i $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc $(TILE_FULL_INPUTS) \
	  -o $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc \
	  -- $(TILE_FULL_ORFS) $(TILE_OVERRIDES) do-route

# final database, netlist, parasitics and GDS
.PHONY: final-tile
final-tile: route-tile
	@$(TILE_STAGE) final-tile $(TILE_STAMPS)/final \
	  -s "$(TILE_FULL_SETTINGS)" \
	  -i $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc $(TILE_FULL_INPUTS) \
	  -o $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.sdc \
	     $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.gds \
	  -- $(TILE_FULL_ORFS) $(TILE_OVERRIDES) do-finish do-gds

# timing ECO on the routed tile
# The ECO reads the routed tile with its own extraction and writes
# 6_1_fill.odb of the flow variant eco, from which ORFS writes the final
# netlist, SPEF and GDS. The stage hashes 6_final.odb by content and does
# not ask for final-tile, so make signoff runs final-tile ahead of it.
TILE_ECO_CORES := 4
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/vrs_tile/eco
TILE_ECO_LOGS := $(TILE_WORK)/logs/asap7/vrs_tile/eco
TILE_ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=eco \
  NUM_CORES=$(TILE_ECO_CORES) \
  DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_ECO_SETTINGS = $(shell openroad -version 2>&1 | head -1) NUM_CORES=$(TILE_ECO_CORES) ECO_MODE=func DONT_USE=$(TILE_DONT_USE) $(TILE_OVERRIDES)
TILE_VARS := $(TILE_WORK)/objects/asap7/vrs_tile/base/vars.tcl

.PHONY: eco-tile
eco-tile: $(TILE_VARS)
	@$(TILE_STAGE) eco-tile $(TILE_STAMPS)/eco \
	  -s "$(TILE_ECO_SETTINGS)" \
	  -i $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(TILE_RESULTS)/6_final.spef \
	     $(TILE_SDC) flow/vrs_tile/eco.tcl $(TILE_VARS) $(TILE_FLOW_SCRIPTS) \
	  -o $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.v $(TILE_ECO_RESULTS)/6_final.sdc \
	     $(TILE_ECO_RESULTS)/6_final.spef $(TILE_ECO_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory run-eco-tile
	@grep -E "^eco (before|edited):" $(TILE_ECO_LOGS)/6_0_eco.log

.PHONY: run-eco-tile
run-eco-tile:
	mkdir -p $(TILE_ECO_RESULTS) $(TILE_ECO_LOGS)
	env TILE_VARS=$(TILE_VARS) TILE_SDC=$(TILE_SDC) \
	  ECO_INPUT=$(TILE_RESULTS)/6_final.odb ECO_SPEF=$(TILE_RESULTS)/6_final.spef \
	  ECO_OUTPUT=$(TILE_ECO_RESULTS)/6_1_fill.odb \
	  openroad -no_init -exit -threads $(TILE_ECO_CORES) flow/vrs_tile/eco.tcl \
	  > $(TILE_ECO_LOGS)/6_0_eco.log 2>&1 || { tail -20 $(TILE_ECO_LOGS)/6_0_eco.log; exit 1; }
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_ECO_ORFS) $(TILE_OVERRIDES) do-6_report do-gds

# routed timing at each corner
# The timing, views and sign-off read the ECO's database. Its wiring is the
# full pass's, so the routing figures come from that pass's logs.
TILE_ROUTED_REPORT := $(TILE_WORK)/routed_timing.log

.PHONY: report-tile
report-tile: eco-tile $(TILE_VARS)
	@$(TILE_STAGE) report-tile $(TILE_STAMPS)/report \
	  -s "$(TILE_ECO_SETTINGS)" \
	  -i $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.spef $(TILE_ECO_RESULTS)/6_final.sdc \
	     $(TILE_SDC) flow/vrs_tile/routed_timing.tcl $(TILE_VARS) \
	  -o $(TILE_ROUTED_REPORT) \
	  -- $(MAKE) --no-print-directory run-report-tile
	@grep -E "^routed:" $(TILE_ROUTED_REPORT)

.PHONY: run-report-tile
run-report-tile:
	rm -f $(TILE_ROUTED_REPORT)
	for mode in shift func; do \
	  env TILE_VARS=$(TILE_VARS) SIGNOFF_MODE=$$mode \
	    TILE_RESULTS=$(TILE_ECO_RESULTS) TILE_GRT_LOG=$(TILE_LOGS)/5_1_grt.log TILE_DRT_LOG=$(TILE_LOGS)/5_2_route.log \
	    TILE_SDC=$(TILE_SDC) TILE_REPORT=$(TILE_ROUTED_REPORT) \
	    openroad -no_init -exit -threads $(TILE_ECO_CORES) flow/vrs_tile/routed_timing.tcl \
	    > $(TILE_WORK)/routed_timing_$$mode.log 2>&1 || { tail -20 $(TILE_WORK)/routed_timing_$$mode.log; exit 1; }; \
	done

# abstract for the top level
# Each Liberty view is written in a session with its corner alone, and
# from the SDC without input drivers.
TILE_VIEWS := $(TILE_WORK)/views

.PHONY: views-tile
views-tile: eco-tile $(TILE_VARS)
	@$(TILE_STAGE) views-tile $(TILE_STAMPS)/views \
	  -s "$(TILE_ECO_SETTINGS)" \
	  -i $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.spef $(TILE_SDC) \
	     flow/vrs_tile/views.tcl $(TILE_VARS) \
	  -o $(TILE_VIEWS)/vrs_tile.lef $(TILE_VIEWS)/vrs_tile_slow.lib $(TILE_VIEWS)/vrs_tile_fast.lib $(TILE_VIEWS)/vrs_tile.source \
	  -- $(MAKE) --no-print-directory run-views-tile
	@grep -h "^views:" $(TILE_WORK)/views_slow.log $(TILE_WORK)/views_fast.log

.PHONY: run-views-tile
run-views-tile:
	mkdir -p $(TILE_VIEWS)
	for corner in slow fast; do \
	  env TILE_VARS=$(TILE_VARS) \
	    TILE_RESULTS=$(TILE_ECO_RESULTS) TILE_VIEWS=$(TILE_VIEWS) TILE_SDC=$(TILE_SDC) \
	    VIEW_CORNER=$$corner VIEW_NO_DRIVERS=1 \
	    openroad -no_init -exit -threads $(TILE_ECO_CORES) flow/vrs_tile/views.tcl \
	    > $(TILE_WORK)/views_$$corner.log 2>&1 || { tail -20 $(TILE_WORK)/views_$$corner.log; exit 1; }; \
	done
	{ echo "# tile database and views, written by run-views-tile"; \
	  echo "tile_odb $$(sha256sum < $(TILE_ECO_RESULTS)/6_final.odb | cut -d' ' -f1)"; \
	  for view in vrs_tile.lef vrs_tile_slow.lib vrs_tile_fast.lib; do \
	    echo "$$view $$(sha256sum < $(TILE_VIEWS)/$$view | cut -d' ' -f1)"; \
	  done; } > $(TILE_VIEWS)/vrs_tile.source

# hand-off GDS, merged by the block and signed off at both levels
# pdngen names its vias by cut array alone, so the tile and the block hold
# equal names for different vias, and the block's merge would join them.
# The copy gives each of the tile's via cells the tile's prefix.
TILE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: gds-tile
gds-tile: eco-tile
	@mkdir -p $(TILE_VIEWS)
	@$(TILE_STAGE) gds-tile $(TILE_STAMPS)/gds \
	  -s "$(TILE_ECO_SETTINGS)" \
	  -i $(TILE_ECO_RESULTS)/6_final.gds flow/vrs_tile/tile_gds.py \
	  -o $(TILE_VIEWS)/vrs_tile.gds \
	  -- $(TILE_PYTHON) flow/vrs_tile/tile_gds.py $(TILE_ECO_RESULTS)/6_final.gds $(TILE_VIEWS)/vrs_tile.gds vrs_tile_

# layout picture of the routed tile
.PHONY: image-tile
image-tile: final-tile
	@$(TILE_STAGE) image-tile $(TILE_STAMPS)/image \
	  -s "$(TILE_FULL_SETTINGS)" \
	  -i $(TILE_RESULTS)/6_final.odb flow/vrs_tile/routed_image.tcl \
	  -o doc/images/vrs_tile_routed.png \
	  -- env TILE_DB=$(TILE_RESULTS)/6_final.odb TILE_IMAGE=doc/images/vrs_tile_routed.png \
	       QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 1 flow/vrs_tile/routed_image.tcl

# supply sources for the tile's drop analysis
# The block's M7 straps meet the tile's M6 straps at the same places over
# every tile. feed_points.tcl lists those vias in tile coordinates from a
# copy of the block's placed database, because the block's flow rewrites
# its own, and feed_sources.tcl turns them into sign-off's [power] sources.
TILE_FEED := $(TILE_WORK)/feed
TILE_FEED_SOURCE ?= build/vrs_top/results/asap7/vrs_top/base/3_place.odb

.PHONY: feed-tile
feed-tile:
	mkdir -p $(TILE_FEED)
	cp $(TILE_FEED_SOURCE) $(TILE_FEED)/vrs_top_placed.odb
	env FEED_ODB=$(TILE_FEED)/vrs_top_placed.odb FEED_POINTS=$(TILE_FEED)/feed_points.csv \
	  openroad -no_init -exit -threads 1 flow/vrs_top/feed_points.tcl \
	  > $(TILE_FEED)/feed_points.log 2>&1 || { tail -20 $(TILE_FEED)/feed_points.log; exit 1; }
	@grep "^feed_points:" $(TILE_FEED)/feed_points.log
	tclsh flow/vrs_tile/feed_sources.tcl $(TILE_FEED)/feed_points.csv signoff/vrs_tile.sources.toml

# recorded pin places
# pin_boxes.tcl holds the pins that the block's port ring is laid out on.
# Record them again only when the block moves its tile pins, from the tile
# that it was laid out with, and name that tile's run in TILE_PIN_RUN.
TILE_PIN_SOURCE ?= $(TILE_ECO_RESULTS)/6_final.odb

.PHONY: pins-record-tile
pins-record-tile:
	@test -n "$(TILE_PIN_RUN)" || { echo "pins-record-tile: name the source's run in TILE_PIN_RUN" >&2; exit 1; }
	env PIN_DB=$(TILE_PIN_SOURCE) PIN_RUN="$(TILE_PIN_RUN)" PIN_RECORD=flow/vrs_tile/pin_boxes.tcl \
	  openroad -no_init -exit -threads 1 flow/vrs_tile/pin_record.tcl

# sign-off of the whole tile
.PHONY: signoff-tile
signoff-tile: report-tile views-tile gds-tile
	signoff run signoff/vrs_tile.toml --out build/signoff/tile_full -j $(TILE_ECO_CORES)

.PHONY: full-tile
full-tile: report-tile views-tile gds-tile image-tile

# flow settings for the checks
# ORFS appends to vars.tcl, and each added copy would rerun the stages that
# hash it, so the file is written afresh.
$(TILE_VARS): flow/vrs_tile/config.mk flow/vrs_tile.mk
	@rm -f $@ $(basename $@).gdb
	@$(TILE_ORFS) vars >/dev/null

# floorplan and log checks
# The log check reads the logs of synthesis, floorplan and placement only,
# copied apart, because the later stages write to the same folder.
TILE_PLACE_LOGS := $(TILE_WORK)/place_logs

.PHONY: place-logs-tile
place-logs-tile: place-tile
	rm -rf $(TILE_PLACE_LOGS)
	mkdir -p $(TILE_PLACE_LOGS)
	cp $(TILE_LOGS)/1_*.log $(TILE_LOGS)/2_*.log $(TILE_LOGS)/3_*.log $(TILE_PLACE_LOGS)/

.PHONY: check-tile
check-tile: place-logs-tile $(TILE_WORK)/objects/asap7/vrs_tile/base/vars.tcl
	CHECK_DB=$(TILE_RESULTS)/3_place.odb \
	CHECK_SDC=$(TILE_SDC) \
	CHECK_VARS=$(TILE_WORK)/objects/asap7/vrs_tile/base/vars.tcl \
	CHECK_PLAN=flow/vrs_tile/plan.tcl \
	CHECK_LOGS=$(TILE_PLACE_LOGS) \
	openroad -no_init -exit -threads $(NUM_CORES) scripts/check_tile_floorplan.tcl \
	  > $(TILE_WORK)/check_tile_floorplan.log 2>&1 \
	  || (grep -E "^(PASS|FAIL)" $(TILE_WORK)/check_tile_floorplan.log; exit 1)
	@grep -E "^(PASS|FAIL)" $(TILE_WORK)/check_tile_floorplan.log

# The checks must fail on the bad-input cases.
.PHONY: check-tile-cases
check-tile-cases: place-logs-tile $(TILE_WORK)/objects/asap7/vrs_tile/base/vars.tcl
	tests/cases/run_tile_floorplan_cases.sh $(TILE_RESULTS)/3_place.odb \
	  $(TILE_WORK)/objects/asap7/vrs_tile/base/vars.tcl $(TILE_PLACE_LOGS) $(TILE_WORK)/cases

# scan chains of the placed tile
# Each fault must fail its own check of the chain script.
TILE_SCAN_CHECK = env CHAIN_DB=$(TILE_RESULTS)/3_place.odb CHAIN_PORTS=8 CHAIN_MAX=1100 \
  openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/check_scan_chains.tcl
TILE_SCAN_FAULTS := break swap enable clock length

.PHONY: check-scan-tile
check-scan-tile: place-tile
	$(TILE_SCAN_CHECK) > $(TILE_WORK)/check_scan_placed.log 2>&1 \
	  || (grep -E "^(PASS|FAIL)" $(TILE_WORK)/check_scan_placed.log; exit 1)
	@grep -E "^(PASS|FAIL)" $(TILE_WORK)/check_scan_placed.log
	@status=0; \
	for fault in $(TILE_SCAN_FAULTS); do \
	  CHAIN_FAULT=$$fault $(TILE_SCAN_CHECK) > $(TILE_WORK)/check_scan_$$fault.log 2>&1 || status=1; \
	  grep -E "^(SEEN|MISS)" $(TILE_WORK)/check_scan_$$fault.log || { echo "MISS  fault $$fault: no verdict"; status=1; }; \
	done; \
	exit $$status

.PHONY: ci-flow
ci-flow: check-tile check-tile-cases check-scan-tile

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects $(TILE_STAMPS)
