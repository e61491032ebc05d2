# Metal-only changes: a patch of connections under eco/ is applied to a copy of a
# level's final database in a build folder of its own, and the level's own build
# stays as it is. A trial also carries its scratch rtl as a patch of rtl/, which
# is synthesized for the equivalence check and never built into the level.
.PHONY: trial-tile trial-top trial-tile-rtl trial-top-rtl trial-tile-checks trial-top-checks

TRIAL_TILE := $(BUILD_ROOT)/trial_tile
TRIAL_TOP := $(BUILD_ROOT)/trial_top
METAL_ECO_SCRIPTS := flow/scripts/load.tcl flow/scripts/metal_eco.tcl flow/scripts/eco_route.tcl \
  flow/scripts/eco_splice.tcl flow/scripts/metal_eco_finish.tcl

# the scratch rtl and a design file that lists it
trial_rtl = rm -rf $(1)/rtl && mkdir -p $(1) && cp -r rtl $(1)/rtl && patch -s -d $(1) -p1 < $(2) && \
  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  d["files"] = [f.replace("rtl/", sys.argv[2] + "/rtl/", 1) for f in d["files"]]; \
  d.get("bench", {})["files"] = [f.replace("rtl/", sys.argv[2] + "/rtl/", 1) for f in d.get("bench", {}).get("files", [])]; \
  json.dump(d, open(sys.argv[2] + "/design.json", "w"), indent=2)' $(3) $(1)

# level, trial folder, level's final build, patch
metal_eco_stage = BUILD_ROOT=$(2) $(STAGE) $(1) metal 6_final.odb $(3)/6_final.odb $(4) $(METAL_ECO_SCRIPTS) \
  flow/$(1)/design.tcl flow/$(1)/route.tcl -- env SDC_FILE=constraints/$(1).sdc ECO_PATCH=$(4) ECO_PREFIX=6_5_metal \
  ECO_ROUND=_metal ECO_METAL_ONLY=1 sh -c 'cp $(3)/6_final.odb "$$BUILD_DIR/start.odb" && \
  $(OPENROAD) flow/scripts/metal_eco.tcl && $(OPENROAD) flow/scripts/eco_route.tcl && \
  $(OPENROAD) flow/scripts/eco_splice.tcl && $(OPENROAD) flow/scripts/metal_eco_finish.tcl'

# The file list is read when the synthesis recipe expands, so the copy is a
# target of its own.
trial-tile-rtl:
	$(call trial_rtl,$(TRIAL_TILE),eco/trial_tile/rtl.patch,$(TILE_JSON))

trial-tile: tile-gds trial-tile-rtl
	BUILD_ROOT=$(TRIAL_TILE) $(STAGE) xe_tile synth 1_synth.v $(TRIAL_TILE)/design.json flow/scripts/synth.tcl \
	  flow/scripts/abc_delay.script flow/xe_tile/design.tcl $(call rtl_files,$(TRIAL_TILE)/design.json) -- \
	  $(call synth_command,$(TRIAL_TILE)/design.json)
	$(call metal_eco_stage,xe_tile,$(TRIAL_TILE),$(TILE),eco/trial_tile/cells.eco)
	BUILD_ROOT=$(TRIAL_TILE) $(STAGE) xe_tile gds 6_final.gds $(TRIAL_TILE)/xe_tile/6_final.def flow/scripts/gds.py \
	  flow/xe_tile/design.tcl -- klayout -b -r flow/scripts/gds.py

# the top's trial stands on the released tile
trial-top-rtl:
	$(call trial_rtl,$(TRIAL_TOP),eco/trial_top/rtl.patch,$(TOP_JSON))
	ln -sfn ../xe_tile $(TRIAL_TOP)/xe_tile

trial-top: top-gds trial-top-rtl
	BUILD_ROOT=$(TRIAL_TOP) $(STAGE) xe_top synth 1_synth.v $(TRIAL_TOP)/design.json flow/scripts/synth.tcl \
	  flow/scripts/abc_delay.script flow/xe_top/design.tcl $(call rtl_files,$(TRIAL_TOP)/design.json) -- \
	  $(call synth_command,$(TRIAL_TOP)/design.json)
	$(call metal_eco_stage,xe_top,$(TRIAL_TOP),$(TOP),eco/trial_top/cells.eco)
	BUILD_ROOT=$(TRIAL_TOP) $(STAGE) xe_top gds 6_final.gds $(TRIAL_TOP)/xe_top/6_final.def \
	  $(TILE)/6_final.gds $(TILE)/views/xe_tile.lef flow/scripts/gds.py flow/xe_top/design.tcl -- \
	  klayout -b -r flow/scripts/gds.py

# Sign-off of a trial leaves out the bench and the gate simulation, because the
# held testbench expects the released function.
TRIAL_CHECKS := lock,design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

trial-tile-checks: trial-tile
	signoff run signoff/xe_tile_trial.toml --only $(TRIAL_CHECKS) -j $(SIGNOFF_JOBS) --out $(TRIAL_TILE)/signoff
	status=0; \
	OUT=$(TRIAL_TILE)/checks/scan TILE_DB=$(TRIAL_TILE)/xe_tile/6_final.odb TOP_DB=$(TOP)/6_final.odb \
	  scripts/scan_shift.sh || status=1; \
	OUT=$(TRIAL_TILE)/checks/clock TILE_DB=$(TRIAL_TILE)/xe_tile/6_final.odb TOP_DB=$(TOP)/6_final.odb \
	  TILE_SPEF=$(TRIAL_TILE)/xe_tile/6_final.spef TOP_SPEF=$(TOP)/6_final.spef scripts/flat_sta.sh clock_tree_report || status=1; \
	OUT=$(TRIAL_TILE)/checks/flat TILE_DB=$(TRIAL_TILE)/xe_tile/6_final.odb TOP_DB=$(TOP)/6_final.odb \
	  TILE_SPEF=$(TRIAL_TILE)/xe_tile/6_final.spef TOP_SPEF=$(TOP)/6_final.spef scripts/flat_sta.sh flat_timing || status=1; \
	exit $$status

trial-top-checks: trial-top
	signoff run signoff/xe_top_trial.toml --only $(TRIAL_CHECKS) -j $(SIGNOFF_JOBS) --out $(TRIAL_TOP)/signoff
	status=0; \
	OUT=$(TRIAL_TOP)/checks/scan TILE_DB=$(TILE)/6_final.odb TOP_DB=$(TRIAL_TOP)/xe_top/6_final.odb \
	  scripts/scan_shift.sh || status=1; \
	OUT=$(TRIAL_TOP)/checks/clock TILE_DB=$(TILE)/6_final.odb TOP_DB=$(TRIAL_TOP)/xe_top/6_final.odb \
	  TILE_SPEF=$(TILE)/6_final.spef TOP_SPEF=$(TRIAL_TOP)/xe_top/6_final.spef scripts/flat_sta.sh clock_tree_report || status=1; \
	OUT=$(TRIAL_TOP)/checks/flat TILE_DB=$(TILE)/6_final.odb TOP_DB=$(TRIAL_TOP)/xe_top/6_final.odb \
	  TILE_SPEF=$(TILE)/6_final.spef TOP_SPEF=$(TRIAL_TOP)/xe_top/6_final.spef scripts/flat_sta.sh flat_timing || status=1; \
	exit $$status
