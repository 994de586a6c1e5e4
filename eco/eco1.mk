# ECO 1 on the four-lane derivative: delay cells for hold at the hand-off (plan of record, section ECO 1)

# The released database, read and never written
ECO1_BASE   := build/l4/flow
ECO1_DIR    := build/l4/eco1
ECO1_START_ODB := $(ECO1_BASE)/results/6_final.odb
ECO1_RESULTS := $(ECO1_DIR)/results
ECO1_REPORTS := $(ECO1_DIR)/reports
ECO1_LOGS    := $(ECO1_DIR)/logs
ECO1_STAMPS  := $(ECO1_DIR)/stamps

# Hold target on extracted wires, ps: the hand-off 6 ps and 4 ps for the split nets' new wires
ECO1_HOLD_TARGET_PS ?= 10
# Readings list every endpoint under this, ps
ECO1_READ_LIMIT_PS ?= 20
# Setup kept at a load beyond the hold it gains, ps
ECO1_SETUP_KEEP_PS ?= 15
# Delay cell: synthesis flavour, 4 sites
ECO1_DELAY_CELL ?= HB1xp67_ASAP7_75t_L
# Fill sites kept on each side of a delay cell, so that no neighbour's pin access changes
ECO1_FILL_MARGIN_SITES ?= 2
# Route attempts, each after a DRT-1231 stop adds the named pin's net
ECO1_ROUTE_ATTEMPTS ?= 6

ECO1_SETTINGS := $(ECO1_HOLD_TARGET_PS) $(ECO1_SETUP_KEEP_PS) $(ECO1_DELAY_CELL) $(ECO1_FILL_MARGIN_SITES) \
  $(ROUTING_LAYERS) $(GRT_ADJUSTMENTS) $(DRT_END_ITERATION) $(FILL_CELLS)
ECO1_READ_SETTINGS := $(ECO1_READ_LIMIT_PS)

# One session a mode, as sign-off times them; $(1) database, $(2) SPEF, $(3) tag
ECO1_READ = for mode in func shift; do \
    ( FLOW_DIR=$(ECO1_DIR) ECO_READ_ODB=$(1) ECO_READ_SPEF=$(2) ECO_READ_TAG=$(3) ECO_MODE=$$mode \
      ECO_READ_LIMIT_PS=$(ECO1_READ_LIMIT_PS) \
      $(OPENROAD_RUN) -log $(ECO1_LOGS)/eco1_read_$(3)_$$mode.log eco/eco1_read.tcl \
      > $(ECO1_LOGS)/eco1_read_$(3)_$$mode.out 2>&1 || echo $$mode > $(ECO1_LOGS)/eco1_read_$(3)_$$mode.failed ) & \
  done; wait; \
  if ls $(ECO1_LOGS)/eco1_read_$(3)_*.failed > /dev/null 2>&1; then \
    for f in $(ECO1_LOGS)/eco1_read_$(3)_*.failed; do tail -20 $${f%.failed}.out; done; exit 1; fi; \
  grep -h '^eco1_read:' $(ECO1_LOGS)/eco1_read_$(3)_func.log $(ECO1_LOGS)/eco1_read_$(3)_shift.log

export ECO1_HOLD_TARGET_PS ECO1_SETUP_KEEP_PS ECO1_DELAY_CELL ECO1_FILL_MARGIN_SITES ECO1_START_ODB

.PHONY: eco1 eco1-finish eco1-report eco1-measure eco1-vt-share eco1-scan eco1-signoff eco1-image eco1-paths eco1-sites

eco1: $(ECO1_RESULTS)/6_final.odb
eco1-finish: $(ECO1_DIR)/views/phe_engine_func.sdc
eco1-report: $(ECO1_REPORTS)/eco1_after_func.tsv

# Readings of the released database, on its final extraction
$(ECO1_STAMPS)/read_before.sum: $(ECO1_BASE)/results/6_final.gds FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stage_sum,$(ECO1_START_ODB) $(ECO1_BASE)/results/6_final.spef $(SDC_FILE) eco/eco1_read.tcl $(FLOW_SCRIPTS)/corners.tcl,$(ECO1_READ_SETTINGS))

$(ECO1_REPORTS)/eco1_before_func.tsv: $(ECO1_STAMPS)/read_before.sum
	@mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	@echo "flow: eco1 readings of the released database"
	@rm -f $(ECO1_LOGS)/eco1_read_before_*.failed
	@$(call ECO1_READ,$(ECO1_START_ODB),$(ECO1_BASE)/results/6_final.spef,before)

# Delay cells, fill and the incremental route
$(ECO1_STAMPS)/eco1.sum: $(ECO1_REPORTS)/eco1_before_func.tsv FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stage_sum,$(ECO1_START_ODB) $(ECO1_REPORTS)/eco1_before_func.tsv $(ECO1_REPORTS)/eco1_before_shift.tsv eco/eco1.tcl eco/eco1_route.sh $(FLOW_SCRIPTS)/corners.tcl,$(ECO1_SETTINGS))

$(ECO1_RESULTS)/6_final.odb: $(ECO1_STAMPS)/eco1.sum
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	@echo "flow: eco1"
	FLOW_DIR=$(ECO1_DIR) ECO1_READ_DIR=$(ECO1_REPORTS) OPENROAD_RUN="$(OPENROAD_RUN)" \
	  bash eco/eco1_route.sh $(ECO1_ROUTE_ATTEMPTS)

# Final report, GDS, picture and hand-off views, by the flow's own recipes in the ECO's folder
$(ECO1_DIR)/views/phe_engine_func.sdc: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_DIR)/reports
	@# the tree is frozen: its figures are the released database's
	cp $(ECO1_BASE)/reports/clock_tt.tsv $(ECO1_REPORTS)/clock_tt.tsv
	$(MAKE) --no-print-directory LANES=4 FLOW_DIR=$(ECO1_DIR) -o $(ECO1_RESULTS)/6_final.odb finish views

# Readings of the ECO's database, on its final extraction
$(ECO1_STAMPS)/read_after.sum: $(ECO1_DIR)/views/phe_engine_func.sdc FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stage_sum,$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.spef $(SDC_FILE) eco/eco1_read.tcl $(FLOW_SCRIPTS)/corners.tcl,$(ECO1_READ_SETTINGS))

$(ECO1_REPORTS)/eco1_after_func.tsv: $(ECO1_STAMPS)/read_after.sum
	@echo "flow: eco1 readings of the ECO's database"
	@rm -f $(ECO1_LOGS)/eco1_read_after_*.failed
	@$(call ECO1_READ,$(ECO1_RESULTS)/6_final.odb,$(ECO1_RESULTS)/6_final.spef,after)

# The project's own targets on the ECO's database
eco1-measure: $(ECO1_DIR)/views/phe_engine_func.sdc
	$(MAKE) --no-print-directory LANES=4 FLOW_DIR=$(ECO1_DIR) -o $(ECO1_RESULTS)/6_final.odb measure-final
eco1-vt-share: $(ECO1_DIR)/views/phe_engine_func.sdc
	$(MAKE) --no-print-directory LANES=4 FLOW_DIR=$(ECO1_DIR) -o $(ECO1_RESULTS)/6_final.odb vt-share

# Chains flushed through the ECO's netlist, whose delay cells sit on shift paths too
eco1-scan: $(ECO1_RESULTS)/6_final.odb
	FLOW_DIR=$(ECO1_DIR) SCAN_ODB=$(ECO1_RESULTS)/6_final.odb SCAN_REPORT= SCAN_BUILD=$(ECO1_DIR)/scan \
	  bash tests/scan/run.sh

eco1-signoff: eco1-finish
	signoff run signoff/phe_engine_l4_eco1.toml -j $(SIGNOFF_CORES)

# Steps of make signoff after the derivative's own sign-off
SIGNOFF_ECO_STEPS := --halt eco1=eco1 --halt eco1-finish=eco1-finish eco1-report=eco1-report \
  eco1-measure=eco1-measure eco1-vt-share=eco1-vt-share eco1-scan=eco1-scan eco1-sites=eco1-sites eco1-signoff=eco1-signoff

# Picture of the delay cells, in no stage's hash
ECO1_ZOOM_BOX ?= 21.0 135.0 31.0 145.0
eco1-image: $(ECO1_DIR)/views/phe_engine_func.sdc
	klayout -zz -r eco/eco1_image.py -rd def_file=$(ECO1_RESULTS)/6_final.def -rd lef_files="$(LAYOUT_LEFS)" \
	  -rd cells=$(ECO1_REPORTS)/eco1_cells.tsv -rd image=$(ECO1_REPORTS)/eco1_cells.png \
	  -rd zoom_image=$(ECO1_REPORTS)/eco1_cells_zoom.png -rd zoom_box="$(ECO1_ZOOM_BOX)" -rd pixels=400

# Hold paths before and after for the run record, in no stage's hash
ECO1_PATH_PINS ?= u_nsm0.u_macro/wmask_in[47] u_res_fmt.skid_data[45]_reg/SI
eco1-paths: $(ECO1_REPORTS)/eco1_after_func.tsv
	FLOW_DIR=$(ECO1_DIR) ECO_READ_ODB=$(ECO1_START_ODB) ECO_READ_SPEF=$(ECO1_BASE)/results/6_final.spef \
	  ECO_PATHS_PINS="$(ECO1_PATH_PINS)" ECO_PATHS_OUT=$(ECO1_REPORTS)/eco1_paths_before.rpt \
	  $(OPENROAD_RUN) -log $(ECO1_LOGS)/eco1_paths_before.log eco/eco1_paths.tcl > /dev/null
	FLOW_DIR=$(ECO1_DIR) ECO_READ_ODB=$(ECO1_RESULTS)/6_final.odb ECO_READ_SPEF=$(ECO1_RESULTS)/6_final.spef \
	  ECO_PATHS_PINS="$(ECO1_PATH_PINS)" ECO_PATHS_OUT=$(ECO1_REPORTS)/eco1_paths_after.rpt \
	  $(OPENROAD_RUN) -log $(ECO1_LOGS)/eco1_paths_after.log eco/eco1_paths.tcl > /dev/null

# Row sites without a cell on the ECO's database, and the check's failing case with one refill cell
# taken out; in no stage's hash
eco1-sites: $(ECO1_RESULTS)/6_final.odb
	ECO_SITES_ODB=$(ECO1_RESULTS)/6_final.odb ECO_SITES_DROP= \
	  $(OPENROAD_RUN) -log $(ECO1_LOGS)/eco1_sites.log eco/eco1_sites.tcl > /dev/null
	@grep '^eco1_sites:' $(ECO1_LOGS)/eco1_sites.log
	@if ECO_SITES_ODB=$(ECO1_RESULTS)/6_final.odb ECO_SITES_DROP=eco1_fill_0 \
	  $(OPENROAD_RUN) -log $(ECO1_LOGS)/eco1_sites_bad.log eco/eco1_sites.tcl > /dev/null 2>&1; then \
	  echo "eco1-sites: FAIL the check passed with eco1_fill_0 taken out"; exit 1; fi
	@echo "eco1-sites: the check fails with eco1_fill_0 taken out: $$(grep '^eco1_sites:' $(ECO1_LOGS)/eco1_sites_bad.log)"
