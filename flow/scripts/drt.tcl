# Fill and detailed route
set flow_dir $::env(FLOW_DIR)
set results $flow_dir/results
set reports $flow_dir/reports
read_db $results/5_1_grt.odb
set block [ord::get_db_block]
set start_time [clock seconds]

if {![grt::have_routes]} {
  error "drt: 5_1_grt.odb holds no global route"
}

# Fill before routing, so that the router and its checker see the decaps' M1
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Row sites left empty after fill
set empty_sites 0
set row_sites 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered [dict create]
set rows_at [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  dict incr covered [$box yMin] [expr {([$box xMax] - [$box xMin]) / $site_width}]
}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict incr rows_at $y [$row getSiteCount]
}
dict for {y sites} $rows_at {
  incr row_sites $sites
  set used [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
  incr empty_sites [expr {max(0, $sites - $used)}]
}
puts "drt: fill done, $empty_sites of $row_sites row sites empty"
if {$empty_sites > 0} {
  error "drt: $empty_sites row sites without a cell"
}

# Detailed route
set route_start [clock seconds]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/5_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
set route_time [expr {[clock seconds] - $route_start}]
set violations [drt::detailed_route_num_drvs]

write_db $results/5_2_route.odb.tmp
file rename -force $results/5_2_route.odb.tmp $results/5_2_route.odb

set summary [format "drt: %d violations, route %d s, total %d s" $violations $route_time \
  [expr {[clock seconds] - $start_time}]]
set fh [open $reports/drt_summary.txt w]
puts $fh $summary
close $fh
puts $summary

if {$violations > 0} {
  puts "drt: [format %d $violations] violations remain, see $reports/5_route_drc.rpt"
}
