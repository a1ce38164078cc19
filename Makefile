# Bogra-VRS build

# Thread counts are pinned so that runs repeat exactly.
NUM_CORES ?= 4
export NUM_CORES

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif

.PHONY: all
all: place-tile

include flow/vrs_tile.mk
-include flow/vrs_top.mk
-include flow/checks_scan.mk
-include flow/checks_block.mk
include flow/handoff.mk

# top-level placeholders
# The top's targets live in flow/vrs_top.mk. Without it they fail.
ifeq ($(wildcard flow/vrs_top.mk),)
.PHONY: synth-top place-top early-ir ci-top-synth
synth-top place-top early-ir ci-top-synth:
	@echo "$@: flow/vrs_top.mk is missing" >&2
	@exit 1
endif

.PHONY: synth place
synth: synth-tile synth-top
place: place-tile place-top

# testbench
.PHONY: bench
bench:
	@if [ ! -x tb/run_bench.sh ]; then \
	  echo "bench: tb/run_bench.sh is missing or not executable" >&2; \
	  exit 1; \
	fi
	tb/run_bench.sh

# continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# four-state reset check, then the check on its bad input
.PHONY: four-state
four-state:
	scripts/check_four_state.sh
	tests/cases/run_four_state_case.sh
