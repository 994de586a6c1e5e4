# Block targets that sign-off does not measure
source flow/scripts/load.tcl

set odb $::env(MEASURE_ODB)
set out $::env(MEASURE_OUT)
set stage $::env(MEASURE_STAGE)
load_design $odb
set block [ord::get_db_block]

set fh [open $out w]
puts $fh "# figures of $odb at stage $stage"

# Utilization, cell counts and scan flops
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set std_cells 0
set slvt_cells 0
set slvt_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  # fill and decap are not logic
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr std_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }
  # plain flops count too
  if {[regexp {^(SDF|DFF)} $name]} {
    incr scan_flops
  }
}
puts $fh "start_util_pct\t[format %.2f [expr {100.0 * $cell_area / $core_area}]]"
puts $fh "std_cells\t$std_cells"
puts $fh "slvt_cells\t$slvt_cells"
puts $fh "slvt_area_um2\t[format %.3f $slvt_area]"
puts $fh "scan_flops\t$scan_flops"

# Pin sides and ring bit heights
set die [$block getDieArea]
proc port_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}
set ring_in_y [dict create]
set ring_out_y [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  # supply pins are the M9 straps over the core
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    puts $fh "pin_side\t$name\tunplaced"
    continue
  }
  puts $fh "pin_side\t$name\t[port_side $bterm $die]"
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^ring_in_data\[(\d+)\]$} $name -> bit]} {
    dict set ring_in_y $bit $y
  }
  if {[regexp {^ring_out_data\[(\d+)\]$} $name -> bit]} {
    dict set ring_out_y $bit $y
  }
}
set ring_mismatch 0
foreach bit [dict keys $ring_in_y] {
  if {![dict exists $ring_out_y $bit] || [dict get $ring_out_y $bit] != [dict get $ring_in_y $bit]} {
    incr ring_mismatch
  }
}
puts $fh "ring_bits\t[dict size $ring_in_y]"
puts $fh "ring_height_mismatch\t$ring_mismatch"

# Macro orientation, pin side and place
set core_x0 [$core xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    # each geometry is a layer and a box
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      lappend pin_x [expr {([$rect xMin] + [$rect xMax]) / 2.0}]
      break
    }
  }
  set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set face [expr {$mean_x > $center_x ? "east" : "west"}]
  set west_gap [format %.2f [expr {double([$box xMin] - $core_x0) / $dbu}]]
  set south_gap [format %.2f [expr {double([$box yMin] - [$core yMin]) / $dbu}]]
  puts $fh "macro\t[$inst getName]\t[$master getName] [$inst getOrient] $face $west_gap $south_gap [format %.2f [expr {double([$box xMin]) / $dbu}]] [format %.2f [expr {double([$box xMax]) / $dbu}]]"
}

# Macro keep-outs by the row cut
# A row enters a macro's box grown by k on every side only when both its x and its y gap are below k,
# so the keep-out that the rows leave is the least, over all rows, of the larger gap.
set row_boxes [lmap row [$block getRows] {
  set rect [$row getBBox]
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] macro_x0 macro_y0 macro_x1 macro_y1
  set keepout ""
  foreach row_box $row_boxes {
    lassign $row_box x0 y0 x1 y1
    set gap_x [expr {max(0, $x0 - $macro_x1, $macro_x0 - $x1)}]
    set gap_y [expr {max(0, $y0 - $macro_y1, $macro_y0 - $y1)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$keepout eq "" || $gap < $keepout} {
      set keepout $gap
    }
  }
  set reading none
  if {$keepout ne ""} {
    set reading [format %.3f [expr {double($keepout) / $dbu}]]
  }
  puts $fh "keepout\t[$inst getName]\t$reading"
}

# Signal and clock routing layers
if {[info exists ::env(ROUTING_LAYERS)]} {
  puts $fh "routing_layers\t$::env(ROUTING_LAYERS)"
}

# Scan chains
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}
# Next SI net through buffers
proc through_buffers {net} {
  set found [si_net $net 0]
  return [expr {$found eq "" ? $net : $found}]
}
proc si_net {net depth} {
  if {[scan_next $net] ne ""} {
    return $net
  }
  if {$depth >= 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [si_net [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
# Ports behind a net, scan_out first
proc port_behind {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[port_behind [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
for {set chain 0} {$chain < 64} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    break
  }
  set length 0
  set clocks {}
  set ending ""
  set net [through_buffers [$port getNet]]
  while {$net ne "NULL"} {
    set inst [scan_next $net]
    if {$inst eq ""} {
      set ports [port_behind $net 0]
      set ending [lindex [lsearch -all -inline -glob $ports scan_out*] 0]
      if {$ending eq ""} {
        set ending [lindex $ports 0]
      }
      break
    }
    incr length
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [through_buffers [[$inst findITerm QN] getNet]]
    if {$length > 100000} {
      break
    }
  }
  set clock_list [expr {[llength $clocks] ? [join $clocks ,] : "-"}]
  puts $fh "scan_chain\t$chain\t$length $clock_list [expr {$ending eq "" ? "-" : $ending}]"
}

# Clone loads
set clone_patterns {
  {^u_bcast\.(src|slot)_}
  {^u_bcast\.gen_clone}
  {u_bin\.[a-z_]+_c(\[\d+\])?_reg$}
  {u_bin\.(rate0|(one|two|neg)_(lo|hi)0)(\[\d+\])?_reg$}
}
proc leaf_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [leaf_loads [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  incr count [llength [$net getBTerms]]
  return $count
}
# odb keeps the netlist's escapes; match on the plain name
proc plain {name} {
  return [string map [list "\\" ""] $name]
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set hit 0
  foreach pattern $clone_patterns {
    if {[regexp $pattern $name]} {
      set hit 1
      break
    }
  }
  if {!$hit || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      puts $fh "clone_loads\t$name\t[leaf_loads [$iterm getNet]]"
    }
  }
}

# Loop stage by register name, -1 outside the loop
proc loop_stage {name} {
  set name [plain $name]
  if {![regexp {u_bin\.([a-z0-9_]+?)(?:\[\d+\])?_reg$} $name -> base]} {
    return -1
  }
  if {[regexp {[a-z_]([0-7])$} $base -> digit]} {
    return $digit
  }
  return -1
}

# Loop stage balance on the stage registers' data pins
# Scan links into a stage register's SI pin are shift paths and belong to no loop stage.
if {$stage ne "floorplan"} {
  estimate_parasitics -placement
  set stage_bases [dict create]
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set loop [loop_stage $name]
    if {$loop >= 0 && [[$inst getMaster] isSequential]} {
      regexp {u_bin\.([a-z0-9_]+?)(?:\[\d+\])?_reg$} $name -> base
      dict set stage_bases $loop $base 1
    }
  }
  puts $fh "setup_wns_ps\t[format %.1f [sta::worst_slack_cmd max]]"
  puts $fh "setup_tns_ps\t[format %.1f [sta::total_negative_slack_cmd max]]"
  foreach loop [lsort -integer [dict keys $stage_bases]] {
    # the timer's names keep the escapes, so select by pattern
    set patterns {}
    foreach base [dict keys [dict get $stage_bases $loop]] {
      lappend patterns "*u_bin.${base}*_reg"
    }
    set cells [get_cells $patterns]
    set data_pins [lmap pin [get_pins -of_objects $cells] {
      if {[get_property $pin lib_pin_name] ne "D"} continue
      set pin
    }]
    set path [lindex [find_timing_paths -to $data_pins -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set slack [expr {[get_property $path slack] * 1.0}]
    puts $fh "stage_slack_ps\t$loop\t[format %.1f $slack]"
  }
}

# Loop depth in register hops
proc comb_sinks {net seen_name} {
  upvar $seen_name seen
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # data pins only: scan inputs are not the loop
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend sinks $inst
      }
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[comb_sinks [$output getNet] seen]
      }
    }
  }
  return $sinks
}
set start {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\[0\]\.u_lane\.g_bin\[0\]\.u_bin\.p0(\[\d+\])?_reg$} [plain [$inst getName]]]} {
    lappend start $inst
  }
}
set depth 0
if {[llength $start] > 0} {
  set frontier $start
  set visited [dict create]
  foreach inst $start {
    dict set visited [$inst getName] 1
  }
  for {set hop 1} {$hop <= 16 && $depth == 0} {incr hop} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set seen [dict create]
        foreach sink [comb_sinks [$iterm getNet] seen] {
          set sink_name [$sink getName]
          # stay inside the lane's loop registers
          if {[loop_stage $sink_name] < 0} {
            continue
          }
          if {[regexp {u_bin\.p0(\[\d+\])?_reg$} [plain $sink_name]]} {
            set depth $hop
          }
          if {![dict exists $visited $sink_name]} {
            dict set visited $sink_name 1
            lappend next $sink
          }
        }
      }
    }
    set frontier $next
  }
}
puts $fh "loop_depth\t$depth"

# Clock figures from the tree stage
if {[info exists ::env(MEASURE_CLOCK_TSV)] && [file exists $::env(MEASURE_CLOCK_TSV)]} {
  set clock_fh [open $::env(MEASURE_CLOCK_TSV)]
  puts -nonewline $fh [read $clock_fh]
  close $clock_fh
}
close $fh
puts "measure: wrote $out"
