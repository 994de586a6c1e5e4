# Placement repair and legalization
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
# The SDC gives each scan port its chain's clock, so it is read only after stitching.
load_design $results/3_1_place_gp.odb
set block [ord::get_db_block]

# Design rules with the test inputs free, so that the scan enable is buffered
set test_ports [get_ports {scan_en scan_mode}]
set test_values [lmap port $test_ports {sta::pin_case_logic_value [sta::get_port_pin $port]}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
foreach port $test_ports value $test_values {
  if {$value in {0 1}} {
    set_case_analysis $value $port
  }
}

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
# No optimize_mirroring: its flips follow the session's memory layout. From one database it mirrored
# 27,014 cells in one folder and 27,015 in another, or at 1 thread (run 22), and every later stage
# followed the one flip.

# Reports at SS
estimate_parasitics -placement
set setup_paths 20
report_checks -path_delay max -group_path_count $setup_paths -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Cell counts and utilization
set counts {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set total 0
set flops 0
set buffers 0
set fh [open $reports/place_cells.txt w]
foreach {master count} [lsort -stride 2 -index 0 $counts] {
  puts $fh [format "%7d %s" $count $master]
  if {[string match TAPCELL* $master] || [string match fake* $master]} continue
  incr total $count
  if {[regexp {^(DFF|SDF)} $master]} {incr flops $count}
  if {[regexp {^(BUF|HB)} $master]} {incr buffers $count}
}
close $fh
set summary [format "place: cells %d flops %d buffers %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.3f" \
  $total $flops $buffers $cell_area $macro_area $core_area [expr {($cell_area + $macro_area) / $core_area}]]
report_wns -digits 1 > $reports/place_wns.txt
report_tns -digits 1 > $reports/place_tns.txt
set timing "place: [string trim [exec cat $reports/place_wns.txt]], [string trim [exec cat $reports/place_tns.txt]] (ps, SS)"
set fh [open $reports/place_summary.txt w]
puts $fh $summary
puts $fh $timing
close $fh
puts $summary
puts $timing

write_def $results/3_place.def
write_db $results/3_place.odb.tmp
file rename -force $results/3_place.odb.tmp $results/3_place.odb
