# Hand-off views and the whole sign-off

HANDOFF_DIR := build/views
HANDOFF_FILE = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' $(1) $(2))
HANDOFF_TOP_VARS := build/vrs_top/objects/asap7/vrs_top/base/vars.tcl
HANDOFF_TILE_VARS := build/vrs_tile/objects/asap7/vrs_tile/base/vars.tcl

# The databases are the ones that sign-off reads.
HANDOFF_TILE_ODB = $(call HANDOFF_FILE,signoff/vrs_tile.toml,odb)
HANDOFF_TILE_GDS = $(call HANDOFF_FILE,signoff/vrs_tile.toml,gds)
HANDOFF_TOP_ODB = $(call HANDOFF_FILE,signoff/vrs_top.toml,odb)
HANDOFF_TOP_GDS = $(call HANDOFF_FILE,signoff/vrs_top.toml,gds)

HANDOFF_RUN = openroad -no_init -exit -threads 1 scripts/handoff_views.tcl

$(HANDOFF_TOP_VARS): flow/vrs_top/config.mk flow/vrs_top.mk
	@$(TOP_ORFS) vars >/dev/null

# The parasitics are sign-off's, from the level's whole run. ASAP7's
# extraction rules have one corner, so the SS and FF files are equal, and
# each is handed over under its corner's name. The SPEF's date line and the
# GDS dates are cleared, so that the same database gives the same hashes.
HANDOFF_TILE_SIGNOFF ?= build/signoff/tile_full
HANDOFF_TOP_SIGNOFF ?= build/signoff/top_full

# views of one level
# $(1) level, $(2) database, $(3) constraints, $(4) flow settings,
# $(5) the level's sign-off run
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/reports
	for corner in SS FF; do \
	  test -f $(5)/parasitics/$$corner.spef || { echo "views: no sign-off parasitics $(5)/parasitics/$$corner.spef" >&2; exit 1; }; \
	done
	cp $(5)/parasitics/SS.spef $(HANDOFF_DIR)/$(1)/$(1)_slow.spef
	cp $(5)/parasitics/FF.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef
	python3 scripts/view_stamps.py $(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef
	HANDOFF_LEVEL=$(1) HANDOFF_KIND=physical HANDOFF_ODB=$(2) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) $(HANDOFF_RUN)
	for mode in func shift; do \
	  HANDOFF_LEVEL=$(1) HANDOFF_KIND=sdc HANDOFF_MODE=$$mode HANDOFF_VARS=$(4) HANDOFF_ODB=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_slow.spef \
	    HANDOFF_SDC=$(3) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) $(HANDOFF_RUN) || exit 1; \
	  for corner in slow fast; do \
	    HANDOFF_LEVEL=$(1) HANDOFF_KIND=timing HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_VARS=$(4) \
	      HANDOFF_ODB=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef HANDOFF_SDC=$(3) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) $(HANDOFF_RUN) || exit 1; \
	  done; \
	done
	for corner in slow fast; do \
	  HANDOFF_LEVEL=$(1) HANDOFF_KIND=liberty HANDOFF_CORNER=$$corner HANDOFF_VARS=$(4) \
	    HANDOFF_ODB=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef HANDOFF_SDC=$(3) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) $(HANDOFF_RUN) || exit 1; \
	done
endef

# GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and reports
.PHONY: views views-tile-handoff views-top-handoff
views: views-tile-handoff views-top-handoff
	cd $(HANDOFF_DIR) && find vrs_tile vrs_top -type f | LC_ALL=C sort | xargs sha256sum > views.sha256
	@echo "views: $$(wc -l < $(HANDOFF_DIR)/views.sha256) files listed with their SHA-256 in $(HANDOFF_DIR)/views.sha256"

views-tile-handoff: $(HANDOFF_TILE_VARS)
	@test -f $(HANDOFF_TILE_ODB) || { echo "views: no tile database $(HANDOFF_TILE_ODB)" >&2; exit 1; }
	$(call handoff_level,vrs_tile,$(HANDOFF_TILE_ODB),constraints/vrs_tile.sdc,$(HANDOFF_TILE_VARS),$(HANDOFF_TILE_SIGNOFF))
	cp $(HANDOFF_TILE_GDS) $(HANDOFF_DIR)/vrs_tile/vrs_tile.gds
	python3 scripts/view_stamps.py $(HANDOFF_DIR)/vrs_tile/vrs_tile.gds
	@ls -l $(HANDOFF_DIR)/vrs_tile

views-top-handoff: $(HANDOFF_TOP_VARS)
	@test -f $(HANDOFF_TOP_ODB) || { echo "views: no top database $(HANDOFF_TOP_ODB)" >&2; exit 1; }
	$(call handoff_level,vrs_top,$(HANDOFF_TOP_ODB),constraints/vrs_top.sdc,$(HANDOFF_TOP_VARS),$(HANDOFF_TOP_SIGNOFF))
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/vrs_top/vrs_top.gds
	python3 scripts/view_stamps.py $(HANDOFF_DIR)/vrs_top/vrs_top.gds
	@ls -l $(HANDOFF_DIR)/vrs_top


# every level from its sources to GDS, sign-off and the own checks
.PHONY: signoff tile-signoff-inputs top-signoff-inputs
tile-signoff-inputs:
	$(MAKE) --no-print-directory final-tile
	$(MAKE) --no-print-directory eco-tile report-tile views-tile gds-tile image-tile

top-signoff-inputs:
	$(MAKE) --no-print-directory final-top top-typical-view
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory top-routed-image

signoff:
	scripts/signoff_all.sh
