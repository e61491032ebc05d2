PYTHON ?= python3
SIGNOFF_JOBS ?= 6
TILE_FINAL ?= 5_2_place.odb
TILE_SPEF ?=
TOP_SPEF ?=
TOP_FINAL ?= 5_2_place.odb

.PHONY: model cases cases-check bench function ci-tile-views early ci

# reference model and generated cases
model:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) model/cases.py

cases-check:
	$(PYTHON) model/cases.py --check

# testbench and its strength, on the rtl
bench:
	signoff run signoff/xe_top.toml --only lock,design,bench --out $(BUILD_ROOT)/signoff-bench

function:
	signoff run signoff/xe_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff-function

# constraints and taps before routing; the top stands on views of the placed tile
CI_VIEWS := $(BUILD_ROOT)/ci-views

ci-tile-views: tile-place
	mkdir -p $(CI_VIEWS)
	ln -sfn ../xe_tile/5_2_place.odb $(CI_VIEWS)/6_final.odb
	for corner in slow typ fast; do \
	  env LEVEL=xe_tile BUILD_DIR=$(CI_VIEWS) SDC_FILE=$(TILE_SDC) VIEW_CORNER=$$corner VIEW_PARASITICS=placement \
	  $(OPENROAD) flow/scripts/views.tcl > $(CI_VIEWS)/$$corner.log 2>&1 || { tail -20 $(CI_VIEWS)/$$corner.log; exit 1; }; \
	done

early: tile-gplace top-synth ci-tile-views
	signoff run signoff/xe_tile.toml --early $(TILE)/5_1_gplace.odb --out $(BUILD_ROOT)/signoff-tile-early
	signoff run signoff/xe_top.toml --early $(TOP)/1_synth.v -D tile_views=$(CI_VIEWS)/views --out $(BUILD_ROOT)/signoff-top-early

# the landing check
ci: model cases-check function ci-flow early

# the project's own checks across the levels
.PHONY: check-reset check-scan check-channels check-clock-tree check-flat-timing project-checks

check-reset:
	scripts/four_state_sim.sh

check-scan:
	TILE_DB=$(TILE)/$(TILE_FINAL) TOP_DB=$(TOP)/$(TOP_FINAL) scripts/scan_shift.sh

check-channels:
	DB=$(TOP)/$(TOP_FINAL) $(OPENROAD) scripts/check_tile_channels.tcl

check-clock-tree:
	TILE_DB=$(TILE)/$(TILE_FINAL) TOP_DB=$(TOP)/$(TOP_FINAL) TILE_SPEF=$(TILE_SPEF) TOP_SPEF=$(TOP_SPEF) \
	  scripts/flat_sta.sh clock_tree_report

check-flat-timing:
	TILE_DB=$(TILE)/$(TILE_FINAL) TOP_DB=$(TOP)/$(TOP_FINAL) TILE_SPEF=$(TILE_SPEF) TOP_SPEF=$(TOP_SPEF) \
	  scripts/flat_sta.sh flat_timing

project-checks: check-reset check-scan check-channels check-clock-tree check-flat-timing

# every level from a clean checkout to GDS, then sign-off and the own checks
.PHONY: signoff
signoff: tile-gds tile-views top-gds
	status=0; \
	signoff run signoff/xe_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/xe_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) project-checks TILE_FINAL=6_final.odb TOP_FINAL=6_final.odb \
	  TILE_SPEF=$(TILE)/6_final.spef TOP_SPEF=$(TOP)/6_final.spef || status=1; \
	exit $$status

# hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, constraints and pin order
.PHONY: handoff tile-handoff top-views top-handoff

tile-handoff: tile-gds tile-views
	$(STAGE) xe_tile handoff handoff/xe_tile.pins $(TILE)/6_final.odb $(TILE_SDC) flow/scripts/load.tcl flow/scripts/handoff.tcl -- \
	  env SDC_FILE=$(TILE_SDC) $(OPENROAD) flow/scripts/handoff.tcl

top-views: top-finish
	$(STAGE) xe_top views views/xe_top_fast.lib $(TOP)/6_final.odb $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,views.tcl) -- env SDC_FILE=$(TOP_SDC) sh -c \
	  'for corner in slow typ fast; do VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl || exit 1; done'

top-handoff: top-gds top-views
	$(STAGE) xe_top handoff handoff/xe_top.pins $(TOP)/6_final.odb $(TOP_SDC) flow/scripts/load.tcl flow/scripts/handoff.tcl -- \
	  env SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/scripts/handoff.tcl

handoff: tile-handoff top-handoff
