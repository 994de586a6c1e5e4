# Block targets that sign-off does not measure

MEASURE_DIR := $(FLOW_DIR)/measure
JUDGE := python3 scripts/judge_targets.py $(if $(SCAN_FLOPS_MAX),--flops-max $(SCAN_FLOPS_MAX))
MEASURE_RUN = MEASURE_ODB=$(1) MEASURE_OUT=$(MEASURE_DIR)/$(2).tsv MEASURE_STAGE=$(2) \
  MEASURE_CLOCK_TSV=$(REPORTS)/clock_tt.tsv \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit -log $(MEASURE_DIR)/$(2).log scripts/measure.tcl > /dev/null

.PHONY: measure-floorplan measure-place measure-cts measure-final judge-test \
  integration-figures integration-figures-l4 figures-test power-test vt-share vt-test tree-paths ring-channels

measure-floorplan: $(RESULTS)/2_floorplan.odb
	@mkdir -p $(MEASURE_DIR)
	$(call MEASURE_RUN,$<,floorplan)
	$(JUDGE) --stage floorplan $(MEASURE_DIR)/floorplan.tsv

measure-place: $(RESULTS)/3_place.odb
	@mkdir -p $(MEASURE_DIR)
	$(call MEASURE_RUN,$<,place)
	$(JUDGE) --stage place $(MEASURE_DIR)/place.tsv

measure-cts: $(RESULTS)/4_cts.odb
	@mkdir -p $(MEASURE_DIR)
	$(call MEASURE_RUN,$<,cts)
	$(JUDGE) --stage cts $(MEASURE_DIR)/cts.tsv

measure-final: $(RESULTS)/6_final.odb
	@mkdir -p $(MEASURE_DIR)
	$(call MEASURE_RUN,$<,final)
	$(JUDGE) --stage final $(MEASURE_DIR)/final.tsv

# Judge self-test
judge-test:
	bash tests/checks/run.sh

# Power figures self-test
power-test:
	bash tests/checks/power.sh

# SLVT share of the final netlist
# No prerequisite, so that a missing netlist fails here and does not start the ECO stage.
vt-share:
	@mkdir -p $(REPORTS)
	python3 scripts/vt_share.py $(RESULTS)/6_final.v --liberty $(PLATFORM_DIR)/lib/NLDM --report $(REPORTS)/vt_share.txt

# SLVT share self-test
vt-test:
	bash tests/checks/vt_share.sh

# Integration figures from the hand-off views, the committed copies by default
INTEGRATION_VIEWS ?= views/
VIEWS_FOLDER = $(patsubst %/,%,$(INTEGRATION_VIEWS))
ifeq ($(patsubst %/,%,$(INTEGRATION_VIEWS)),views)
INTEGRATION_RUN ?= run 31
endif

integration-figures:
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-figures: FAIL set INTEGRATION_RUN to the run that wrote $(INTEGRATION_VIEWS)"; exit 1; }
	python3 scripts/integration_figures.py --run "$(INTEGRATION_RUN)" \
	  --lef $(VIEWS_FOLDER)/phe_engine.lef --ss $(VIEWS_FOLDER)/phe_engine_ss.lib \
	  --ff $(VIEWS_FOLDER)/phe_engine_ff.lib --out doc/integration_figures.rst > /dev/null

# The derivative's figures, and a row mixed with the three-lane product
INTEGRATION_VIEWS_L4 ?= views_l4/
VIEWS_FOLDER_L4 = $(patsubst %/,%,$(INTEGRATION_VIEWS_L4))
ifeq ($(VIEWS_FOLDER_L4),views_l4)
INTEGRATION_RUN_L4 ?= run 31
endif

integration-figures-l4:
	@test -n "$(INTEGRATION_RUN_L4)" || { echo "integration-figures-l4: FAIL set INTEGRATION_RUN_L4 to the run that wrote $(INTEGRATION_VIEWS_L4)"; exit 1; }
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-figures-l4: FAIL set INTEGRATION_RUN to the run that wrote $(INTEGRATION_VIEWS)"; exit 1; }
	python3 scripts/integration_figures.py --run "$(INTEGRATION_RUN_L4)" --design design_l4.json \
	  --lef $(VIEWS_FOLDER_L4)/phe_engine.lef --ss $(VIEWS_FOLDER_L4)/phe_engine_ss.lib \
	  --ff $(VIEWS_FOLDER_L4)/phe_engine_ff.lib --target integration-figures-l4 \
	  --mixed $(VIEWS_FOLDER)/phe_engine.lef --mixed-run "$(INTEGRATION_RUN)" \
	  --label four-lane --mixed-label three-lane --out doc/integration_figures_l4.rst > /dev/null

# Figure generator self-test
figures-test:
	bash tests/checks/figures.sh

# Worst setup paths after the tree, clocks propagated, split by unit (design review K2)
# No prerequisite, so that a missing database fails here and does not start the tree stage.
TREE_PATHS ?= 400
tree-paths:
	@mkdir -p $(REPORTS) $(LOGS)
	ODB=$(RESULTS)/4_cts.odb OUT=$(REPORTS)/cts_paths.json PATHS=$(TREE_PATHS) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit -log $(LOGS)/tree_paths.log scripts/tree_paths.tcl > /dev/null
	python3 scripts/path_split.py $(REPORTS)/cts_paths.json

# Ring stages out of the macro pin channels after placement; FAULT=1 shows it failing
ring-channels:
	@mkdir -p $(LOGS)
	@ODB=$(RESULTS)/3_place.odb $(OPENROAD) -no_init -no_splash -exit scripts/ring_channels.tcl > $(LOGS)/ring_channels.log 2>&1; \
	  status=$$?; grep '^ring_channels' $(LOGS)/ring_channels.log; exit $$status
