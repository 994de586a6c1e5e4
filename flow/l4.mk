# phe_engine_l4, the four-lane derivative: its settings over the three-lane defaults

FLOW_DIR       ?= build/l4/flow
DESIGN_JSON    ?= design_l4.json
SIGNOFF_CONFIG ?= signoff/phe_engine_l4.toml
SIGNOFF_FUNCTION_OUT ?= build/l4/signoff/function
# Outline of the derivative's RTL freeze in sites and rows, equal to the area-sized one
CORE_SITES ?= 2685
CORE_ROWS  ?= 806
# Release 1.3's register target for the derivative
SCAN_FLOPS_MAX ?= 18500
# Seven timing-driven reweights of the global placer in place of its default two: the argmin
# tree's paths placed at -57.0 ps with two, -3.3 ps with seven
GPL_ARGS ?= -timing_driven_net_reweight_overflow {79 64 49 39 29 21 15}
