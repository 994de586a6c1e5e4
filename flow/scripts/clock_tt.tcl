# Clock figures at TT after the tree: reads 4_cts.odb with the typical libraries alone, and writes each clock's
# latency from its port to the register clock pins (min, max, mean) and skew (max - min) to clock_tt.tsv.
# Nominal delays: the SDC's OCV derates are removed. Macro clock pins and clock gates are no sinks here.
set script_dir [file dirname [info script]]
set ::be_corners {tt}
source $script_dir/corners.tcl
set ::clock_tree_built 1
load_design $results/4_cts.odb
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_timing_derate

# Register clock pins by clock, seconds; ::clock_arrival comes with the SDC
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

set fh [open $reports/clock_tt.tsv w]
foreach clock {core_clk cfg_clk} {
  set values {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend values [expr {1e12 * [dict get $corners tt]}]
  }
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts $fh [format "%s_skew_ps\t%.1f" $clock [expr {$high - $low}]]
  puts $fh [format "%s_insertion_ps\t%.1f" $clock $mean]
  puts $fh [format "%s_latency_min_ps\t%.1f" $clock $low]
  puts $fh [format "%s_latency_max_ps\t%.1f" $clock $high]
  puts $fh [format "%s_sinks\t%d" $clock $count]
  puts [format "cts: %s at TT: %d register sinks, latency min %.1f max %.1f mean %.1f ps, skew %.1f ps" \
    $clock $count $low $high $mean [expr {$high - $low}]]
}
close $fh
