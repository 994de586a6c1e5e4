# Clock tree: reads 3_place.odb, builds the trees of core_clk and cfg_clk, hangs the macros' clock pins on the
# register tree, repairs design rules, setup (SS) and hold (SS and FF), legalizes and writes 4_cts.odb.
set script_dir [file dirname [info script]]
set ::be_corners {ss ff}
source $script_dir/corners.tcl
load_design $results/3_place.odb
set block [ord::get_db_block]
set start_time [clock seconds]
set_dont_use $::env(DONT_USE_CELLS)
set cell_tag [string map {VT ""} [lindex $::env(SYNTH_VT) 0]]

# Clock wires on M5 (19 ohm/um); the platform's default is 51 ohm/um
set clock_layer M5
set_wire_rc -clock -layer $clock_layer

# Tree cells
set clock_buffer BUFx12_ASAP7_75t_$cell_tag
set root_buffer BUFx12_ASAP7_75t_$cell_tag
# Macro clock pins, by pin name
set macro_clock_names {clk wclk rclk}
# Hold margin at every corner, ps
set hold_margin $::env(HOLD_MARGIN_PS)
# Hold margin for the scan shift paths, ps: a shift link is a flop-to-flop wire, and each ps of margin there
# costs a delay cell on most of the 20,000 links
set shift_hold_margin $::env(SHIFT_HOLD_MARGIN_PS)

# Macro clock pins leave the net: the tree builder would put them on a tree of their own
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_names && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins off the tree"

set insts_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
set clock_cells [expr {[llength [$block getInsts]] - $insts_before}]

# Port behind a clock net through buffers and inverters; empty behind a clock gate
proc ungated_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each macro clock pin joins the leaf net of the nearest ungated register of its clock
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $leaf_nets $name]} {
    dict set leaf_nets $name [list [ungated_root $net] {}]
  }
  lassign [$inst getLocation] x y
  dict set leaf_nets $name [list [lindex [dict get $leaf_nets $name] 0] \
    [concat [lindex [dict get $leaf_nets $name] 1] [list $x $y]]]
}
foreach {iterm root} $macro_clock_pins {
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance inf
  dict for {name entry} $leaf_nets {
    lassign $entry net_root points
    if {$net_root ne $root} continue
    foreach {x y} $points {
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $name
      }
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf net of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect [$block findNet $best]
  puts [format "cts: %s/%s on %s, nearest register %.1f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $best [ord::dbu_to_microns $best_distance]]
}

# Clock gates fed earlier by their own subtree's latency, so that gated and ungated registers are clocked
# together (gate_balance.tcl); arrivals from the propagated tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $script_dir/gate_balance.tcl
lassign [gate_balance::run $block $reports/gate_balance.tsv {core_clk cfg_clk}] moved gates removed
puts "cts: $moved of $gates clock gates moved to earlier tree nets, $removed tree cells without loads removed"

# Port budgets from the built tree: the SDC again, clocks propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [slack_line cts "after tree and gate balance"]

proc hold_repair {margin} {
  if {[catch {repair_timing -hold -hold_margin $margin} message]} {
    puts "cts: hold repair stopped: $message"
  }
}

# Design rules with the test inputs free, so that the scan enable is buffered; setup and hold in the
# functional mode; hold once more with the test inputs free, for the shift paths
free_test_inputs
# A buffer at each data port; hold repair buffers no net that a port drives
buffer_ports -inputs -outputs
repair_design
restore_test_inputs
repair_timing -setup -setup_margin 0
foreach corner $::be_corners {
  report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 \
    > $reports/cts_hold_before_repair_$corner.rpt
}
puts [slack_line cts "before hold repair"]
# Hold repair stops at its buffer limit (RSZ-0060): the database is written, with the misses reported.
# The delay cells, barred with the other *xp* cells, serve hold repair alone: one replaces several buffers.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
hold_repair $hold_margin
free_test_inputs
hold_repair $shift_hold_margin
restore_test_inputs
set_dont_use $delay_cells
set repair_cells [expr {[llength [$block getInsts]] - $insts_before - $clock_cells}]

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
write_db $results/4_cts.odb.tmp
estimate_parasitics -placement

# Reports: tree per clock and corner, worst paths per corner
sta::redirect_file_begin $reports/cts_clock.rpt
foreach clock {core_clk cfg_clk} {
  foreach corner $::be_corners {
    puts "== $clock at $corner"
    report_clock_latency -clocks $clock -scenes $corner -digits 1
  }
}
# report_clock_skew -clocks fails in this build: every clock at once
foreach corner $::be_corners {
  puts "== skew at $corner"
  catch {report_clock_skew -setup -scenes $corner -digits 1}
  catch {report_clock_skew -hold -scenes $corner -digits 1}
}
sta::redirect_file_end
set worst_paths 10
foreach corner $::be_corners {
  report_checks -scenes $corner -path_delay max -group_path_count $worst_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/cts_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count $worst_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

set summary [list \
  [format "cts: clock cells %d, repair cells %d, %d s" $clock_cells $repair_cells [expr {[clock seconds] - $start_time}]] \
  [slack_line cts "final"]]
set fh [open $reports/cts_summary.txt w]
puts $fh [join $summary \n]
close $fh
puts [join $summary \n]

file rename -force $results/4_cts.odb.tmp $results/4_cts.odb
