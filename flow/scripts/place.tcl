# Placement: reads 2_floorplan.odb, places globally (timing driven, lane guides optional), stitches scan chains,
# repairs slew and fanout, legalizes, reports SS timing and writes 3_place.odb and its DEF.
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
load_design $results/2_floorplan.odb
set block [ord::get_db_block]

# Core box
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Lane guides: horizontal bands, lane 0 south, east of the west section
# West section: strip, macro column, pin channel, ws_if to bcast
set west_section 51.0
# North band: control, grid controller, argmin
set north_band 20.0
# East strip: res_fmt beside the rs_ pins
set east_strip 15.0
set lane_pattern $::env(LANE_PATTERN)
# Pin channel width beside a macro
set macro_clearance 8.1
set band_x0 [expr {$core_x0 + $west_section}]
set band_x1 [expr {$core_x1 - $east_strip}]
set band_height [expr {($core_y1 - $north_band - $core_y0) / $::env(LANES)}]
# The placer diverges (GPL-0304) with these guides on this build: off unless LANE_GUIDES=1
set lane_guides [expr {$::env(LANE_GUIDES) ? $::env(LANES) : 0}]
for {set lane 0} {$lane < $lane_guides} {incr lane} {
  set members [get_cells [format $lane_pattern $lane]]
  if {[llength $members] == 0} {
    error "place: no cells match [format $lane_pattern $lane]"
  }
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType SUGGESTED
  set y0 [expr {$core_y0 + $lane * $band_height}]
  set y1 [expr {$y0 + $band_height}]

  # Band starts east of any macro beside it
  set x0 $band_x0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMax]] > $y0 && [ord::dbu_to_microns [$box yMin]] < $y1} {
      set x0 [expr {max($x0, [ord::dbu_to_microns [$box xMax]] + $macro_clearance)}]
    }
  }
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $band_x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach cell $members {
    $group addInst [sta::sta_to_db_inst $cell]
  }
}

# Global placement
set place_density 0.60
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source $script_dir/scan_stitch.tcl

# The SDC gives each scan port its chain's clock, so read it again now that
# the chains exist (unstitched ports count as core_clk)
read_sdc $::env(SDC_FILE)

# Slew, capacitance and fanout. Case analysis on the test inputs hides their
# nets from repair, so the scan enable would stay one unbuffered net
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
optimize_mirroring

# Reports at SS
estimate_parasitics -placement
set setup_paths 20
report_checks -path_delay max -group_path_count $setup_paths -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Cell counts and utilization over the core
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
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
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
