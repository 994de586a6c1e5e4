# Hold ECO on the final block: delay cells on the loads of hold paths under the hand-off target
# Repair's own hold pass leaves a few endpoints behind (RSZ-0064), and its full reroute moves them
# again. This stage reads hold on extracted wires, puts a delay cell ahead of each failing load,
# and routes the block again.
set script_dir [file dirname [info script]]
set ::be_corners {ss ff}
source $script_dir/corners.tcl
set ::clock_tree_built 1
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
bar_repair_vt
set block [ord::get_db_block]
set start_time [clock seconds]
set_dont_use $::env(DONT_USE_CELLS)

# Hold target on extracted wires, ps (the command units are the Liberty's): the hand-off hold and a reroute allowance
set target [expr {$::env(HANDOFF_HOLD_PS) + $::env(HOLD_ECO_MARGIN_PS)}]
# Setup left on the loads after the delay cell, ps
set setup_keep $::env(ECO_SETUP_MARGIN_PS)
set fill_cells $::env(FILL_CELLS)
set physical_only $fill_cells
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 typical
proc extract_and_read {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/hold_eco.spef
  foreach corner $::be_corners {
    read_spef -corner $corner $::results/hold_eco.spef
  }
  read_port_budgets hold_eco
}

# Hold endpoints under the target, both modes
# The test inputs are freed, so shift paths count. Paths from scan_en and scan_mode are left out:
# sign-off holds both by case analysis in each mode, so they are never timed there.
proc short_ends {target} {
  free_test_inputs
  set ends [dict create]
  foreach corner $::be_corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $target \
        -group_path_count 100000 -endpoint_path_count 1] {
      set from [get_full_name [get_property $end startpoint]]
      if {$from in {scan_en scan_mode}} continue
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  restore_test_inputs
  return $ends
}
proc worst_short {ends} {
  if {![dict size $ends]} { return "none" }
  format %.1f [tcl::mathfunc::min {*}[dict values $ends]]
}

# Worst setup at each pin over the loaded corners, ps, test inputs free
# Freeing and setting the test inputs retimes the block, so it is done once for all pins.
proc pins_setup {pins} {
  free_test_inputs
  set slacks [dict create]
  foreach pin $pins {
    dict set slacks $pin [get_property [get_pins $pin] slack_max]
  }
  restore_test_inputs
  return $slacks
}

# One lib cell of the corners' copies
set delay_cell [lindex [get_lib_cells HB1xp67_ASAP7_75t_$::synth_tag] 0]
extract_and_read
puts [slack_line hold_eco "final"]

set ends [short_ends $target]
puts "hold_eco: [dict size $ends] endpoints under $target ps, worst [worst_short $ends] ps"
# Global route for the resizer's net data; the detailed wires stay until the reroute
global_route -congestion_iterations 100
set added_total 0
# One round: extraction drops the router's patch wires, so a second round would need the written
# database read again.
set round 1
# Loads by driver net, setup allowing
set by_net [dict create]
set setups [pins_setup [dict keys $ends]]
dict for {pin slack} $ends {
  set setup [dict get $setups $pin]
  if {$setup < $setup_keep + ($target - $slack)} {
    puts [format "hold_eco: %s hold %.1f ps kept, setup %.1f ps" $pin $slack $setup]
    continue
  }
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  dict lappend by_net $net $pin
  puts [format "hold_eco: %s hold %.1f ps, setup %.1f ps, net %s" $pin $slack $setup $net]
}
if {[dict size $by_net]} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # One delay cell a load: macro pins take about 5 fF each, and one weak delay cell ahead of a
  # write mask's eleven pins broke the slew and capacitance limits.
  set index 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {net pins} $by_net {
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set name hold_eco_$index
      insert_buffer -buffer_cell $delay_cell -net $net -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
      puts [format "hold_eco: %s ahead of %s on %s at (%.2f, %.2f)" $name $pin $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr index
    }
  }
  incr added_total $index
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # Full reroute of every signal net: an incremental route of the split nets alone stopped the
  # detailed router with DRT-1231 on an untouched pin, and it routes every guided net anyway.
  foreach dbnet [$block getNets] {
    if {[$dbnet isSpecial]} continue
    set wire [$dbnet getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -congestion_iterations 100
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/hold_eco_drc_$round.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  filler_placement $fill_cells
  global_connect
  # Outputs ahead of extraction, which drops the router's patch wires
  write_db $results/6_hold.odb
  write_def $results/6_hold.def
  write_verilog -remove_cells $physical_only $results/6_hold.v
  extract_and_read
  set ends [short_ends $target]
  puts [slack_line hold_eco "round $round"]
  free_test_inputs
  set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  restore_test_inputs
  puts [format "hold_eco: round %d, %d delay cells, %d router violations, %d slew and capacitance misses, %d endpoints under %s ps, worst %s ps, setup %.1f ps" \
    $round $index $violations $drv [dict size $ends] $target [worst_short $ends] [expr {1e12 * [sta::worst_slack_cmd max]}]]
  if {$violations || $drv} {
    error "hold_eco: round $round left $violations router violations and $drv slew and capacitance misses"
  }
}
if {!$added_total} {
  write_db $results/6_hold.odb
  write_def $results/6_hold.def
  write_verilog -remove_cells $physical_only $results/6_hold.v
}
puts [format "hold_eco: %d delay cells, %d s" $added_total [expr {[clock seconds] - $start_time}]]
