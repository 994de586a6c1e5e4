# phe_engine block flow, tests and sign-off

# LANES=4 builds the four-lane derivative phe_engine_l4 in its own folders
LANES ?= 3
ifeq ($(LANES),4)
include flow/l4.mk
else ifneq ($(LANES),3)
$(error LANES is 3 (phe_engine) or 4 (phe_engine_l4))
endif

include flow/flow.mk
include scripts/checks.mk
include tests/tests.mk

SIGNOFF_CONFIG ?= signoff/phe_engine.toml
SIGNOFF_FUNCTION_OUT ?= build/signoff/function
SIGNOFF_CORES ?= 12

.PHONY: ci signoff model-test lane-test ctl-test front-test core-test ctl-test-l4 core-test-l4 \
  signoff-function signoff-function-l4 signoff-early signoff-full ci-targets unit-image

# Reference model unit tests
model-test:
	python3 model/test_model.py

# Unit tests of the RTL blocks; ctl and core follow LANES
lane-test:
	bash tests/lane/run.sh
ctl-test:
	LANES=$(LANES) bash tests/ctl/run.sh
front-test:
	bash tests/front/run.sh
core-test:
	LANES=$(LANES) bash tests/core/run.sh

# The lane-count dependent unit tests at four lanes, for CI
ctl-test-l4:
	LANES=4 bash tests/ctl/run.sh
core-test-l4:
	LANES=4 bash tests/core/run.sh

# Sign-off function checks on the RTL, then the reset run over core_clk periods
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_FUNCTION_OUT)
	bash tests/bench/reset_periods.sh $(SIGNOFF_FUNCTION_OUT)/bench/obj/bench

# The four-lane derivative's bench, for CI
signoff-function-l4:
	signoff run signoff/phe_engine_l4.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/function_l4

# Early sign-off on global placement
signoff-early: $(RESULTS)/3_1_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_1_place_gp.odb -j $(SIGNOFF_CORES)

# Floorplan and scan targets
ci-targets: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_1_place_gp.odb
	@mkdir -p $(MEASURE_DIR)
	$(call MEASURE_RUN,$(RESULTS)/2_floorplan.odb,floorplan)
	python3 scripts/judge_targets.py --stage floorplan $(MEASURE_DIR)/floorplan.tsv
	$(call MEASURE_RUN,$(RESULTS)/3_1_place_gp.odb,scan)
	python3 scripts/judge_targets.py --stage scan $(MEASURE_DIR)/scan.tsv

# CI shares 15 cores between the flow and the function checks beside it
CI_FLOW_THREADS ?= 6
CI_SIGNOFF_CORES ?= 8

ci:
	NUM_THREADS=$(CI_FLOW_THREADS) SIGNOFF_CORES=$(CI_SIGNOFF_CORES) bash scripts/ci_steps.sh \
	  model=model-test judge=judge-test figures=figures-test power=power-test vt=vt-test \
	  --beside function=signoff-function,function-l4=signoff-function-l4,ctl-l4=ctl-test-l4,core-l4=core-test-l4 \
	  flow=global-place early=signoff-early targets=ci-targets

# Whole sign-off
signoff-full: finish views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

signoff:
	bash scripts/ci_steps.sh --halt finish=finish --halt views=views judge=judge-test power=power-test vt=vt-test \
	  scan=scan-test xprop=xprop-test floorplan=measure-floorplan place=measure-place cts=measure-cts final=measure-final \
	  vt-share=vt-share \
	  signoff=signoff-full

# Placement picture by unit, in no stage's hash
UNIT_IMAGE_DEF ?= $(RESULTS)/3_place.def
UNIT_IMAGE ?= $(REPORTS)/place_units.png
UNIT_IMAGE_PIXELS := 1000
unit-image:
	@mkdir -p $(dir $(UNIT_IMAGE))
	klayout -zz -r $(FLOW_SCRIPTS)/unit_image.py -rd def_file=$(UNIT_IMAGE_DEF) \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd image=$(UNIT_IMAGE) -rd pixels=$(UNIT_IMAGE_PIXELS)
