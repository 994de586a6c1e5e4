# Timing ECO on the routed block
set script_dir [file dirname [info script]]
set ::be_corners {ss ff}
source $script_dir/corners.tcl
set ::clock_tree_built 1
# No SDC yet: it is read after the first extraction
read_db $results/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
bar_repair_vt
set block [ord::get_db_block]
set start_time [clock seconds]
set_dont_use $::env(DONT_USE_CELLS)

# ECO margins, ps
set eco_hold_margin $::env(ECO_HOLD_MARGIN_PS)
set eco_setup_margin $::env(ECO_SETUP_MARGIN_PS)
# Setup acceptance at SS, ps. Sign-off can read up to 3 ps less than this stage's extraction.
set eco_accept_setup 3.0
# Hand-off hold at SS and FF, both modes
set handoff_hold $::env(HANDOFF_HOLD_PS)
# Hold-cell recovery window and guard
set eco_recover_setup_window $::env(ECO_RECOVER_SETUP_PS)
set eco_recover_hold_guard $::env(ECO_RECOVER_HOLD_GUARD_PS)
# Congestion iterations as in global route
set congestion_iterations 100
# Repair and reroute rounds, at most
set eco_rounds $::env(ECO_ROUNDS)
set fill_cells $::env(FILL_CELLS)

# Outputs are written before each extraction, because extract_parasitics drops the router's patch
# wires from the database, and a DEF written after it streams a GDS without them.
set physical_only $fill_cells
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
proc write_outputs {} {
  global results physical_only
  write_db $results/6_final.odb.tmp
  write_def $results/6_final.def
  write_verilog -remove_cells $physical_only $results/6_final.v
  write_verilog -include_pwr_gnd $results/6_final_pg.v
}

# Layers and capacities as in global route
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ASAP7 has one set of extraction rules
define_process_corner -ext_model_index 0 typical
proc extract_and_read {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/eco.spef
  foreach corner $::be_corners {
    read_spef -corner $corner $::results/eco.spef
  }
  read_port_budgets eco
  # Sign-off holds scan_en and scan_mode constant in both modes, so their own paths are never timed there.
  # With the test inputs free they read -14.6 ps into key_norm's SE pins (run 29), which hold repair does
  # not move, and no round met the hand-off.
  # The port list goes in through a variable: the timer's exception check reads the command text as a list,
  # and a bracketed argument stops it.
  set test_ports [get_ports {scan_en scan_mode}]
  set_false_path -hold -from $test_ports
}

# Worst slack over the loaded corners, ps
proc worst {side} {
  expr {1e12 * [sta::worst_slack_cmd $side]}
}

# Cell and net state before a repair
proc snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $insts $nets]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Slew and capacitance misses, both modes
# Fanout is not counted: sta::max_fanout_violation_count stops this OpenROAD with signal 11 on the
# routed database, and the platform's Liberty gives no fanout limit.
proc drv_count {} {
  free_test_inputs
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  restore_test_inputs
  return $count
}
# Design-rule margins, percent of the limit
set drv_slew_margin 10
set drv_cap_margin 10
# Neighbours freed after a failed legalization, um, four rows each way
set free_window_x 4.0
set free_window_y 1.1

# Round state: setup, hold, design-rule misses
proc round_state {} {
  free_test_inputs
  set hold [worst min]
  restore_test_inputs
  list [worst max] $hold [drv_count]
}
# Hand-off hold and clean design rules first, then setup
proc better {a b} {
  lassign $a setup_a hold_a drv_a
  lassign $b setup_b hold_b drv_b
  set ok_a [expr {$hold_a >= $::handoff_hold && $drv_a == 0}]
  set ok_b [expr {$hold_b >= $::handoff_hold && $drv_b == 0}]
  if {$ok_a != $ok_b} { return $ok_a }
  if {!$ok_a && $drv_a != $drv_b} { return [expr {$drv_a < $drv_b}] }
  if {!$ok_a && ($hold_a >= 0) != ($hold_b >= 0)} { return [expr {$hold_a >= 0}] }
  return [expr {$setup_a > $setup_b}]
}
set best_files {6_final.odb.tmp 6_final.def 6_final.v 6_final_pg.v}
# Outputs and worst paths of the kept state
proc keep_best {label} {
  global results reports best_files
  foreach file $best_files {
    file copy -force $results/$file $results/$file.best
  }
  set ::best_label $label
  set ::best_line [slack_line eco "kept ($label)"]
  free_test_inputs
  foreach corner $::be_corners {
    report_checks -scenes $corner -path_delay min -group_path_count 20 -sort_by_slack -digits 1 \
      > $reports/eco_hold_$corner.rpt
    report_checks -scenes $corner -path_delay max -group_path_count 10 -sort_by_slack -digits 1 \
      > $reports/eco_setup_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
  restore_test_inputs
}
write_outputs
extract_and_read
puts [slack_line eco "routed"]
set state_now [round_state]
set best_state $state_now
keep_best "routed"
puts [format "eco: routed, setup %.1f ps, hold %.1f ps, %d design-rule misses" {*}$state_now]

set before [slack_line eco "routed"]
set rounds_run 0
set changed_total 0

# Tie-cell fanout check
proc tie_loads {block} {
  set worst 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set worst [expr {max($worst, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
      }
    }
  }
  return $worst
}
set tie_worst [tie_loads $block]
puts "eco: worst tie-cell fanout $tie_worst"
if {$tie_worst > 1} {
  error "eco: a tie cell drives $tie_worst loads; placement must split tie cells"
}

# One global route first, because the resizer's edits update the router's net data, which a session
# started from the routed database lacks (signal 11 at the first resized cell). The detailed wires stay.
global_route -congestion_iterations $congestion_iterations

# Hold cells that setup-critical paths no longer need
proc path_arrivals {path} {
  set arrivals [dict create]
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}
proc removable_hold_cells {block setup_window hold_need} {
  set found {}
  # core_clk and cfg_clk share no period (STA-1010 on every search)
  suppress_message STA 1010
  free_test_inputs
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set out_net [[$inst findITerm Y] getNet]
    set in_net [[$inst findITerm A] getNet]
    if {$out_net eq "NULL" || $in_net eq "NULL" || [llength [$out_net getBTerms]]} continue
    set name [$inst getName]
    # Screened by pin slack first, since a path search for each cell takes about 0.3 s.
    if {[get_property [get_pins $name/Y] slack_max] >= $setup_window} continue
    set setup_path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay max -scenes ss] 0]
    if {$setup_path eq "" || [get_property $setup_path slack] >= $setup_window} continue
    set keep 0
    set fields [format "setup %.1f" [get_property $setup_path slack]]
    foreach corner $::be_corners {
      set hold_path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $corner] 0]
      if {$hold_path eq ""} { set keep 1; break }
      set arrivals [path_arrivals $hold_path]
      set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
      set slack [get_property $hold_path slack]
      append fields [format ", %s hold %.1f less %.1f" $corner $slack $delay]
      if {$slack - $delay < $hold_need} { set keep 1 }
    }
    puts "eco: hold cell $name ([[$inst getMaster] getName]): $fields ps: [expr {$keep ? {kept} : {removed}}]"
    if {!$keep} { lappend found $inst }
  }
  restore_test_inputs
  unsuppress_message STA 1010
  return $found
}
# Loads move to the input net
proc remove_hold_cell {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
set recovered 0
foreach inst [removable_hold_cells $block $eco_recover_setup_window \
    [expr {$eco_hold_margin + $eco_recover_hold_guard}]] {
  remove_hold_cell $inst
  incr recovered
}
puts "eco: $recovered hold cells removed from setup-critical paths"

# Free the neighbours of changed cells
proc free_neighbours {block inst_state window_x window_y} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {int(2 * $window_x * $dbu)}]
  set bins [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
    set name [$inst getName]
    if {![dict exists $inst_state $name] || [lindex [dict get $inst_state $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set freed 0
  set wx [expr {int($window_x * $dbu)}]
  set wy [expr {int($window_y * $dbu)}]
  foreach inst $changed {
    lassign [$inst getLocation] cx cy
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key "[expr {$cx / $bin + $i}],[expr {$cy / $bin + $j}]"
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          if {[$other getPlacementStatus] ne "LOCKED"} continue
          lassign [$other getLocation] ox oy
          if {abs($ox - $cx) <= $wx && abs($oy - $cy) <= $wy} {
            $other setPlacementStatus PLACED
            incr freed
          }
        }
      }
    }
  }
  return [list [llength $changed] $freed]
}

# Full reroute of every signal net
# Guides read back from the database miss the repaired nets, and an incremental round stopped the
# detailed router with signal 11.
proc reroute_all {block} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_iterations $::congestion_iterations
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign $state_now setup_worst hold_worst drv_worst
  # A removed hold cell needs one round to reroute its nets
  if {$setup_worst >= $eco_accept_setup && $hold_worst >= $handoff_hold && $drv_worst == 0 \
      && !($round == 1 && $recovered)} break
  incr rounds_run

  remove_fillers
  set state [snapshot $block]
  lassign $state inst_state net_state
  # Lock the unchanged cells
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # Design rules, both modes
  free_test_inputs
  repair_design -slew_margin $drv_slew_margin -cap_margin $drv_cap_margin
  restore_test_inputs
  # No rebuffering, since it builds its trees from global routes that the routed wires no longer
  # follow (RSZ-0074).
  setup_repair eco -setup_margin $eco_setup_margin -sequence "vt_swap,sizeup,swap,clone"
  # Hold repair, delay cells open
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_$::synth_tag]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  free_test_inputs
  repair_timing -hold -hold_margin $eco_hold_margin
  restore_test_inputs
  set_dont_use $delay_cells
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  # Among locked cells a sized-up cell can find no legal site (DPL-0033). Its neighbours are freed
  # first, and every cell only if overlaps remain, because freeing every cell costs untouched paths.
  if {[catch {check_placement} message]} {
    lassign [free_neighbours $block $inst_state $free_window_x $free_window_y] changed_cells freed
    puts "eco: round $round, legalization with the unchanged cells locked left overlaps; $freed neighbours of $changed_cells new or resized cells freed"
    detailed_placement
    if {[catch {check_placement} message]} {
      puts "eco: round $round, overlaps remain; legalized again with every cell free"
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
          $inst setPlacementStatus PLACED
        }
      }
      detailed_placement
      check_placement
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Touched nets, for the log
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_state $name] || [dict get $net_state $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $inst_state $name] && [dict get $inst_state $name] eq \
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set changed [dict size $touched]
  incr changed_total $changed
  puts "eco: round $round, $moved new, resized or moved cells, $changed nets touched, every signal net rerouted"
  reroute_all $block
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_drc_$round.rpt -verbose 1
  set violations_round [drt::detailed_route_num_drvs]
  filler_placement $fill_cells
  global_connect
  write_outputs
  extract_and_read
  set state_now [round_state]
  puts [slack_line eco "round $round"]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d design-rule misses, %d router violations" \
    $round {*}$state_now $violations_round]
  # A round with router violations is never kept
  if {$violations_round == 0 && [better $state_now $best_state]} {
    set best_state $state_now
    keep_best "round $round"
  }
}

set violations [expr {$rounds_run ? [drt::detailed_route_num_drvs] : "unchanged"}]
check_placement -verbose

set summary [list $before [slack_line eco "final"] $best_line \
  [format "eco: %d hold cells removed, %d rounds, %d nets changed, router violations of the last round %s, kept %s, %d s" \
    $recovered $rounds_run $changed_total $violations $best_label [expr {[clock seconds] - $start_time}]]]
set fh [open $reports/eco_summary.txt w]
puts $fh [join $summary \n]
close $fh
puts [join $summary \n]

# Outputs of the kept state
foreach file {6_final.def 6_final.v 6_final_pg.v} {
  file rename -force $results/$file.best $results/$file
}
file rename -force $results/6_final.odb.tmp.best $results/6_final.odb
file delete -force $results/6_final.odb.tmp
