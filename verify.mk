PYTHON ?= python3
SIGNOFF_JOBS ?= 6
TILE_FINAL ?= 5_2_place.odb
TILE_SPEF ?=
TOP_SPEF ?=
TOP_FINAL ?= 5_2_place.odb

.PHONY: model cases cases-check bench function tile-bench tile-bench-fault ci-tile-views early ci

# reference model and generated cases
model:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) model/cases.py
	$(PYTHON) model/tile_cases.py

cases-check:
	$(PYTHON) model/cases.py --check
	$(PYTHON) model/tile_cases.py --check

# testbench and its strength, on the rtl
bench:
	signoff run signoff/xe_top.toml --only lock,design,bench --out $(BUILD_ROOT)/signoff-bench

function:
	signoff run signoff/xe_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff-function

# the tile alone at every coefficient width, which the top's testbench cannot set
tile-bench:
	OUT=$(BUILD_ROOT)/checks/tile_bench tests/tile/run_tile_bench.sh

# a fault that only widths 9 and 10 can show must fail all twelve of their runs
TILE_FAULT := $(BUILD_ROOT)/checks/tile_fault

tile-bench-fault:
	rm -rf $(TILE_FAULT)
	mkdir -p $(TILE_FAULT)
	cp -r rtl $(TILE_FAULT)/rtl
	patch -s -d $(TILE_FAULT) -p1 < tests/tile/sign_extension.patch
	status=0; \
	RTL_DIR=$(TILE_FAULT)/rtl OUT=$(TILE_FAULT)/run WIDTHS="9 10" tests/tile/run_tile_bench.sh > $(TILE_FAULT)/run.log 2>&1 && status=1; \
	failed=$$(grep -c '^tile bench: FAIL ([0-9]* mismatches)' $(TILE_FAULT)/run.log); \
	[ "$$failed" = 12 ] || status=1; \
	if [ $$status = 0 ]; then echo "tile bench fault: PASS (12 of 12 runs fail)"; \
	else echo "tile bench fault: FAIL ($$failed of 12 runs fail, see $(TILE_FAULT)/run.log)"; exit 1; fi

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
ci: model cases-check function tile-bench tile-bench-fault ci-flow early

# the project's own checks across the levels
.PHONY: check-reset check-scan check-channels check-clock-tree check-flat-timing check-topmetal2 \
  check-topmetal2-cases check-pin-order pin-order check-spares check-revision check-spares-cases project-checks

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

TOPMETAL2_CHECK := klayout -b -r scripts/check_topmetal2.py
TOPMETAL2_CASES := $(BUILD_ROOT)/checks/topmetal2-cases

check-topmetal2:
	status=0; \
	$(TOPMETAL2_CHECK) -rd gds=$(TILE)/6_final.gds -rd top=xe_tile \
	  -rd report=$(BUILD_ROOT)/checks/topmetal2/xe_tile.rpt || status=1; \
	$(TOPMETAL2_CHECK) -rd gds=$(TOP)/6_final.gds -rd top=xe_top \
	  -rd report=$(BUILD_ROOT)/checks/topmetal2/xe_top.rpt || status=1; \
	exit $$status

# the check's exit status on each case must match its folder: pass 0, fail 1, error 2
check-topmetal2-cases:
	klayout -b -r tests/cases/topmetal2/make_cases.py -rd out=$(TOPMETAL2_CASES)
	status=0; \
	for expected in pass:0 fail:1 error:2; do \
	  folder=$(TOPMETAL2_CASES)/$${expected%:*}; \
	  ls $$folder/*.gds > /dev/null || status=1; \
	  for gds in $$folder/*.gds; do \
	    name=$$(basename $$gds .gds); \
	    verdict=$$(set -o pipefail; $(TOPMETAL2_CHECK) -rd gds=$$gds -rd top=$$name -rd report=$$folder/$$name.rpt | tail -1); \
	    result=$$?; \
	    [ $$result = $${expected#*:} ] || { verdict="$$verdict (exit $$result, expected $${expected#*:})"; status=1; }; \
	    echo "$${expected%:*}/$$name: $$verdict"; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "topmetal2 cases: PASS"; else echo "topmetal2 cases: FAIL"; exit 1; fi

# spare reach on both levels, and the revision cells of the top
check-spares:
	status=0; \
	DB=$(TILE)/$(TILE_FINAL) $(OPENROAD) scripts/check_spares.tcl || status=1; \
	DB=$(TOP)/$(TOP_FINAL) $(OPENROAD) scripts/check_spares.tcl || status=1; \
	exit $$status

check-revision:
	DB=$(TOP)/$(TOP_FINAL) $(OPENROAD) scripts/check_revision.tcl

# each spoiled copy of a final database must fail its check
SPARE_CASES := $(BUILD_ROOT)/checks/spare-cases
spare_case = mkdir -p $(SPARE_CASES) && \
  LEVEL_DB=$(2) CASE=$(1) OUT=$(SPARE_CASES)/$(1).odb $(OPENROAD) tests/cases/spares/make_cases.tcl \
  > $(SPARE_CASES)/$(1).log 2>&1 || { echo "$(1): the case was not written"; exit 1; }; \
  if DB=$(SPARE_CASES)/$(1).odb $(OPENROAD) scripts/$(3) > $(SPARE_CASES)/$(1).check.log 2>&1; then \
  echo "$(1): passed, expected a failure"; status=1; else echo "$(1): $$(tail -1 $(SPARE_CASES)/$(1).check.log)"; fi

check-spares-cases:
	status=0; \
	$(call spare_case,spare_one_cluster,$(TILE)/$(TILE_FINAL),check_spares.tcl); \
	$(call spare_case,spare_gate_in_use,$(TOP)/$(TOP_FINAL),check_spares.tcl); \
	$(call spare_case,spare_cell_moved,$(TILE)/$(TILE_FINAL),check_spares.tcl); \
	$(call spare_case,revision_twin_moved,$(TOP)/$(TOP_FINAL),check_revision.tcl); \
	$(call spare_case,revision_both_connected,$(TOP)/$(TOP_FINAL),check_revision.tcl); \
	$(call spare_case,revision_cell_removed,$(TOP)/$(TOP_FINAL),check_revision.tcl); \
	if [ $$status = 0 ]; then echo "spare cases: PASS"; else echo "spare cases: FAIL"; exit 1; fi

# the committed pin order tables against the final databases, and their regeneration
check-pin-order:
	status=0; \
	DB=$(TILE)/6_final.odb $(OPENROAD) scripts/pin_order.tcl || status=1; \
	DB=$(TOP)/6_final.odb $(OPENROAD) scripts/pin_order.tcl || status=1; \
	exit $$status

pin-order:
	WRITE=1 DB=$(TILE)/6_final.odb $(OPENROAD) scripts/pin_order.tcl
	WRITE=1 DB=$(TOP)/6_final.odb $(OPENROAD) scripts/pin_order.tcl

# the top's feed points for sign-off's IR analysis, from the final database
.PHONY: power-sources check-power-sources

power-sources:
	DB=$(TOP)/6_final.odb OUT=signoff/xe_top.power.toml $(OPENROAD) scripts/power_sources.tcl

check-power-sources:
	mkdir -p $(BUILD_ROOT)/checks
	DB=$(TOP)/$(TOP_FINAL) OUT=$(BUILD_ROOT)/checks/xe_top.power.toml $(OPENROAD) scripts/power_sources.tcl
	if diff -q signoff/xe_top.power.toml $(BUILD_ROOT)/checks/xe_top.power.toml; then \
	  echo "power sources: PASS"; else echo "power sources: FAIL (make power-sources)"; exit 1; fi

project-checks: tile-bench check-reset check-scan check-channels check-clock-tree check-flat-timing check-topmetal2 \
  check-pin-order check-power-sources check-spares check-revision check-antenna-strict check-pin-antenna check-handoff

# every level from a clean checkout to GDS, then sign-off and the own checks
.PHONY: signoff
signoff: tile-gds tile-views top-gds
	status=0; \
	signoff run signoff/xe_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/xe_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) project-checks TILE_FINAL=6_final.odb TOP_FINAL=6_final.odb \
	  TILE_SPEF=$(TILE)/6_final.spef TOP_SPEF=$(TOP)/6_final.spef || status=1; \
	exit $$status

# hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlists, constraints and pin order
.PHONY: handoff tile-handoff top-views top-handoff

handoff_inputs = $(addprefix $(BUILD_ROOT)/$(1)/,6_final.odb 6_final.gds views/$(1).lef \
  $(foreach corner,slow typ fast,views/$(1)_$(corner).lib views/$(1)_$(corner).spef)) \
  flow/scripts/load.tcl flow/scripts/handoff.tcl flow/scripts/handoff_sdc.tcl scripts/pin_order.tcl flow/$(1)/design.tcl

# the constraints take one openroad session for each corner and mode
handoff_command = sh -c 'rm -rf "$${BUILD_DIR:?}/handoff" && \
  for corner in slow typ fast; do for mode in func shift; do \
  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(OPENROAD) flow/scripts/handoff_sdc.tcl || exit 1; done; done && \
  WRITE=1 DB="$$BUILD_DIR/6_final.odb" PINS="$$BUILD_DIR/handoff/pins" $(OPENROAD) scripts/pin_order.tcl && \
  $(OPENROAD) flow/scripts/handoff.tcl'

tile-handoff: tile-gds tile-views
	$(STAGE) xe_tile handoff handoff/README.rst $(call handoff_inputs,xe_tile) $(TILE_SDC) -- \
	  env SDC_FILE=$(TILE_SDC) $(handoff_command)

top-views: top-finish
	$(STAGE) xe_top views views/xe_top_fast.lib $(TOP)/6_final.odb $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,views.tcl pin_antenna.tcl) -- env SDC_FILE=$(TOP_SDC) sh -c \
	  'for corner in slow typ fast; do VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl || exit 1; done'

top-handoff: top-gds top-views
	$(STAGE) xe_top handoff handoff/README.rst $(call handoff_inputs,xe_top) $(TOP_SDC) $(TILE_VIEWS) -- \
	  env SDC_FILE=$(TOP_SDC) $(handoff_command)

handoff: tile-handoff top-handoff

# antenna figures on both abstracts against the final netlists
.PHONY: check-pin-antenna check-pin-antenna-cases check-antenna-strict check-antenna-strict-cases

check-pin-antenna: handoff
	status=0; \
	DB=$(TILE)/6_final.odb LEF=$(TILE)/handoff/xe_tile.lef $(OPENROAD) scripts/check_pin_antenna.tcl || status=1; \
	DB=$(TOP)/6_final.odb LEF=$(TOP)/handoff/xe_top.lef INNER_LEFS=$(TILE)/handoff/xe_tile.lef \
	  $(OPENROAD) scripts/check_pin_antenna.tcl || status=1; \
	exit $$status

# a copy of the tile's abstract with one pin's gate area changed must fail
PIN_ANTENNA_CASES := $(BUILD_ROOT)/checks/pin-antenna-cases

check-pin-antenna-cases: handoff
	mkdir -p $(PIN_ANTENNA_CASES)
	awk '/ANTENNAGATEAREA/ && !done { $$2 = $$2 + 0.1; done = 1 } { print }' $(TILE)/handoff/xe_tile.lef \
	  > $(PIN_ANTENNA_CASES)/gate_area_changed.lef
	! cmp -s $(TILE)/handoff/xe_tile.lef $(PIN_ANTENNA_CASES)/gate_area_changed.lef
	if DB=$(TILE)/6_final.odb LEF=$(PIN_ANTENNA_CASES)/gate_area_changed.lef $(OPENROAD) scripts/check_pin_antenna.tcl \
	  > $(PIN_ANTENNA_CASES)/gate_area_changed.log 2>&1; then \
	  echo "gate_area_changed: passed, expected a failure"; exit 1; fi
	echo "gate_area_changed: $$(tail -1 $(PIN_ANTENNA_CASES)/gate_area_changed.log)"
	echo "pin antenna cases: PASS"

# the kit's antenna deck in its strict form on both layouts
STRICT_ANTENNA := $(BUILD_ROOT)/checks/antenna-strict
STRICT_ANTENNA_CASES := $(BUILD_ROOT)/checks/antenna-strict-cases

check-antenna-strict:
	status=0; \
	THREADS=$(THREADS) scripts/antenna_strict.sh $(TILE)/6_final.gds xe_tile $(STRICT_ANTENNA) $(TILE)/6_final.odb || status=1; \
	THREADS=$(THREADS) scripts/antenna_strict.sh $(TOP)/6_final.gds xe_top $(STRICT_ANTENNA) $(TOP)/6_final.odb || status=1; \
	exit $$status

# the check's exit status on each case must match its folder: pass 0, fail 1
check-antenna-strict-cases:
	klayout -b -r tests/cases/antenna_strict/make_cases.py -rd out=$(STRICT_ANTENNA_CASES)
	status=0; \
	for expected in pass:0 fail:1; do \
	  folder=$(STRICT_ANTENNA_CASES)/$${expected%:*}; \
	  ls $$folder/*.gds > /dev/null || status=1; \
	  for gds in $$folder/*.gds; do \
	    name=$$(basename $$gds .gds); \
	    verdict=$$(set -o pipefail; THREADS=1 TIMEOUT=300 scripts/antenna_strict.sh $$gds $$name $$folder/$$name | tail -1); \
	    result=$$?; \
	    [ $$result = $${expected#*:} ] || { verdict="$$verdict (exit $$result, expected $${expected#*:})"; status=1; }; \
	    echo "$${expected%:*}/$$name: $$verdict"; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "strict antenna cases: PASS"; else echo "strict antenna cases: FAIL"; exit 1; fi
