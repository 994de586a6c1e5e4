# phe_engine constraints, modes func and shift (ps, fF)

# The flow sets no SIGNOFF_MODE and gets func. It reads this file with
# clock_tree_built 0 before the tree and again with 1 after it, so the port
# budgets count from the mean clock arrival at the registers.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "phe_engine.sdc: mode $mode is neither func nor shift"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Functional core_clk period from design.json, its one source
set design_fh [open design.json]
set design_text [read $design_fh]
close $design_fh
if {![regexp {"port":\s*"core_clk",\s*"period_ns":\s*([0-9.]+)} $design_text -> core_period_ns]} {
  error "phe_engine.sdc: no core_clk period_ns in design.json"
}
set func_core_period [expr {round($core_period_ns * 1000.0)}]

# Clocks
if {$mode eq "func"} {
  set core_period $func_core_period
  set cfg_period 5000
} else {
  set core_period 10000
  set cfg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV at SS and FF
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros with a typical view only
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Test modes
if {$mode eq "func"} {
  # Functional mode: scan shift off, reset synchronizers and clock gates in use
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers in the path, not bypassed
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift mode: every scan flip-flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the reset pin bypasses the synchronizers for the tester
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {rs_tdata* rs_tvalid rs_tlast}]

# Registers by domain, for the crossings and the scan chains
set cfg_cells [dict create]
foreach cell [all_registers -clock cfg_clk] {
  dict set cfg_cells [get_full_name $cell] 1
}
set core_cells [dict create]
foreach cell [all_registers -clock core_clk] {
  dict set core_cells [get_full_name $cell] 1
}
set core_data_pins [dict create]
foreach pin [all_registers -clock core_clk -data_pins] {
  dict set core_data_pins [get_full_name $pin] 1
}

# Chain ports whose registers run on cfg_clk; the other chains and an
# unstitched port count as core_clk
set cfg_scan_in {}
foreach port [get_ports scan_in*] {
  foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
    if {[dict exists $cfg_cells [get_full_name $cell]]} {
      lappend cfg_scan_in $port
      break
    }
  }
}
set cfg_scan_out {}
foreach port [get_ports scan_out*] {
  foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
    if {[dict exists $cfg_cells [get_full_name $cell]]} {
      lappend cfg_scan_out $port
      break
    }
  }
}

# Port groups
set ws_inputs [get_ports {ws_tdata* ws_tvalid ws_tlast ws_tuser}]
set ws_outputs [get_ports ws_tready]
set rs_inputs [get_ports rs_tready]
set rs_outputs [get_ports {rs_tdata* rs_tvalid rs_tlast}]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set ctl_inputs [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set ctl_outputs [get_ports {ctl_ack ctl_rdata*}]
set test_inputs [get_ports {scan_en scan_mode}]
set core_scan_in {}
foreach port [get_ports scan_in*] {
  if {$port ni $cfg_scan_in} {
    lappend core_scan_in $port
  }
}
set core_scan_out {}
foreach port [get_ports scan_out*] {
  if {$port ni $cfg_scan_out} {
    lappend core_scan_out $port
  }
}

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set cfg_ref [at_mean_arrival cfg_clk]

if {$mode eq "func"} {
  # Well stream: the staging buffer abuts
  set_input_delay {*}$core_ref -max 375 $ws_inputs
  set_input_delay {*}$core_ref -min 0 $ws_inputs
  set_output_delay {*}$core_ref -max 375 $ws_outputs
  set_output_delay {*}$core_ref -min 0 $ws_outputs

  # Results: the DMA sits across the die
  set_input_delay {*}$core_ref -max 470 $rs_inputs
  set_input_delay {*}$core_ref -min 0 $rs_inputs
  set_output_delay {*}$core_ref -max 470 $rs_outputs
  set_output_delay {*}$core_ref -min 0 $rs_outputs

  # Raw-frame ring: the neighbouring engines abut
  set_input_delay {*}$core_ref -max 330 $ring_inputs
  set_input_delay {*}$core_ref -min 0 $ring_inputs
  set_output_delay {*}$core_ref -max 330 $ring_outputs
  set_output_delay {*}$core_ref -min 0 $ring_outputs

  # Control port on cfg_clk
  set_input_delay {*}$cfg_ref -max 2250 $ctl_inputs
  set_input_delay {*}$cfg_ref -min 0 $ctl_inputs
  set_output_delay {*}$cfg_ref -max 2250 $ctl_outputs
  set_output_delay {*}$cfg_ref -min 0 $ctl_outputs

  # Test ports, each on the clock of its chain
  set_input_delay {*}$core_ref -max 330 [concat $test_inputs $core_scan_in]
  set_input_delay {*}$core_ref -min 0 [concat $test_inputs $core_scan_in]
  if {[llength $core_scan_out]} {
    set_output_delay {*}$core_ref -max 330 $core_scan_out
    set_output_delay {*}$core_ref -min 0 $core_scan_out
  }
  if {[llength $cfg_scan_in]} {
    set_input_delay {*}$cfg_ref -max 330 $cfg_scan_in
    set_input_delay {*}$cfg_ref -min 0 $cfg_scan_in
  }
  if {[llength $cfg_scan_out]} {
    set_output_delay {*}$cfg_ref -max 330 $cfg_scan_out
    set_output_delay {*}$cfg_ref -min 0 $cfg_scan_out
  }
} else {
  # Shift: every port at 3 ns on its own clock
  set core_inputs [concat $ws_inputs $rs_inputs $ring_inputs $test_inputs $core_scan_in]
  set core_outputs [concat $ws_outputs $rs_outputs $ring_outputs $core_scan_out]
  set cfg_inputs [concat $ctl_inputs $cfg_scan_in]
  set cfg_outputs [concat $ctl_outputs $cfg_scan_out]
  set_input_delay {*}$core_ref -max 3000 $core_inputs
  set_input_delay {*}$core_ref -min 0 $core_inputs
  set_output_delay {*}$core_ref -max 3000 $core_outputs
  set_output_delay {*}$core_ref -min 0 $core_outputs
  set_input_delay {*}$cfg_ref -max 3000 $cfg_inputs
  set_input_delay {*}$cfg_ref -min 0 $cfg_inputs
  set_output_delay {*}$cfg_ref -max 3000 $cfg_outputs
  set_output_delay {*}$cfg_ref -min 0 $cfg_outputs
}

# Reset input
#
# In func, rst_n enters two-flop synchronizers in both domains, so its
# arrival has no clock. One core_clk period bounds it, and the synchronizers
# resolve it at any arrival, so it has no hold check.
#
# In shift, scan_mode hands rst_n to the tester, which drives it as any other
# test input and holds it steady while the chains shift: it bypasses the
# synchronizers and reaches the reset nets, and through them ws_tready, so it
# takes the shift port budget of every port (3 ns on core_clk). The
# functional bound would leave one period less 3000 ps for rst_n to ws_tready.
if {$mode eq "func"} {
  set_max_delay -ignore_clock_latency $func_core_period -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
} else {
  set_input_delay {*}$core_ref -max 3000 [get_ports rst_n]
  set_input_delay {*}$core_ref -min 0 [get_ports rst_n]
  # The synchronizers' first stages still sample rst_n, but scan_mode selects
  # rst_n itself onto the reset nets, so their outputs are not used in shift
  # and they resolve any arrival: no hold check into them
  set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_rst_sync_core.meta_reg u_rst_sync_cfg.meta_reg}]
}

# Crossings between cfg_clk and core_clk
#
# The two clocks are asynchronous. Every path between them ends on a
# synchronizer's first stage (commit, acknowledge and status toggles) or on a
# register that a synchronized toggle enables while its source is held
# stable (commit and status data). The capture registers are found by their
# clock and fan-in, so the bound covers every crossing in the netlist.
set core_capture {}
foreach pin [get_fanout -from [all_registers -clock cfg_clk -output_pins] -endpoints_only -flat] {
  if {[dict exists $core_data_pins [get_full_name $pin]]} {
    lappend core_capture $pin
  }
}
set core_launch {}
foreach cell [get_fanin -to [all_registers -clock cfg_clk -data_pins] -startpoints_only -flat -only_cells] {
  if {[dict exists $core_cells [get_full_name $cell]]} {
    lappend core_launch $cell
  }
}

# cfg_clk to core_clk: one core_clk period, less than the synchronizer's two
# cycles, so the held set has settled when the synchronized toggle loads it
set_max_delay -ignore_clock_latency $func_core_period -from [all_registers -clock cfg_clk] -to $core_capture
# cfg_clk to core_clk: the capture is asynchronous, so hold has no meaning
set_false_path -hold -from [all_registers -clock cfg_clk] -to $core_capture
# core_clk to cfg_clk: the same bound for the acknowledge, the status toggle
# and the held status snapshot
set_max_delay -ignore_clock_latency $func_core_period -from $core_launch -to [all_registers -clock cfg_clk]
# core_clk to cfg_clk: the capture is asynchronous, so hold has no meaning
set_false_path -hold -from $core_launch -to [all_registers -clock cfg_clk]
