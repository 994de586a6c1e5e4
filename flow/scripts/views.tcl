# Hand-off views of the final block
set script_dir [file dirname [info script]]
set step $::env(VIEW_STEP)
set views $::env(FLOW_DIR)/views
set design phe_engine
file mkdir $views

if {$step eq "physical"} {
  read_db $::env(FLOW_DIR)/results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  # Netlist without fill, decap and tap cells
  set physical_only $::env(FILL_CELLS)
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match TAPCELL* [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$design.spef
  puts "views: $design.lef, $design.v, $design.spef"
} elseif {[regexp {^sdc_(func|shift)$} $step -> mode]} {
  # All three corners and the SPEF are loaded, because the port budgets take the register clock pin
  # nearest the mean over every corner, as sign-off reads them.
  set ::be_corners {ss tt ff}
  source $script_dir/corners.tcl
  read_db $results/6_final.odb
  foreach corner $::be_corners {
    read_spef -corner $corner $views/$design.spef
  }
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  # Plain SDC, free of the sign-off helpers that the block's SDC sources
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  puts "views: ${design}_$mode.sdc"
} else {
  set ::be_corners [list $step]
  source $script_dir/corners.tcl
  read_db $results/6_final.odb

  # Model SDC without input drivers
  # A timing model counts the clock port's driving cell into every arc, so set_driving_cell is left out.
  set model_sdc $flow_dir/objects/${design}_views.sdc
  file mkdir [file dirname $model_sdc]
  set fh [open $::env(SDC_FILE)]
  set lines [split [read $fh] \n]
  close $fh
  set fh [open $model_sdc w]
  puts $fh [join [lmap line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    set line
  }] \n]
  close $fh

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  read_spef -corner $step $views/$design.spef
  write_timing_model -scene $step -library_name ${design}_$step -cell_name $design $views/${design}_$step.lib
  puts "views: ${design}_$step.lib"
}
