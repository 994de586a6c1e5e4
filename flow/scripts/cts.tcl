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

# Clock-pin slew target of the tree at SS, ps: the specification's limit is 60 ps at TT, where slews are about
# 0.7 of SS, and the routed worst leaf read 1.4 times its placement estimate in run 6
set tree_slew_ps 50
# the command takes seconds
configure_cts_characterization -max_slew [expr {$tree_slew_ps * 1e-12}]

# One tree for registers and clock gates: with insertion delay on, the builder puts the gates on a tree of their
# own and delays the register tree to match it (run 6: five buffers, 175 ps at SS), and a gated register then
# shares no clock path with an ungated one. gate_balance.tcl moves the gates to their taps afterwards.
set insts_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -no_insertion_delay -repair_clock_nets -apply_ndr none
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

# Each macro's clock pins get a buffer of their own, fed by the net that feeds the leaf buffer of the nearest
# ungated register, so that they are clocked at leaf level. Hung on the leaf net itself, a macro's pins raised its
# registers' clock slew to 81 ps at TT in run 6 (limit 60).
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
set macro_pins_by_inst {}
foreach {iterm root} $macro_clock_pins {
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm $root
}
set macro_buffers 0
dict for {macro_name pins} $macro_pins_by_inst {
  lassign $pins first root
  lassign [$first getAvgXY] found px py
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
    error "cts: no ungated leaf net of $root for $macro_name"
  }
  set leaf_driver [[$block findNet $best] getFirstOutput]
  set feed [[[$leaf_driver getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkmacro_$macro_buffers]
  set net [odb::dbNet_create $block clkmacro_${macro_buffers}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set names {}
  foreach {iterm root} $pins {
    $iterm connect $net
    lappend names [[$iterm getMTerm] getName]
  }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts [format "cts: %s/{%s} on buffer %s from %s, beside leaf %s, nearest register %.1f um" $macro_name \
    [join $names { }] [$buffer getName] [$feed getName] $best [ord::dbu_to_microns $best_distance]]
}

# Clock gates fed earlier by their own subtree's latency, so that gated and ungated registers are clocked
# together (gate_balance.tcl); arrivals from the propagated tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $script_dir/gate_balance.tcl
lassign [gate_balance::run $block $reports/gate_balance.tsv {core_clk cfg_clk} $clock_buffer] taps pads worst removed
puts [format "cts: gate balance: %d taps, %d root buffers, worst tap error %.1f ps at SS, %d tree cells without loads removed" \
  $taps $pads $worst $removed]

# Clock source of a tree net: the port or the clock gate behind it through buffers and inverters
proc tree_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Registers on leaf nets near the mean arrival. Sign-off holds every register on a port path within 5% of the
# period (46.9 ps) of its clock's mean arrival at every corner, and the plan's skew target is 40 ps at TT. A
# register further than the tolerance from the mean at SS or FF (a port register, or one left alone on a trunk
# net by the tree builder) moves to the nearby leaf net of its own clock source whose registers lie nearest the
# mean, if that is nearer by the gain. A leaf takes few such moves, since each adds a pin and wire to it.
set port_tolerance_ps 25
set port_gain_ps 5
set port_radius_um 30
set port_moves_per_leaf 2
set port_registers [port_registers]
set offsets [register_offsets]

# Leaf nets: register clock nets driven by a tree cell, with their source, registers and pin locations
set leaves {}
set register_insts {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    dict set leaves $name [dict create net $net source [tree_source $net] registers {} points {}]
  }
  dict with leaves $name {
    lappend registers [string map {\\ {}} [$inst getName]]
    lappend points {*}[$inst getLocation]
  }
  dict set register_insts [string map {\\ {}} [$inst getName]] $inst
}
# each leaf's box and offset: its registers' mean offset at each corner, the worst corner
dict for {name leaf} $leaves {
  set xs {}
  set ys {}
  foreach {x y} [dict get $leaf points] {
    lappend xs $x
    lappend ys $y
  }
  dict set leaves $name box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set sums {}
  foreach other [dict get $leaf registers] {
    if {![dict exists $offsets $other]} continue
    dict for {corner value} [dict get $offsets $other] { dict lappend sums $corner $value }
  }
  dict set leaves $name offset [expr {[dict size $sums] ? [worst_offset [dict map {corner values} $sums \
    { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]] : inf}]
}
set port_moves 0
set leaf_moves {}
set worst_before 0.0
dict for {register inst} $port_registers {
  if {[dict exists $offsets $register]} {
    set worst_before [expr {max($worst_before, [worst_offset [dict get $offsets $register]])}]
  }
}
dict for {register offset} $offsets {
  if {[worst_offset $offset] <= $port_tolerance_ps || ![dict exists $register_insts $register]} continue
  set inst [dict get $register_insts $register]
  set clock_pin [$inst findITerm CLK]
  set own [[$clock_pin getNet] getName]
  set source [dict get $leaves $own source]
  lassign [$inst getLocation] rx ry
  set best ""
  set best_offset [expr {[worst_offset [dict get $offsets $register]] - $port_gain_ps}]
  dict for {name leaf} $leaves {
    if {$name eq $own || [dict get $leaf source] ne $source} continue
    if {[dict exists $leaf_moves $name] && [dict get $leaf_moves $name] >= $port_moves_per_leaf} continue
    lassign [dict get $leaf box] x0 y0 x1 y1
    set gap [expr {max(0, $x0 - $rx, $rx - $x1) + max(0, $y0 - $ry, $ry - $y1)}]
    if {[ord::dbu_to_microns $gap] > $port_radius_um} continue
    set leaf_offset [dict get $leaf offset]
    if {$leaf_offset < $best_offset} {
      set best_offset $leaf_offset
      set best $name
    }
  }
  if {$best eq ""} continue
  $clock_pin disconnect
  $clock_pin connect [dict get $leaves $best net]
  dict incr leaf_moves $best
  puts [format "cts: register %s from %s (%.1f ps off the mean) to %s (%.1f ps)" $register $own \
    [worst_offset [dict get $offsets $register]] $best $best_offset]
  incr port_moves
}

# Registers on trunk nets. The tree builder can leave a register on a net that drives tree cells: in run 8,
# u_key_norm.bank_cfg[40]_reg sat on a branch of its gate's tree with 14 BUFx12 inputs over 60 um, and its
# clock pin saw 71.7 ps of slew at TT on the routed layout against the specification's 60 ps. Each such
# register moves to the nearest leaf net of its own clock source, whatever its offset from the mean.
# A leaf net here drives at most one tree cell (a gate's tap or a macro's buffer: 14,152 registers in run 8),
# and the two trunk registers of run 8 sat on nets with 14 and 16, so a net with this many is a trunk
set trunk_tree_loads 4
proc drives_tree_cells {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return [expr {$loads >= $::trunk_tree_loads}]
}
set trunk_moves 0
dict for {register inst} $register_insts {
  set clock_pin [$inst findITerm CLK]
  set own_net [$clock_pin getNet]
  if {$own_net eq "NULL" || ![drives_tree_cells $own_net]} continue
  set own [$own_net getName]
  set source [dict get $leaves $own source]
  lassign [$inst getLocation] rx ry
  set best ""
  set best_gap inf
  dict for {name leaf} $leaves {
    if {$name eq $own || [dict get $leaf source] ne $source || [drives_tree_cells [dict get $leaf net]]} continue
    lassign [dict get $leaf box] x0 y0 x1 y1
    set gap [expr {max(0, $x0 - $rx, $rx - $x1) + max(0, $y0 - $ry, $ry - $y1)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $name
    }
  }
  if {$best eq ""} {
    puts "cts: register $register stays on trunk net $own: no leaf net of its source"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [dict get $leaves $best net]
  puts [format "cts: register %s from trunk net %s to leaf %s, %.1f um from its registers" $register $own $best \
    [ord::dbu_to_microns $best_gap]]
  incr trunk_moves
}
puts "cts: $trunk_moves registers moved off trunk nets"
estimate_parasitics -placement
set offsets [register_offsets]
set worst_after 0.0
dict for {register inst} $port_registers {
  if {[dict exists $offsets $register]} {
    set worst_after [expr {max($worst_after, [worst_offset [dict get $offsets $register]])}]
  }
}
puts [format "cts: %d registers moved; %d port registers, worst %.1f ps off the mean at SS or FF before, %.1f ps after" \
  $port_moves [dict size $port_registers] $worst_before $worst_after]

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
set hold_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]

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
  [format "cts: clock cells %d, repair cells %d (hold cells %d), %d s" $clock_cells $repair_cells $hold_cells \
    [expr {[clock seconds] - $start_time}]] \
  [slack_line cts "final"]]
set fh [open $reports/cts_summary.txt w]
puts $fh [join $summary \n]
close $fh
puts [join $summary \n]

file rename -force $results/4_cts.odb.tmp $results/4_cts.odb
