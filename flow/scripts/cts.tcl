# Clock trees of core_clk and cfg_clk
set script_dir [file dirname [info script]]
set ::be_corners {ss ff}
# The balanced corner, when neither of these, is loaded too.
if {[info exists ::env(GATE_BALANCE_CORNER)] && $::env(GATE_BALANCE_CORNER) ni $::be_corners} {
  lappend ::be_corners $::env(GATE_BALANCE_CORNER)
}
source $script_dir/corners.tcl
load_design $results/3_place.odb
set block [ord::get_db_block]
set start_time [clock seconds]
set_dont_use $::env(DONT_USE_CELLS)
set cell_tag [string map {VT ""} [lindex $::env(SYNTH_VT) 0]]

# Clock wires on M5 (19 ohm/um against the default 51)
set clock_layer M5
set_wire_rc -clock -layer $clock_layer

# Tree cells
set clock_buffer BUFx12_ASAP7_75t_$cell_tag
set root_buffer BUFx12_ASAP7_75t_$cell_tag
# Macro clock pin names
set macro_clock_names {clk wclk rclk}
# Hold margins, ps
set hold_margin $::env(HOLD_MARGIN_PS)
set shift_hold_margin $::env(SHIFT_HOLD_MARGIN_PS)

# Macro clock gates leave the net, since the tree builder would give them a tree of their own.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_names || [$iterm getNet] eq "NULL"} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set gclk [$iterm getNet]
    set driver [$gclk getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      error "cts: $pin_name is not driven by a clock gate"
    }
    if {[llength [$gclk getITerms]] != 2} {
      error "cts: the gate of $pin_name drives [expr {[llength [$gclk getITerms]] - 1}] pins, not the macro pin alone"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    lappend macro_gates $gate $iterm [[$clock_pin getNet] getName]
    $clock_pin disconnect
  }
}
puts "cts: [expr {[llength $macro_gates] / 3}] macro clock gates off the tree"

# Slew target at SS, ps. The limit is 60 ps at TT, where slews are about 0.7 of SS, and routed
# leaves read up to 1.4 times their placement estimate.
set tree_slew_ps 50
# Slew in seconds here
configure_cts_characterization -max_slew [expr {$tree_slew_ps * 1e-12}]

# One tree for registers and gates: with insertion delay on, the builder gives the gates a tree of
# their own and delays the register tree to match, so that no gated register shares a clock path
# with an ungated one.
set insts_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -no_insertion_delay -repair_clock_nets -apply_ndr none
set clock_cells [expr {[llength [$block getInsts]] - $insts_before}]

# Leaf buffers of macro output-register gates onto their registers
# The registers can lie on both sides of their macro, and the builder can place a leaf buffer far
# from them.
proc macro_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
set leaf_moves 0
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  # Macro-fed registers by leaf net
  set todo [list $gclk]
  set leaves {}
  set macro_fed 1
  while {[llength $todo] && $macro_fed} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        if {![macro_source [[$inst findITerm D] getNet]]} {
          set macro_fed 0
          break
        }
        dict lappend leaves [$net getName] $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      }
    }
  }
  if {!$macro_fed || ![dict size $leaves]} continue
  dict for {name registers} $leaves {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    if {$driver eq $gate} continue
    set xs {}
    set ys {}
    foreach register $registers {
      lassign [$register getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set best ""
    set best_distance inf
    foreach x $xs y $ys {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
    lassign [$driver getLocation] old_x old_y
    $driver setLocation {*}$best
    $driver setPlacementStatus PLACED
    puts [format "cts: leaf buffer %s of gate %s (%d registers) moved %.1f um" [$driver getName] [$gate getName] \
      [llength $registers] [ord::dbu_to_microns [expr {abs($old_x - [lindex $best 0]) + abs($old_y - [lindex $best 1])}]]]
    incr leaf_moves
  }
}
puts "cts: $leaf_moves leaf buffers of macro output-register gates moved onto their registers"

# Ungated clock port behind a net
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

# Macro clock gates onto ungated leaf nets
# Each gate joins the leaf net of the ungated register nearest its macro pin and drives the pin
# through a buffer of its own, because an ICGx1 alone gives about 200 ps of slew into 25 fF.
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
set macro_buffers 0
foreach {gate iterm root} $macro_gates {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
    error "cts: no ungated leaf net of $root for $pin_name"
  }
  set feed [$block findNet $best]
  [$gate findITerm CLK] connect $feed
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkmacro_$macro_buffers]
  set net [odb::dbNet_create $block clkmacro_${macro_buffers}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  # Beside the pin, legalized later
  foreach cell [list $gate $buffer] {
    $cell setLocation $px $py
    $cell setPlacementStatus PLACED
  }
  incr macro_buffers
  puts [format "cts: %s on gate %s and buffer %s from %s, beside leaf %s, nearest register %.1f um" $pin_name \
    [$gate getName] [$buffer getName] [$feed getName] $best [ord::dbu_to_microns $best_distance]]
}

# Gate taps at their subtree's latency
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $script_dir/gate_balance.tcl
lassign [gate_balance::run $block $reports/gate_balance.tsv {core_clk cfg_clk} $clock_buffer] taps pads worst removed
puts [format "cts: gate balance: %d taps, %d root buffers, worst tap error %.1f ps at %s, %d tree cells without loads removed" \
  $taps $pads $worst [string toupper $::gate_balance::corner] $removed]

# Port or gate behind a tree net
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

# Registers off the mean onto nearby leaves
set port_tolerance_ps 25
set port_gain_ps 5
set port_radius_um 30
set port_moves_per_leaf 2
set port_registers [port_registers]
set offsets [register_offsets]

# Leaf nets with source and registers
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
# Leaf boxes and mean offsets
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

# Registers on trunk nets onto the nearest leaf
# A leaf net drives at most one tree cell (a gate's tap or a macro's buffer), so four tree-cell
# loads mark a trunk.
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

# Trunk buffer sizing at the balanced corner, once registers sit on their leaves: run 30's first derivative
# tree read 92.9 ps of spread at TT before the register moves
if {$::env(TRUNK_TRIM)} {
  source $script_dir/trunk_trim.tcl
  lassign [trunk_trim::run $block core_clk] resized low0 high0 mean0 low high mean
  puts [format "cts: trunk trim: %d buffers resized, core_clk at %s spread %.1f to %.1f ps, mean %.1f to %.1f ps" \
    $resized [string toupper $::gate_balance::corner] [expr {$high0 - $low0}] [expr {$high - $low}] $mean0 $mean]
}

# SDC again on the built tree, with its parasitics
read_port_budgets cts
estimate_parasitics -placement
puts [slack_line cts "after tree and gate balance"]

proc hold_repair {margin} {
  if {[catch {repair_timing -hold -hold_margin $margin} message]} {
    puts "cts: hold repair stopped: $message"
  }
}

# Design rules in both modes, then setup, then hold
free_test_inputs
# Port buffers, since hold repair buffers no net that a port drives
buffer_ports -inputs -outputs
repair_design
restore_test_inputs
setup_repair cts -setup_margin 0
foreach corner $::be_corners {
  report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 \
    > $reports/cts_hold_before_repair_$corner.rpt
}
puts [slack_line cts "before hold repair"]
# Hold repair, delay cells open
# At its buffer limit (RSZ-0060) hold repair stops, and the database is still written.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_$::synth_tag]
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

# Reports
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

# Macro clock pins against the register mean
set register_means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set sums {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners { dict lappend sums $corner $time }
  }
  dict set register_means $clock [dict map {corner values} $sums \
    { expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]} }]
}
set macro_clock_pins {}
set macro_data_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    if {[[$iterm getMTerm] getName] in $macro_clock_names} {
      lappend macro_clock_pins $pin
    } else {
      lappend macro_data_pins $pin
    }
  }
}
set macro_lines {}
set fh [open $reports/cts_macro_clocks.tsv w]
puts $fh "pin\tclock\tcorner\tarrival_ps\tregister_mean_ps\toffset_ps"
set macro_offsets {}
foreach pin $macro_clock_pins {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      set mean [dict get $register_means $clock $corner]
      set offset [expr {1e12 * $time - $mean}]
      puts $fh [format "%s\t%s\t%s\t%.1f\t%.1f\t%+.1f" [get_full_name $pin] $clock $corner [expr {1e12 * $time}] \
        $mean $offset]
      dict lappend macro_offsets $corner $offset
    }
  }
}
dict for {corner offsets} $macro_offsets {
  lappend macro_lines [format "cts: macro clock pins at %s: %d pins, %+.1f to %+.1f ps about the register mean" \
    $corner [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
foreach corner $::be_corners {
  set fields {}
  foreach {label side_option pins} [list inputs -to $macro_data_pins outputs -from $macro_clock_pins] {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths $side_option $pins -path_delay $side -scenes $corner -group_path_count 1 \
        -sort_by_slack]
      if {![llength $ends]} {
        lappend fields "$label $check none"
        continue
      }
      set slack [expr {1e12 * [[lindex $ends 0] slack]}]
      lappend fields [format "%s %s %.1f" $label $check $slack]
      puts $fh [format "# %s %s %s worst %.1f ps at %s" $corner $label $check $slack \
        [get_full_name [[[lindex $ends 0] vertex] pin]]]
    }
  }
  lappend macro_lines "cts: macro pins at $corner: worst [join $fields {, }] (ps)"
}
close $fh

set summary [list \
  [format "cts: clock cells %d, repair cells %d (hold cells %d), %d s" $clock_cells $repair_cells $hold_cells \
    [expr {[clock seconds] - $start_time}]] \
  [slack_line cts "final"] {*}$macro_lines]
set fh [open $reports/cts_summary.txt w]
puts $fh [join $summary \n]
close $fh
puts [join $summary \n]

file rename -force $results/4_cts.odb.tmp $results/4_cts.odb
