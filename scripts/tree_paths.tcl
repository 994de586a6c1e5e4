# Worst setup paths between registers of a tree-stage database at SS, clocks propagated, as report_checks JSON
# Environment: ODB, OUT, PATHS, FLOW_SCRIPTS and the flow's exports
set ::be_corners {ss}
source $::env(FLOW_SCRIPTS)/corners.tcl
# port budgets from the tree's arrivals, as the flow reads them after the tree
set ::clock_tree_built 1
load_design $::env(ODB)
# the tree stage's clock wires
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
# register to register; a port path has no capture clock path to split
report_checks -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] -format json > $::env(OUT)
exit
