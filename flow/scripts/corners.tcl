# Common setup of the back-end stages
set flow_dir $::env(FLOW_DIR)
set results $flow_dir/results
set reports $flow_dir/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [concat $::env(SYNTH_VT) $::env(REPAIR_VT)] {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$macro.lef
}

# Liberty families and release dates
set lib_families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
if {![info exists ::be_corners]} {
  set ::be_corners {ss ff}
}
define_corners {*}$::be_corners
foreach corner $::be_corners {
  set tag [string toupper $corner]
  foreach vt $::env(SYNTH_VT) {
    foreach {family date} $lib_families {
      set lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
      read_liberty -corner $corner $lib
    }
  }
  foreach vt $::env(REPAIR_VT) {
    foreach {family date} $lib_families {
      if {$family eq "SEQ"} continue
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  # Macros have a typical view only, read at every corner
  foreach macro $::env(MACRO_MASTERS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Synthesis flavour: flops, clock and hold cells
set ::synth_tag [string map {VT ""} [lindex $::env(SYNTH_VT) 0]]

# Repair flavour: barred but in setup repair
proc repair_vt_cells {} {
  set cells {}
  foreach vt $::env(REPAIR_VT) {
    foreach cell [get_lib_cells *_ASAP7_75t_[string map {VT ""} $vt]] {
      set name [get_name $cell]
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
          break
        }
      }
      if {!$barred} {
        lappend cells $cell
      }
    }
  }
  return $cells
}
# set_dont_use needs a linked design
proc bar_repair_vt {} {
  foreach vt $::env(REPAIR_VT) {
    set_dont_use [get_lib_cells *_ASAP7_75t_[string map {VT ""} $vt]]
  }
}

# Data-path cells of hold paths under the guard, current mode
# A path lists its pins from the endpoint back to the clock port.
proc hold_critical_insts {guard_ps} {
  set insts [dict create]
  foreach corner $::be_corners {
    set ends [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {$guard_ps * 1e-12}] \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set cells {}
      foreach pin [lreverse [[$end path] pins]] {
        if {[string first / [get_full_name $pin]] < 0} {
          lappend cells {}
        } else {
          lappend cells [get_cells -of_objects $pin]
        }
      }
      set launch -1
      for {set i 0} {$i < [llength $cells] - 1} {incr i} {
        set cell [lindex $cells $i]
        if {$cell ne "" && [regexp {^(DFF|SDF|fake)} [get_property $cell ref_name]]} {
          set launch $i
          break
        }
      }
      foreach cell [lrange $cells [expr {$launch + 1}] end-1] {
        if {$cell eq "" || [regexp {^(DFF|SDF|fake)} [get_property $cell ref_name]]} continue
        dict set insts [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $insts]
}

# Cells that hold repair inserted, by the resizer's names
proc hold_cell_insts {} {
  set insts {}
  foreach inst [get_cells hold*] {
    if {[regexp {^hold[0-9]+$} [get_full_name $inst]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Setup repair with the repair flavour open
# Cells of hold-critical paths and every hold cell are held, so that no faster cell shortens a path
# that hold repair must lengthen again, and hold cells stay in the synthesis flavour.
proc setup_repair {stage args} {
  set held [dict create]
  foreach inst [hold_critical_insts $::env(VT_HOLD_GUARD_PS)] {
    dict set held [get_full_name $inst] $inst
  }
  set critical [dict size $held]
  set hold_cells [hold_cell_insts]
  foreach inst $hold_cells {
    dict set held [get_full_name $inst] $inst
  }
  set held [dict values $held]
  if {[llength $held]} {
    set_dont_touch $held
  }
  set open_cells [repair_vt_cells]
  unset_dont_use $open_cells
  repair_timing -setup {*}$args
  set_dont_use $open_cells
  if {[llength $held]} {
    unset_dont_touch $held
  }
  puts [format "%s: setup repair with %s open, %d cells of hold paths under %s ps and %d hold cells held (%d in all)" \
    $stage $::env(REPAIR_VT) $critical $::env(VT_HOLD_GUARD_PS) [llength $hold_cells] [llength $held]]
}

# Port budgets as sign-off reads them
# Sign-off reads the SDC on extracted parasitics, so each port budget counts from the register nearest
# the mean of the wired clock arrivals. A stage reads the SDC again once its parasitics are in, with
# the test inputs set.
proc read_port_budgets {stage} {
  set ::clock_tree_built 1
  if {[namespace exists ::clock_arrival]} {
    array unset ::clock_arrival::chosen
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts "$stage: $clock port budgets from $pin"
  }
}

# Database, SDC and wire RC
proc load_design {odb} {
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  bar_repair_vt
}

# Case analysis on the test inputs hides the shift paths from repair, so the inputs are freed for
# repair and set again for the reports.
proc free_test_inputs {} {
  set ::test_ports [get_ports {scan_en scan_mode}]
  set ::test_values [lmap port $::test_ports {sta::pin_case_logic_value [sta::get_port_pin $port]}]
  unset_case_analysis $::test_ports
}
proc restore_test_inputs {} {
  foreach port $::test_ports value $::test_values {
    if {$value in {0 1}} {
      set_case_analysis $value $port
    }
  }
}

# Slack line for the log, ps
proc slack_line {stage label} {
  set fields {}
  foreach corner $::be_corners {
    foreach {check side} {setup max hold min} {
      set wns [expr {1e12 * min(0.0, [sta::worst_slack_scene $corner $side])}]
      set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]
      lappend fields [format "%s %s WNS %.1f TNS %.1f" $corner $check $wns $tns]
    }
  }
  return "$stage: $label [join $fields {, }] (ps)"
}

# Clock reconvergence pessimism removal, as in sign-off
sta::set_crpr_enabled 1
sta::set_crpr_mode same_pin

# Port registers by timer name, with their database instance
# The reset has no port budget and the scan enable reaches every flop, so both are left out.
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {rst_n scan_en scan_mode}} continue
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    foreach cell $cells {
      if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
        dict set found [get_full_name $cell] [sta::sta_to_db_inst $cell]
      }
    }
  }
  return $found
}

# Register offsets from their clock mean, ps
proc register_offsets {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set offsets {}
  dict for {clock pins} $latencies {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend sums $corner $time }
    }
    set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    dict for {pin corners} $pins {
      set offset {}
      dict for {corner time} $corners {
        dict set offset $corner [expr {1e12 * ($time - [dict get $means $corner])}]
      }
      dict set offsets [get_full_name [$pin instance]] $offset
    }
  }
  return $offsets
}

proc worst_offset {offset} { tcl::mathfunc::max {*}[lmap value [dict values $offset] { expr {abs($value)} }] }
