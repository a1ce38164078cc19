# Scan shift, SLVT share and clock-gate share of the final netlists

CHECKS_SCAN_WORK := $(CURDIR)/build/checks_scan
CHECKS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The netlists are make variables, so that an ECO's renamed result can be
# checked with CHECKS_TILE_NETLIST=... or CHECKS_TOP_NETLIST=...
CHECKS_TILE_NETLIST ?= build/vrs_tile/results/asap7/vrs_tile/eco/6_final.v
CHECKS_TOP_NETLIST ?= build/vrs_top/results/asap7/vrs_top/base/6_final.v

.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-top check-slvt check-gated \
  check-scan-shift-cases check-slvt-cases check-gated-cases check-scan-cases checks-top-placed-netlist

# scan shift simulation
# The top is simulated flat with the tile netlist, so its tile chains run
# through the tiles' own flops.
check-scan-shift-tile:
	scripts/check_scan_shift.sh tile $(CHECKS_SCAN_WORK)/shift_tile $(CHECKS_TILE_NETLIST) vrs_tile 8

check-scan-shift-top:
	scripts/check_scan_shift.sh top $(CHECKS_SCAN_WORK)/shift_top $(CHECKS_TOP_NETLIST) vrs_top 80 $(CHECKS_TILE_NETLIST)

check-scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory check-scan-shift-tile || status=1; \
	$(MAKE) --no-print-directory check-scan-shift-top || status=1; \
	exit $$status

# SLVT share of the tile, of the top's own cells and of the block
check-slvt:
	$(CHECKS_PYTHON) scripts/check_slvt.py --tile $(CHECKS_TILE_NETLIST) --top $(CHECKS_TOP_NETLIST)

# flops behind a clock gate, for the same three counts
check-gated:
	$(CHECKS_PYTHON) scripts/check_gated.py --tile $(CHECKS_TILE_NETLIST) --top $(CHECKS_TOP_NETLIST)

# bad inputs
# Each is a copy of the tile netlist with one planted fault, and each check
# must fail on it with the lines named here.
CHECKS_CASES := $(CHECKS_SCAN_WORK)/cases
CHECKS_EXPECT := tests/cases/scan_expect_failure.sh

check-scan-shift-cases:
	@mkdir -p $(CHECKS_CASES)
	$(CHECKS_PYTHON) tests/cases/scan_chain_faults.py --netlist $(CHECKS_TILE_NETLIST) \
	  --fault break --chain 3 --out $(CHECKS_CASES)/scan_break.v
	$(CHECKS_EXPECT) scan_break $(CHECKS_CASES)/scan_break.log \
	  'FAIL  trace chain 3: stops' 'FAIL  shift chain 3:' 'PASS  shift chain 2:' -- \
	  scripts/check_scan_shift.sh case_break $(CHECKS_CASES)/shift_break $(CHECKS_CASES)/scan_break.v vrs_tile 8
	$(CHECKS_PYTHON) tests/cases/scan_chain_faults.py --netlist $(CHECKS_TILE_NETLIST) \
	  --fault swap --chain 3 --other-chain 6 --out $(CHECKS_CASES)/scan_swap.v
	$(CHECKS_EXPECT) scan_swap $(CHECKS_CASES)/scan_swap.log \
	  'FAIL  trace chain 3: ends at scan_out[6]' 'FAIL  trace chain 6: ends at scan_out[3]' -- \
	  scripts/check_scan_shift.sh case_swap $(CHECKS_CASES)/shift_swap $(CHECKS_CASES)/scan_swap.v vrs_tile 8
	$(CHECKS_PYTHON) tests/cases/scan_chain_faults.py --netlist $(CHECKS_TILE_NETLIST) \
	  --fault enable --chain 3 --out $(CHECKS_CASES)/scan_enable.v
	$(CHECKS_EXPECT) scan_enable $(CHECKS_CASES)/scan_enable.log \
	  'PASS  trace chain 3:' 'FAIL  shift chain 3:' 'PASS  shift chain 2:' -- \
	  scripts/check_scan_shift.sh case_enable $(CHECKS_CASES)/shift_enable $(CHECKS_CASES)/scan_enable.v vrs_tile 8

check-slvt-cases:
	@mkdir -p $(CHECKS_CASES)
	$(CHECKS_PYTHON) tests/cases/slvt_over_limit.py --netlist $(CHECKS_TILE_NETLIST) \
	  --target 26 --out $(CHECKS_CASES)/slvt_over_limit.v
	$(CHECKS_EXPECT) slvt_over_limit $(CHECKS_CASES)/slvt_over_limit.log 'FAIL  slvt tile:' -- \
	  $(CHECKS_PYTHON) scripts/check_slvt.py --tile $(CHECKS_CASES)/slvt_over_limit.v

check-gated-cases:
	@mkdir -p $(CHECKS_CASES)
	$(CHECKS_PYTHON) tests/cases/gated_bypass.py --netlist $(CHECKS_TILE_NETLIST) \
	  --target 89 --out $(CHECKS_CASES)/gated_bypass.v
	$(CHECKS_EXPECT) gated_bypass $(CHECKS_CASES)/gated_bypass.log 'FAIL  gated tile:' -- \
	  $(CHECKS_PYTHON) scripts/check_gated.py --tile $(CHECKS_CASES)/gated_bypass.v

check-scan-cases: check-scan-shift-cases check-slvt-cases check-gated-cases

# netlist of the placed top, for trials before the routed one exists
checks-top-placed-netlist:
	@mkdir -p $(CHECKS_SCAN_WORK)/top
	env CHECKS_DB=build/vrs_top/results/asap7/vrs_top/base/3_place.odb CHECKS_NETLIST=$(CHECKS_SCAN_WORK)/top/3_place.v \
	  openroad -no_init -exit -threads 1 scripts/check_scan_shift_netlist.tcl
