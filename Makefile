SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
SEED ?= 1
BUILD_ROOT ?= build
TILE_JSON ?= designs/xe_tile.json
TOP_JSON ?= designs/xe_top.json
TILE_SDC ?= constraints/xe_tile.sdc
TOP_SDC ?= constraints/xe_top.sdc

export THREADS SEED BUILD_ROOT
export FLOW_DIR := flow
export QT_QPA_PLATFORM := offscreen

STAGE := flow/scripts/stage.sh
OPENROAD := openroad -no_init -exit
json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(2))' $(1) 2>/dev/null)
rtl_files = $(call json,$(1)," ".join(d["files"]))
rtl_includes = $(call json,$(1)," ".join(d.get("inc") or []))
clock_period = $(call json,$(1),d["clocks"][0]["period_ns"])
stage_scripts = flow/scripts/load.tcl $(addprefix flow/scripts/,$(2)) $(wildcard flow/$(1)/design.tcl $(addprefix flow/$(1)/,$(3)))
synth_inputs = $(1) $(call rtl_files,$(1)) flow/scripts/synth.tcl flow/scripts/abc_delay.script flow/$(2)/design.tcl
synth_command = env VERILOG_FILES="$(call rtl_files,$(1))" VERILOG_INCLUDE_DIRS="$(call rtl_includes,$(1))" \
  CLOCK_PERIOD=$(call clock_period,$(1)) yosys -c flow/scripts/synth.tcl

# The second round of an ECO repairs what the first one's new nets show once
# routed, and the third what the second's show. With two rounds, seeds 2 and 3
# of the tile ended 0.037 and 0.011 ns short once finished (runs tile-r19 and
# tile-r20), on chain outputs whose second-round changes missed once routed.
ECO_ROUNDS := 3

TILE := $(BUILD_ROOT)/xe_tile
TOP := $(BUILD_ROOT)/xe_top
TILE_VIEWS := $(TILE)/views/xe_tile.lef $(TILE)/views/xe_tile_slow.lib $(TILE)/views/xe_tile_typ.lib \
  $(TILE)/views/xe_tile_fast.lib

.PHONY: all flow place synth floorplan gplace views ci-flow check-floorplan clean-flow
.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-gplace tile-place tile-views
.PHONY: route gds tile-cts tile-grt tile-route tile-eco tile-finish tile-gds
.PHONY: top-synth top-floorplan top-scan top-pdn top-gplace top-place top-cts top-route top-eco top-finish top-gds

all: flow
flow: place
synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
gplace: tile-gplace top-gplace
place: tile-place top-place
route: tile-finish
gds: tile-gds
views: tile-views

include verify.mk
include eco.mk
include handoff.mk

# tile
tile-synth:
	$(STAGE) xe_tile synth 1_synth.v $(call synth_inputs,$(TILE_JSON),xe_tile) -- $(call synth_command,$(TILE_JSON))

tile-floorplan: tile-synth
	$(STAGE) xe_tile floorplan 2_floorplan.odb $(TILE)/1_synth.v $(TILE_SDC) \
	  $(call stage_scripts,xe_tile,floorplan.tcl,floorplan.tcl) -- env SDC_FILE=$(TILE_SDC) $(OPENROAD) flow/scripts/floorplan.tcl

tile-scan: tile-floorplan
	$(STAGE) xe_tile scan 3_scan.odb $(TILE)/2_floorplan.odb $(TILE_SDC) \
	  $(call stage_scripts,xe_tile,scan.tcl) -- env SDC_FILE=$(TILE_SDC) $(OPENROAD) flow/scripts/scan.tcl

tile-pdn: tile-scan
	$(STAGE) xe_tile pdn 4_pdn.odb $(TILE)/3_scan.odb $(TILE_SDC) \
	  $(call stage_scripts,xe_tile,pdn.tcl,pdn.tcl) -- env SDC_FILE=$(TILE_SDC) $(OPENROAD) flow/scripts/pdn.tcl

tile-gplace: tile-pdn
	$(STAGE) xe_tile gplace 5_1_gplace.odb $(TILE)/4_pdn.odb $(TILE_SDC) \
	  $(call stage_scripts,xe_tile,global_place.tcl spares.tcl spare_mix.tcl stitch.tcl,place.tcl) -- env SDC_FILE=$(TILE_SDC) $(OPENROAD) flow/scripts/global_place.tcl

tile-place: tile-gplace
	$(STAGE) xe_tile place 5_2_place.odb $(TILE)/5_1_gplace.odb $(TILE_SDC) \
	  $(call stage_scripts,xe_tile,detail_place.tcl,place.tcl) -- env SDC_FILE=$(TILE_SDC) $(OPENROAD) flow/scripts/detail_place.tcl

tile-cts: tile-place
	$(STAGE) xe_tile cts 6_1_cts.odb $(TILE)/5_2_place.odb $(TILE_SDC) \
	  $(call stage_scripts,xe_tile,cts.tcl clock_gates.tcl,cts.tcl) -- env SDC_FILE=$(TILE_SDC) $(OPENROAD) flow/scripts/cts.tcl

tile-grt: tile-cts
	$(STAGE) xe_tile grt 6_2_grt.odb $(TILE)/6_1_cts.odb $(TILE_SDC) \
	  $(call stage_scripts,xe_tile,global_route.tcl,cts.tcl route.tcl) -- env SDC_FILE=$(TILE_SDC) $(OPENROAD) flow/scripts/global_route.tcl

tile-route: tile-grt
	$(STAGE) xe_tile route 6_3_route.odb $(TILE)/6_2_grt.odb \
	  $(call stage_scripts,xe_tile,detail_route.tcl,route.tcl) -- $(OPENROAD) flow/scripts/detail_route.tcl

# Paths that the tree's repair leaves with slack lost up to 0.4 ns once routed
# and read at sign-off's capacitance (runs tile-r8 and tile-r9), so the routed
# tile is repaired like the top.
tile-eco: tile-route
	$(STAGE) xe_tile eco 6_4_eco.odb $(TILE)/6_3_route.odb $(TILE_SDC) \
	  $(call stage_scripts,xe_tile,eco.tcl eco_route.tcl eco_splice.tcl,cts.tcl route.tcl) -- env SDC_FILE=$(TILE_SDC) sh -c \
	  'for round in $$(seq $(ECO_ROUNDS)); do export ECO_ROUND=$$round; $(OPENROAD) flow/scripts/eco.tcl && \
	  $(OPENROAD) flow/scripts/eco_route.tcl && $(OPENROAD) flow/scripts/eco_splice.tcl || exit 1; done'

tile-finish: tile-eco
	$(STAGE) xe_tile finish 6_final.odb $(TILE)/6_4_eco.odb $(TILE_SDC) \
	  $(call stage_scripts,xe_tile,finish.tcl,route.tcl) -- env SDC_FILE=$(TILE_SDC) ROUTED_CHECKPOINT=6_4_eco.odb \
	  $(OPENROAD) flow/scripts/finish.tcl

tile-gds: tile-finish
	$(STAGE) xe_tile gds 6_final.gds $(TILE)/6_final.def flow/scripts/gds.py flow/xe_tile/design.tcl -- \
	  klayout -b -r flow/scripts/gds.py

# one openroad session a corner
tile-views: tile-finish
	$(STAGE) xe_tile views views/xe_tile_fast.lib $(TILE)/6_final.odb $(TILE_SDC) \
	  $(call stage_scripts,xe_tile,views.tcl pin_antenna.tcl) -- env SDC_FILE=$(TILE_SDC) sh -c \
	  'for corner in slow typ fast; do VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl || exit 1; done'

# top: the tiles stand as the views of the placed tile
top-synth:
	$(STAGE) xe_top synth 1_synth.v $(call synth_inputs,$(TOP_JSON),xe_top) -- $(call synth_command,$(TOP_JSON))

top-floorplan: top-synth tile-views
	$(STAGE) xe_top floorplan 2_floorplan.odb $(TOP)/1_synth.v $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,floorplan.tcl,floorplan.tcl regions.tcl route.tcl) -- env SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/scripts/floorplan.tcl

top-scan: top-floorplan
	$(STAGE) xe_top scan 3_scan.odb $(TOP)/2_floorplan.odb $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,scan.tcl) -- env SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/scripts/scan.tcl

top-pdn: top-scan
	$(STAGE) xe_top pdn 4_pdn.odb $(TOP)/3_scan.odb $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,pdn.tcl,pdn.tcl) -- env SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/scripts/pdn.tcl

top-gplace: top-pdn
	$(STAGE) xe_top gplace 5_1_gplace.odb $(TOP)/4_pdn.odb $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,global_place.tcl spares.tcl spare_mix.tcl stitch.tcl,place.tcl preplace.tcl columns.tcl) -- env SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/scripts/global_place.tcl

top-place: top-gplace
	$(STAGE) xe_top place 5_2_place.odb $(TOP)/5_1_gplace.odb $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,detail_place.tcl,place.tcl preplace.tcl columns.tcl) -- env SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/scripts/detail_place.tcl

top-cts: top-place
	$(STAGE) xe_top cts 6_1_cts.odb $(TOP)/5_2_place.odb $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,clock_trunk.tcl clock_taps.tcl clock_gates.tcl,cts.tcl) -- env SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/scripts/clock_trunk.tcl

top-route: top-cts
	$(STAGE) xe_top grt 6_2_grt.odb $(TOP)/6_1_cts.odb $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,top_global_route.tcl clock_taps.tcl,cts.tcl route.tcl) -- env SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/scripts/top_global_route.tcl
	$(STAGE) xe_top route 6_3_route.odb $(TOP)/6_2_grt.odb $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,detail_route.tcl,route.tcl) -- $(OPENROAD) flow/scripts/detail_route.tcl

top-eco: top-route
	$(STAGE) xe_top eco 6_4_eco.odb $(TOP)/6_3_route.odb $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,eco.tcl eco_route.tcl eco_splice.tcl,cts.tcl route.tcl) -- env SDC_FILE=$(TOP_SDC) sh -c \
	  'for round in $$(seq $(ECO_ROUNDS)); do export ECO_ROUND=$$round; $(OPENROAD) flow/scripts/eco.tcl && \
	  $(OPENROAD) flow/scripts/eco_route.tcl && $(OPENROAD) flow/scripts/eco_splice.tcl || exit 1; done'

top-finish: top-eco
	$(STAGE) xe_top finish 6_final.odb $(TOP)/6_4_eco.odb $(TOP_SDC) $(TILE_VIEWS) \
	  $(call stage_scripts,xe_top,finish.tcl,route.tcl) -- env SDC_FILE=$(TOP_SDC) ROUTED_CHECKPOINT=6_4_eco.odb \
	  $(OPENROAD) flow/scripts/finish.tcl

top-gds: top-finish tile-gds
	$(STAGE) xe_top gds 6_final.gds $(TOP)/6_final.def $(TILE)/6_final.gds $(TILE)/views/xe_tile.lef \
	  flow/scripts/gds.py flow/xe_top/design.tcl -- klayout -b -r flow/scripts/gds.py

# checks
ci-flow: tile-gplace
	LEVEL=xe_tile DB=$(TILE)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=xe_tile DB=$(TILE)/5_1_gplace.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: place
	LEVEL=xe_tile DB=$(TILE)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=xe_tile DB=$(TILE)/5_2_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=xe_top DB=$(TOP)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=xe_top DB=$(TOP)/5_2_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(TILE) $(TOP)
