# ECO 1: hold paths at FF in func to the named pins, for the run record
set ::be_corners {ss ff}
source flow/scripts/corners.tcl
set ::clock_tree_built 1
read_db $::env(ECO_READ_ODB)
foreach corner $::be_corners {
  read_spef -corner $corner $::env(ECO_READ_SPEF)
}
set ::SIGNOFF_MODE func
read_port_budgets eco1_paths
sta::redirect_file_begin $::env(ECO_PATHS_OUT)
foreach pin $::env(ECO_PATHS_PINS) {
  report_checks -scenes ff -path_delay min -to [get_pins $pin] -digits 1 -fields {slew cap}
}
sta::redirect_file_end
