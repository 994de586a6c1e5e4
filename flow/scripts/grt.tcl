# Global route and repair
set script_dir [file dirname [info script]]
set ::be_corners {ss ff}
source $script_dir/corners.tcl
set ::clock_tree_built 1
load_design $results/4_cts.odb
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start_time [clock seconds]
set hold_margin $::env(HOLD_MARGIN_PS)
# Hold margin of the scan shift paths, ps
set shift_hold_margin $::env(SHIFT_HOLD_MARGIN_PS)

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_iterations 100

# Global route, or a stop on overflow with the congestion report
proc route_or_stop {args} {
  global results reports
  set report $reports/grt_congestion.rpt
  file delete -force $report
  if {[catch {global_route -congestion_report_file $report {*}$args} message]} {
    write_db $results/5_1_grt-failed.odb
    error "grt: global route failed ($message); overflowing gcells, if any, in $report, database in 5_1_grt-failed.odb"
  }
}

# Hold buffers, percent of the cells at most
set hold_buffer_percent 2
proc hold_repair {margin} {
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent} message]} {
    puts "grt: hold repair stopped: $message"
  }
}

route_or_stop -congestion_iterations $congestion_iterations -verbose
set route_time [expr {[clock seconds] - $start_time}]
estimate_parasitics -global_routing
read_port_budgets grt
puts [slack_line grt "routed"]

# Repair, then a full global route again, since the incremental route stops here with GRT-0228
# on an edge's usage.
set insts_before [llength [$block getInsts]]
if {$::env(GRT_REPAIR)} {
  # Design rules, both modes
  free_test_inputs
  repair_design
  restore_test_inputs
  setup_repair grt -setup_margin 0
  # Hold repair, delay cells open
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_$::synth_tag]
  unset_dont_use $delay_cells
  hold_repair $hold_margin
  free_test_inputs
  hold_repair $shift_hold_margin
  restore_test_inputs
  set_dont_use $delay_cells
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose
  route_or_stop -congestion_iterations $congestion_iterations
  estimate_parasitics -global_routing
  read_port_budgets grt
  puts [slack_line grt "repaired"]
}
set repair_cells [expr {[llength [$block getInsts]] - $insts_before}]

# Antenna rules, none in ASAP7
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  error "grt: the technology has antenna rules, and this flow names no diode cell"
}

# Reports
set worst_paths 10
foreach corner $::be_corners {
  report_checks -scenes $corner -path_delay max -group_path_count $worst_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/grt_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count $worst_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/grt_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

set summary [list \
  [format "grt: no overflow, antenna rules %d, repair cells %d, route %d s, total %d s" \
    $antenna_rules $repair_cells $route_time [expr {[clock seconds] - $start_time}]] \
  [slack_line grt "final"]]
set fh [open $reports/grt_summary.txt w]
puts $fh [join $summary \n]
close $fh
puts [join $summary \n]

write_guides $results/route.guide
write_db $results/5_1_grt.odb.tmp
file rename -force $results/5_1_grt.odb.tmp $results/5_1_grt.odb
