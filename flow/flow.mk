# Block flow, synthesis to placement

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR     ?= build/flow
DESIGN_JSON  ?= design.json
FLOW_SCRIPTS := flow/scripts

# Threads, 12 of the 15 cores for a full run alone
NUM_THREADS ?= 12

# Design settings
LANES ?= 3
# Synthesis flavour
SYNTH_VT ?= LVT
# Setup repair flavour, combinational cells only
REPAIR_VT ?= SLVT
# Hold guard of setup repair, ps
VT_HOLD_GUARD_PS ?= 20
MACRO_MASTERS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
# Platform's list plus DFFHQx4, which has no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
BUFFER_CELL_AND_PORTS := BUFx2_ASAP7_75t_L A Y
ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
# Four BUFx2 inputs
ABC_LOAD_FF := 3.898
# ABC's delay target is the core_clk period less this margin (495 ps at 833). The margin is large
# because ABC times no wires and no clock skew.
ABC_MARGIN_PS ?= 338

# Floorplan settings
# Starting utilization, reported on a fixed outline
CORE_UTILIZATION ?= 0.54
# Height (N-S) over width (W-E)
CORE_ASPECT ?= 1.5
# Outline of the 1.2 RTL freeze in sites and rows, 0 to size from area
CORE_SITES ?= 2465
CORE_ROWS ?= 740
SCAN_CHAINS ?= 16
# Synchroniser first stages by instance path, kept out of scan
SYNC_FIRST_STAGES ?= *u_sync_*.meta_reg u_rst_sync_*.meta_reg
# Lane placement guides, off
# With them the units outside the lanes miss setup at SS by about 100 ps after placement.
LANE_GUIDES ?= 0
# Cells of lane N, where ? stands for each bracket, since get_cells on this build matches no
# escaped bracket.
LANE_PATTERN ?= gen_lane?%d?.u_lane.*
# Unit guides, cell pattern and box in core fractions (x0 y0 x1 y1), none by default
UNIT_GUIDES ?=
# Global placer options over the flow's
GPL_ARGS ?=

# Functional constraints: design.json's first SDC unless given
DESIGN_SDC := $(shell jq -r '.flow.sdc[0] // empty' $(DESIGN_JSON) 2>/dev/null)
SDC_FILE ?= $(if $(DESIGN_SDC),$(DESIGN_SDC),constraints/phe_engine_func.sdc)

RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES := $(foreach dir,$(shell jq -r '(.inc // [])[]' $(DESIGN_JSON) 2>/dev/null),$(wildcard $(dir)/*))

YOSYS    ?= yosys
OPENROAD ?= openroad

export FLOW_DIR DESIGN_JSON PLATFORM_DIR NUM_THREADS LANES SYNTH_VT REPAIR_VT VT_HOLD_GUARD_PS MACRO_MASTERS DONT_USE_CELLS
export ABC_MARGIN_PS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT BUFFER_CELL_AND_PORTS ABC_DRIVER_CELL ABC_LOAD_FF
export CORE_UTILIZATION CORE_ASPECT CORE_SITES CORE_ROWS SCAN_CHAINS SYNC_FIRST_STAGES LANE_GUIDES LANE_PATTERN UNIT_GUIDES GPL_ARGS SDC_FILE

RESULTS := $(FLOW_DIR)/results
REPORTS := $(FLOW_DIR)/reports
LOGS    := $(FLOW_DIR)/logs
STAMPS  := $(FLOW_DIR)/stamps

# Settings text that enters each stage's hash
SYNTH_SETTINGS     := $(LANES) $(SYNTH_VT) $(ABC_MARGIN_PS) $(MACRO_MASTERS) $(DONT_USE_CELLS) $(ABC_LOAD_FF) $(ABC_DRIVER_CELL)
FLOORPLAN_SETTINGS := $(REPAIR_VT) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_SITES) $(CORE_ROWS) $(MACRO_MASTERS) $(SYNC_FIRST_STAGES)
GLOBAL_PLACE_SETTINGS := $(SCAN_CHAINS) $(LANE_GUIDES) $(LANE_PATTERN) $(LANES) $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) $(UNIT_GUIDES) $(GPL_ARGS)

# Stage hash, rewritten only on a change, so that no stage reruns on file dates
# $(1) inputs, $(2) settings text
define stage_sum
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Layout picture
IMAGE_PIXELS := 800
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT) $(REPAIR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

.PHONY: synth floorplan global-place place cts route finish flow-summary flow-clean FORCE
FORCE:

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_1_place_gp.odb
place: $(RESULTS)/3_place.odb

# Synthesis
$(STAMPS)/synth.sum: FORCE
	$(call stage_sum,$(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES) $(FLOW_SCRIPTS)/synth.tcl,$(SYNTH_SETTINGS))

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "flow: synth"
	@# abc hangs with a long TMPDIR and no terminal
	TMPDIR=/tmp $(YOSYS) -q -l $(LOGS)/1_synth.log -c $(FLOW_SCRIPTS)/synth.tcl > /dev/null
	@cat $(REPORTS)/synth_counts.txt

# Floorplan
$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.v FORCE
	$(call stage_sum,$(RESULTS)/1_synth.v $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,load.tcl floorplan.tcl scan_swap.tcl pdn.tcl),$(FLOORPLAN_SETTINGS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@echo "flow: floorplan"
	$(OPENROAD_RUN) -log $(LOGS)/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl > /dev/null
	@grep -E '^floorplan:' $(LOGS)/2_floorplan.log

# Global placement, CI's last stage
$(STAMPS)/global_place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stage_sum,$(RESULTS)/2_floorplan.odb $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,load.tcl global_place.tcl scan_stitch.tcl),$(GLOBAL_PLACE_SETTINGS))

$(RESULTS)/3_1_place_gp.odb: $(STAMPS)/global_place.sum
	@echo "flow: global place"
	$(OPENROAD_RUN) -log $(LOGS)/3_1_place_gp.log $(FLOW_SCRIPTS)/global_place.tcl > /dev/null
	@grep -E '^place:' $(LOGS)/3_1_place_gp.log

# Placement
$(STAMPS)/place.sum: $(RESULTS)/3_1_place_gp.odb FORCE
	$(call stage_sum,$(RESULTS)/3_1_place_gp.odb $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,load.tcl place.tcl layout_image.py),)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	@echo "flow: place"
	$(OPENROAD_RUN) -log $(LOGS)/3_place.log $(FLOW_SCRIPTS)/place.tcl > /dev/null
	@grep -E '^place:' $(LOGS)/3_place.log
	@# OpenROAD's offscreen save_image fails here (GUI-0078): KLayout draws the picture
	@klayout -zz -r $(FLOW_SCRIPTS)/layout_image.py -rd def_file=$(RESULTS)/3_place.def \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd image=$(REPORTS)/place.png -rd pixels=$(IMAGE_PIXELS) \
	  > $(LOGS)/3_place_image.log 2>&1 || echo "flow: layout picture failed, see $(LOGS)/3_place_image.log"

# Report excerpts for a run record
flow-summary:
	@mkdir -p runs
	@{ echo "# $(FLOW_DIR) $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	  cat $(REPORTS)/synth_counts.txt 2>/dev/null; \
	  grep -hE '^floorplan:' $(LOGS)/2_floorplan.log 2>/dev/null; \
	  cat $(REPORTS)/place_summary.txt 2>/dev/null; \
	  sed -n '/^Startpoint/,/slack/p' $(REPORTS)/place_setup.rpt 2>/dev/null | head -60; } > runs/flow_summary.txt
	@echo "flow: wrote runs/flow_summary.txt"

flow-clean:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS)

include flow/backend.mk
