# Block flow, clock tree to hand-off views

# Hand-off hold over the 8 ps uncertainty, ps. Flat top-level timing on this kit reads a block's
# inner hold 4 to 6 ps worse than the block alone.
HANDOFF_HOLD_PS := 6
# Hold margin after the tree and at global route, ps
HOLD_MARGIN_PS ?= 12
# Hold margin of the scan shift paths, ps
SHIFT_HOLD_MARGIN_PS ?= 12
# Signal and clock routing layers
ROUTING_LAYERS ?= M2-M7
# Global-route capacity reduction, layer and fraction
GRT_ADJUSTMENTS ?= M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1
# Timing repair on global-route parasitics: 1 on, 0 report only
GRT_REPAIR ?= 1
# Detailed-route iterations, at most
DRT_END_ITERATION ?= 64
# ECO rounds at most, one more than hold repair has needed, so that a reroute's setup miss gets a
# round of its own.
ECO_ROUNDS ?= 4
# ECO hold margin, functional and shift paths, ps
ECO_HOLD_MARGIN_PS ?= 10
# ECO setup margin at SS, ps. A full reroute moves the repaired paths by up to about 10 ps.
ECO_SETUP_MARGIN_PS ?= 15
# ECO hold-cell recovery, setup window at SS, ps
ECO_RECOVER_SETUP_PS ?= 25
# Hold guard of the recovery over the ECO margin, ps
ECO_RECOVER_HOLD_GUARD_PS ?= 5
# Filler and decap cells of both flavours, since the filler placer matches each gap's implant (DPL-0050)
FILL_CELLS := $(foreach vt,$(SYNTH_VT) $(REPAIR_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(subst VT,,$(vt))))
# Cells without a layout stay black boxes in the GDS
GDS_ALLOW_EMPTY ?= fake.*
# Gate balance at TT, where the plan's skew and insertion are read: taps balanced at SS landed
# 10 to 25 ps off there (runs 21 and 29). Far taps are trimmed from 10 ps in two passes, and early
# taps take a series buffer, since a weaker tap buffer moved key_norm's configuration taps earlier.
GATE_BALANCE_CORNER ?= tt
GATE_FAR_PS ?= 10
GATE_FAR_PASSES ?= 2
GATE_EARLY_SERIES ?= 1
# Trunk buffer sizing after gate balance (1 on), and the mean arrival at the balanced corner above
# which no tree buffer is weakened, ps: 5 ps under the plan's insertion, for legalization and repair
TRUNK_TRIM ?= 1
TRUNK_INSERTION_MAX_PS ?= 295
# Corners of the timing views
VIEW_CORNERS ?= ss tt ff
# Extraction rules of the platform
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

export GATE_FAR_PS GATE_FAR_PASSES GATE_EARLY_SERIES GATE_BALANCE_CORNER TRUNK_TRIM TRUNK_INSERTION_MAX_PS
export HANDOFF_HOLD_PS HOLD_MARGIN_PS SHIFT_HOLD_MARGIN_PS ECO_ROUNDS ECO_HOLD_MARGIN_PS ECO_SETUP_MARGIN_PS ECO_RECOVER_SETUP_PS ECO_RECOVER_HOLD_GUARD_PS ROUTING_LAYERS GRT_ADJUSTMENTS GRT_REPAIR DRT_END_ITERATION FILL_CELLS GDS_ALLOW_EMPTY RCX_RULES

VIEWS   := $(FLOW_DIR)/views
OBJECTS := $(FLOW_DIR)/objects

CTS_SETTINGS   := $(VT_HOLD_GUARD_PS) $(HOLD_MARGIN_PS) $(SHIFT_HOLD_MARGIN_PS) $(DONT_USE_CELLS) \
  $(GATE_FAR_PS) $(GATE_FAR_PASSES) $(GATE_EARLY_SERIES) $(GATE_BALANCE_CORNER) $(TRUNK_TRIM) $(TRUNK_INSERTION_MAX_PS)
GRT_SETTINGS   := $(VT_HOLD_GUARD_PS) $(ROUTING_LAYERS) $(GRT_ADJUSTMENTS) $(GRT_REPAIR) $(HOLD_MARGIN_PS) $(SHIFT_HOLD_MARGIN_PS)
ROUTE_SETTINGS := $(ROUTING_LAYERS) $(DRT_END_ITERATION) $(FILL_CELLS)
ECO_SETTINGS := $(VT_HOLD_GUARD_PS) $(ROUTE_SETTINGS) $(GRT_ADJUSTMENTS) $(HANDOFF_HOLD_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_RECOVER_SETUP_PS) $(ECO_RECOVER_HOLD_GUARD_PS) $(ECO_ROUNDS) $(RCX_RULES) $(DONT_USE_CELLS)
FINISH_SETTINGS := $(GDS_ALLOW_EMPTY) $(RCX_RULES)
VIEWS_SETTINGS := $(VIEW_CORNERS) $(RCX_RULES)

# Cell GDS of both flavours, and LEFs for the KLayout technology
GDS_FILES := $(foreach vt,$(SYNTH_VT) $(REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT) $(REPAIR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

# OpenROAD session of a stage, $(1) log name, $(2) script
# The previous log stays as .prev.log, so that a rerun keeps a failed session's log. The terminal
# output goes to LOG.out, whose tail is shown on a failure, since the tool can exit with no message
# in its log.
OPENROAD_STAGE = { [ ! -f $(LOGS)/$(1).log ] || mv -f $(LOGS)/$(1).log $(LOGS)/$(1).prev.log; } && \
  { $(OPENROAD_RUN) -log $(LOGS)/$(1).log $(FLOW_SCRIPTS)/$(2) > $(LOGS)/$(1).out 2>&1 \
    || { status=$$?; echo "flow: $(1) exited $$status; last lines of $(LOGS)/$(1).out:"; tail -20 $(LOGS)/$(1).out; exit $$status; }; }

.PHONY: cts grt route eco finish views

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/6_final.odb
finish: $(RESULTS)/6_final.gds
views: $(VIEWS)/phe_engine_func.sdc

# Clock tree, then the TT figures in a session of their own
$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call stage_sum,$(RESULTS)/3_place.odb $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,corners.tcl cts.tcl gate_balance.tcl trunk_trim.tcl clock_tt.tcl),$(CTS_SETTINGS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "flow: cts"
	$(call OPENROAD_STAGE,4_cts,cts.tcl)
	@grep -E '^cts:' $(LOGS)/4_cts.log
	$(call OPENROAD_STAGE,4_cts_tt,clock_tt.tcl)
	@grep -E '^cts:' $(LOGS)/4_cts_tt.log

# Global route; stops on overflow
$(STAMPS)/grt.sum: $(RESULTS)/4_cts.odb FORCE
	$(call stage_sum,$(RESULTS)/4_cts.odb $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,corners.tcl grt.tcl),$(GRT_SETTINGS))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	@echo "flow: grt"
	$(call OPENROAD_STAGE,5_1_grt,grt.tcl)
	@grep -E '^grt:' $(LOGS)/5_1_grt.log

# Detailed route and fill
$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call stage_sum,$(RESULTS)/5_1_grt.odb $(SDC_FILE) $(FLOW_SCRIPTS)/drt.tcl,$(ROUTE_SETTINGS))

$(RESULTS)/5_2_route.odb: $(STAMPS)/route.sum
	@echo "flow: route"
	$(call OPENROAD_STAGE,5_2_route,drt.tcl)
	@grep -E '^drt:' $(LOGS)/5_2_route.log

# Timing ECO
$(STAMPS)/eco.sum: $(RESULTS)/5_2_route.odb FORCE
	$(call stage_sum,$(RESULTS)/5_2_route.odb $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,corners.tcl eco.tcl),$(ECO_SETTINGS))

$(RESULTS)/6_final.odb: $(STAMPS)/eco.sum
	@echo "flow: eco"
	$(call OPENROAD_STAGE,5_3_eco,eco.tcl)
	@grep -E '^eco:' $(LOGS)/5_3_eco.log

# Hold ECO trial on the final block, written as 6_hold.odb beside it and not part of make signoff
# (release 1.3 trials, section Hold at FF on the derivative)
HOLD_ECO_MARGIN_PS ?= 4
export HOLD_ECO_MARGIN_PS
.PHONY: hold-eco
hold-eco: $(RESULTS)/6_final.odb
	@mkdir -p $(REPORTS) $(LOGS)
	$(call OPENROAD_STAGE,6_hold_eco,hold_eco.tcl)
	@grep -E '^hold_eco:' $(LOGS)/6_hold_eco.log | grep -v ' ps, net '

# Final report, GDS and layout picture
$(STAMPS)/finish.sum: $(RESULTS)/6_final.odb FORCE
	$(call stage_sum,$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,corners.tcl finish.tcl layout_image.py),$(FINISH_SETTINGS))

$(RESULTS)/6_final.gds: $(STAMPS)/finish.sum
	@echo "flow: finish"
	$(call OPENROAD_STAGE,6_report,finish.tcl)
	@grep -E '^finish:' $(LOGS)/6_report.log
	@mkdir -p $(OBJECTS)
	@# LEF paths in the .lyt count from the DEF's folder
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OBJECTS)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(realpath $(RESULTS))
	klayout -zz -rd design_name=phe_engine -rd in_def=$(realpath $(RESULTS))/6_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(RESULTS)/6_final.tmp.gds -rd tech_file=$(OBJECTS)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_gds.log; false; }
	@mv $(RESULTS)/6_final.tmp.gds $(RESULTS)/6_final.gds
	@grep -E 'WARNING|ERROR' $(LOGS)/6_gds.log | sort | uniq -c | head -20 || true
	@klayout -zz -r $(FLOW_SCRIPTS)/layout_image.py -rd def_file=$(RESULTS)/6_final.def \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd image=$(REPORTS)/final.png -rd pixels=$(IMAGE_PIXELS) \
	  > $(LOGS)/6_final_image.log 2>&1 || echo "flow: layout picture failed, see $(LOGS)/6_final_image.log"

# Hand-off views, one session a step
$(STAMPS)/views.sum: $(RESULTS)/6_final.odb FORCE
	$(call stage_sum,$(RESULTS)/6_final.odb $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,corners.tcl views.tcl),$(VIEWS_SETTINGS))

$(VIEWS)/phe_engine_func.sdc: $(STAMPS)/views.sum
	@echo "flow: views"
	@mkdir -p $(VIEWS)
	export VIEW_STEP=physical && $(call OPENROAD_STAGE,7_views,views.tcl)
	$(foreach corner,$(VIEW_CORNERS),export VIEW_STEP=$(corner) && $(call OPENROAD_STAGE,7_views_$(corner),views.tcl) && ) true
	export VIEW_STEP=sdc_shift && $(call OPENROAD_STAGE,7_views_sdc_shift,views.tcl)
	export VIEW_STEP=sdc_func && $(call OPENROAD_STAGE,7_views_sdc_func,views.tcl)
	@ls $(LOGS)/7_views*.log | grep -v '\.prev\.log$$' | xargs grep -hE '^views:'
