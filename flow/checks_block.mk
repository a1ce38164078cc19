# Block checks that sign-off does not make

# Each level's final netlist and parasitics come from its whole sign-off run.
BLOCK_CHECKS := build/checks_block
BLOCK_TILE_OUT ?= build/signoff/tile_full
BLOCK_TOP_OUT ?= build/signoff/top_full
BLOCK_TILE_NETLIST ?= $(BLOCK_TILE_OUT)/layout/final.v
BLOCK_TOP_NETLIST ?= $(BLOCK_TOP_OUT)/layout/final.v
BLOCK_TILE_SPEF_SS ?= $(BLOCK_TILE_OUT)/parasitics/SS.spef
BLOCK_TILE_SPEF_FF ?= $(BLOCK_TILE_OUT)/parasitics/FF.spef
BLOCK_TILE_SPEF_TT ?= $(BLOCK_TILE_OUT)/parasitics/TT.spef
BLOCK_TOP_SPEF_SS ?= $(BLOCK_TOP_OUT)/parasitics/SS.spef
BLOCK_TOP_SPEF_FF ?= $(BLOCK_TOP_OUT)/parasitics/FF.spef
BLOCK_TOP_SPEF_TT ?= $(BLOCK_TOP_OUT)/parasitics/TT.spef
BLOCK_TILE_IR ?= $(BLOCK_TILE_OUT)/ir
BLOCK_TOP_IR ?= $(BLOCK_TOP_OUT)/ir

# sta sessions run side by side, each on one thread
BLOCK_JOBS ?= 2

BLOCK_FLAT_ENV = FLAT_TILE_NETLIST=$(BLOCK_TILE_NETLIST) FLAT_TOP_NETLIST=$(BLOCK_TOP_NETLIST) \
  FLAT_TILE_SPEF_SS=$(BLOCK_TILE_SPEF_SS) FLAT_TILE_SPEF_FF=$(BLOCK_TILE_SPEF_FF) \
  FLAT_TOP_SPEF_SS=$(BLOCK_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(BLOCK_TOP_SPEF_FF) \
  FLAT_JOBS=$(BLOCK_JOBS)

.PHONY: check-flat-timing check-flat-skew check-idle-power check-ir-1p25 check-block check-block-cases \
  block-placed-inputs

# flat timing, modes func and shift at SS and FF
check-flat-timing:
	$(BLOCK_FLAT_ENV) FLAT_WORK=$(BLOCK_CHECKS)/flat scripts/check_flat.sh timing

# flat clock skew over every register on clk, at SS and FF
check-flat-skew:
	$(BLOCK_FLAT_ENV) FLAT_WORK=$(BLOCK_CHECKS)/flat scripts/check_flat.sh skew

# idle against full-load power, typical corner
# Without the top's netlist the spine runs as RTL, the tiles are still
# measured, and the block's line fails.
check-idle-power:
	IDLE_WORK=$(BLOCK_CHECKS)/idle \
	IDLE_TILE_NETLIST=$(BLOCK_TILE_NETLIST) IDLE_TILE_SPEF=$(BLOCK_TILE_SPEF_TT) \
	IDLE_TOP_NETLIST=$(wildcard $(BLOCK_TOP_NETLIST)) IDLE_TOP_SPEF=$(BLOCK_TOP_SPEF_TT) \
	scripts/check_idle_power.sh

# static IR at 1.25 times virus power, tile and top drops added
check-ir-1p25:
	python3 scripts/check_ir_1p25.py --tile $(BLOCK_TILE_IR) --top $(BLOCK_TOP_IR)

# static IR table per tile instance and top region, at virus power and at
# 1.25 times, naming the top's run in BLOCK_IR_RUN and the tile's in
# BLOCK_IR_TILE_RUN
BLOCK_TILE_LEF ?= build/vrs_tile/views/vrs_tile.lef
BLOCK_IR_RUN ?=
BLOCK_IR_TILE_RUN ?=
BLOCK_IR_TABLE ?= doc/ir_table.rst

.PHONY: top-ir-report
top-ir-report:
	@test -n "$(BLOCK_IR_RUN)" || { echo "top-ir-report: name the top's run in BLOCK_IR_RUN" >&2; exit 1; }
	python3 scripts/ir_report.py --tile $(BLOCK_TILE_IR) --top $(BLOCK_TOP_IR) \
	  --def $(BLOCK_TOP_OUT)/layout/final.def --lef $(BLOCK_TILE_LEF) \
	  --run "$(BLOCK_IR_RUN)" --tile-run "$(BLOCK_IR_TILE_RUN)" --table $(BLOCK_IR_TABLE)

check-block: check-flat-timing check-flat-skew check-idle-power check-ir-1p25

# utilization per region on the block that sign-off reads, with the band's
# fences from the placed block
BLOCK_USE_ODB ?= build/vrs_top/results/asap7/vrs_top/eco/6_final.odb
BLOCK_USE_FENCE_ODB ?= build/vrs_top/results/asap7/vrs_top/base/3_place.odb

.PHONY: top-region-use
top-region-use:
	@mkdir -p $(BLOCK_CHECKS)
	env USE_ODB=$(BLOCK_USE_ODB) USE_FENCE_ODB=$(BLOCK_USE_FENCE_ODB) \
	  openroad -no_init -exit -threads 1 scripts/report_region_use.tcl > $(BLOCK_CHECKS)/region_use.log 2>&1 \
	  || { tail -5 $(BLOCK_CHECKS)/region_use.log; exit 1; }
	@grep "^region_use:" $(BLOCK_CHECKS)/region_use.log

# IR drop maps of the block per rail from its sign-off run, drawn to the
# top's share (1.9% at full red)
.PHONY: top-ir-maps
top-ir-maps:
	for rail in VDD VSS; do \
	  python3 scripts/ir_map.py $(BLOCK_TOP_IR)/$$rail.voltage.csv doc/images/vrs_top_ir_$$rail.png --rail $$rail || exit 1; \
	done

# stand-in top inputs from the placed block
# A netlist and placement-estimated parasitics of the placed top, for
# running the checks before the top's sign-off run exists, for example
#   make check-flat-timing BLOCK_TOP_NETLIST=$(BLOCK_PLACED)/vrs_top.v \
#     BLOCK_TOP_SPEF_SS=$(BLOCK_PLACED)/vrs_top.spef BLOCK_TOP_SPEF_FF=$(BLOCK_PLACED)/vrs_top.spef
BLOCK_PLACED := $(BLOCK_CHECKS)/placed_top
BLOCK_PLACED_ODB ?= build/vrs_top/results/asap7/vrs_top/base/3_place.odb
BLOCK_PLACED_TILE_LIB ?= build/vrs_top/tile_views/vrs_tile_slow.lib

block-placed-inputs:
	@test -f $(BLOCK_PLACED_ODB) || { echo "block-placed-inputs: no placed database $(BLOCK_PLACED_ODB)" >&2; exit 1; }
	mkdir -p $(BLOCK_PLACED)
	PLACED_ODB=$(BLOCK_PLACED_ODB) PLACED_OUT=$(BLOCK_PLACED) PLACED_TILE_LIB=$(BLOCK_PLACED_TILE_LIB) \
	openroad -no_init -no_splash -threads 1 -exit scripts/check_flat_placed_top.tcl > $(BLOCK_PLACED)/write.log 2>&1 \
	  || { tail -n 20 $(BLOCK_PLACED)/write.log; exit 1; }
	@grep "^placed_top:" $(BLOCK_PLACED)/write.log

# bad inputs
# Each check must fail on its planted fault, and name it.
BLOCK_CASES := $(BLOCK_CHECKS)/cases

.PHONY: check-flat-cases check-idle-cases check-ir-cases check-virus-cases

check-flat-cases:
	$(BLOCK_FLAT_ENV) tests/cases/flat_cases.sh $(BLOCK_CASES)/flat

check-idle-cases:
	IDLE_TILE_NETLIST=$(BLOCK_TILE_NETLIST) IDLE_TILE_SPEF=$(BLOCK_TILE_SPEF_TT) \
	tests/cases/idle_cases.sh $(BLOCK_CASES)/idle

check-ir-cases:
	tests/cases/ir_cases.sh $(BLOCK_TILE_IR)

check-block-cases: check-flat-cases check-idle-cases check-ir-cases

# power-virus window counts, each seen failing on its injected fault
check-virus-cases:
	tests/cases/virus_count_cases.sh build/virus_cases
