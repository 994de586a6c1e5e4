# Clock figures at TT after the tree
set script_dir [file dirname [info script]]
set ::be_corners {tt}
source $script_dir/corners.tcl
set ::clock_tree_built 1
load_design $results/4_cts.odb
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Nominal delays, no OCV derate
unset_timing_derate

# Register sinks by clock, seconds (::clock_arrival comes with the SDC)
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

# Worst clock-pin slew, rise or fall
set slew_worst 0.0
set slew_pin ""
set clock_pins [all_registers -clock_pins]
foreach name {CLK clk wclk rclk} {
  lappend clock_pins {*}[get_pins -quiet -hierarchical */$name -filter "direction == input"]
}
foreach pin $clock_pins {
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $slew_worst} {
      set slew_worst $value
      set slew_pin [get_full_name $pin]
    }
  }
}
puts $fh [format "clock_pin_slew_worst_ps\t%.1f" $slew_worst]
puts [format "cts: worst clock-pin slew at TT %.1f ps at %s" $slew_worst $slew_pin]

# Port registers about the mean
set offsets [register_offsets]
set port_registers [port_registers]
set early 0.0
set late 0.0
dict for {register inst} $port_registers {
  if {![dict exists $offsets $register]} continue
  set value [dict get $offsets $register tt]
  set early [expr {min($early, $value)}]
  set late [expr {max($late, $value)}]
}
puts $fh [format "port_registers\t%d" [dict size $port_registers]]
puts $fh [format "port_register_early_ps\t%.1f" $early]
puts $fh [format "port_register_late_ps\t%.1f" $late]
puts [format "cts: %d port registers at TT from %.1f to %+.1f ps about the mean" [dict size $port_registers] $early $late]
close $fh
