# ECO 1: delay cells ahead of the derivative's short hold loads, with an incremental route
# Each load whose hold lies under the target in either mode gets its own delay cell, placed in a
# fill cell's sites beside the load; the sites that the cell leaves are filled again. Only the
# nets that the cells split lose their wires, and the router routes them alone: nets with wires
# are kept in its first iterations. A pin that the router finds without access (DRT-1231) names a
# net whose wires go too, in the next attempt.
set ::be_corners {ss ff}
source flow/scripts/corners.tcl
set ::clock_tree_built 1
read_db $::env(ECO1_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]
set attempt $::env(ECO1_ATTEMPT)

set target $::env(ECO1_HOLD_TARGET_PS)
set setup_keep $::env(ECO1_SETUP_KEEP_PS)
set margin_sites $::env(ECO1_FILL_MARGIN_SITES)
set delay_master [[ord::get_db] findMaster $::env(ECO1_DELAY_CELL)]
set delay_cell [lindex [get_lib_cells $::env(ECO1_DELAY_CELL)] 0]
regexp {_ASAP7_75t_([A-Z]+)$} $::env(ECO1_DELAY_CELL) -> flavour
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set delay_sites [expr {[$delay_master getWidth] / $site_width}]

# Fill masters of the delay cell's flavour, widest first
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  if {![string match *_ASAP7_75t_$flavour $name]} continue
  set master [[ord::get_db] findMaster $name]
  lappend fill_masters [list [expr {[$master getWidth] / $site_width}] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set fill_names [lmap entry $fill_masters { [lindex $entry 1] getName }]

# Short loads from both modes' readings: worst hold, worst setup
set loads [dict create]
foreach mode {func shift} {
  set fh [open $::env(ECO1_READ_DIR)/eco1_before_$mode.tsv]
  gets $fh
  while {[gets $fh line] >= 0} {
    lassign [split $line \t] pin hold corner setup
    if {$hold >= $target} continue
    if {[dict exists $loads $pin]} {
      lassign [dict get $loads $pin] hold_was setup_was
      set hold [expr {min($hold, $hold_was)}]
      set setup [expr {min($setup, $setup_was)}]
    }
    dict set loads $pin [list $hold $setup]
  }
  close $fh
}
puts "eco1: [dict size $loads] loads under $target ps in func or shift"

# Extra nets from earlier attempts' DRT-1231 stops
set extra_pins {}
if {[file exists $::env(ECO1_EXTRA_PINS)]} {
  set fh [open $::env(ECO1_EXTRA_PINS)]
  set extra_pins [lsort -unique [split [string trim [read $fh]] \n]]
  close $fh
}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Fill cells of the flavour by row, a candidate host each
set fills {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $fill_names} continue
  set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  if {$sites < $delay_sites + 2 * $margin_sites} continue
  lassign [$inst getLocation] x y
  lappend fills [list $inst $x $y $sites]
}

# Fill the sites from x to x + sites in a row at y, widest cell first
set refill_index 0
set refills {}
proc refill {x y orient sites} {
  global block fill_masters site_width refill_index refills
  while {$sites > 0} {
    foreach entry $fill_masters {
      lassign $entry width master
      if {$width <= $sites} break
    }
    set name eco1_fill_$refill_index
    incr refill_index
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend refills "$name [$master getName]"
    incr x [expr {$width * $site_width}]
    incr sites -$width
  }
}

set split_nets [dict create]
set removed {}
set index 0
foreach pin [lsort [dict keys $loads]] {
  lassign [dict get $loads $pin] hold setup
  if {$setup < $setup_keep + ($target - $hold)} {
    puts [format "eco1: %s hold %.1f ps kept, setup %.1f ps" $pin $hold $setup]
    continue
  }
  # An output port takes its delay cell beside the port's pin
  set port [get_ports -quiet $pin]
  if {[llength $port]} {
    set sta_pin [sta::get_port_pin $port]
    set bterm [$block findBTerm $pin]
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set sta_pin [get_pins $pin]
    set iterm [sta::sta_to_db_pin $sta_pin]
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] px py
    }
  }
  # Nearest host, the cell at the site nearest the pin with the margin kept on both sides
  set best {}
  set best_distance {}
  foreach fill $fills {
    lassign $fill inst x y sites
    set lo [expr {$x + $margin_sites * $site_width}]
    set hi [expr {$x + ($sites - $margin_sites - $delay_sites) * $site_width}]
    set want [expr {$px - $delay_sites * $site_width / 2}]
    set offset [expr {(min(max($want, $lo), $hi) - $x) / $site_width}]
    set cx [expr {$x + $offset * $site_width}]
    set distance [expr {abs($cx + $delay_sites * $site_width / 2 - $px) + abs($y - $py)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $inst $x $y $sites $offset]
    }
  }
  lassign $best host x y sites offset
  set fills [lsearch -all -inline -not -exact -index 0 $fills $host]
  set orient [$host getOrient]
  set host_name [$host getName]
  set host_master [[$host getMaster] getName]
  odb::dbInst_destroy $host
  lappend removed "$host_name $host_master"

  set net [get_full_name [get_nets -of_objects [expr {[llength $port] ? $port : $sta_pin}]]]
  set old_net [[expr {[llength $port] ? [$bterm getNet] : [$iterm getNet]}] getName]
  set name eco1_hold_$index
  set cx [expr {$x + $offset * $site_width}]
  insert_buffer -buffer_cell $delay_cell -net $net -load_pins $sta_pin \
    -location [list [expr {double($cx) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  # The resizer may make the names unique: the cell is the new driver of the load
  if {[llength $port]} {
    set load_net [$bterm getNet]
  } else {
    set load_net [$iterm getNet]
  }
  set inst {}
  foreach term [$load_net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { set inst [$term getInst] }
  }
  if {$inst eq "" || [[$inst getMaster] getName] ne [$delay_master getName]} {
    error "eco1: no delay cell drives $pin after insert_buffer"
  }
  if {[$inst getName] ne $name} { $inst rename $name }
  if {[$load_net getName] ne "${name}_net"} { $load_net rename ${name}_net }
  $inst setOrient $orient
  $inst setLocation $cx $y
  $inst setPlacementStatus PLACED
  refill $x $y $orient $offset
  refill [expr {$cx + $delay_sites * $site_width}] $y $orient [expr {$sites - $offset - $delay_sites}]
  set new_net [$load_net getName]
  dict set split_nets $old_net 1
  dict set split_nets $new_net 1
  puts [format "eco1: %s ahead of %s (hold %.1f ps, setup %.1f ps) in %s at (%.3f, %.3f), %.2f um from the pin, net %s" \
    $name $pin $hold $setup $host_name [expr {double($cx) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($best_distance) / $dbu}] $new_net]
  incr index
}
global_connect

# Nets named by DRT-1231 in earlier attempts
set extra_nets [dict create]
foreach pin $extra_pins {
  if {$pin eq ""} continue
  set term [$block findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "eco1: DRT-1231 pin $pin names no connected pin"
  }
  dict set extra_nets [[$term getNet] getName] 1
}
set routed_nets [dict keys [dict merge $split_nets $extra_nets]]
foreach name $routed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco1: attempt %d, %d delay cells, %d fill cells removed, %d fill cells added, %d split nets and %d DRT-1231 nets without wires" \
  $attempt $index [llength $removed] [llength $refills] [dict size $split_nets] [dict size $extra_nets]]
if {[catch {check_placement -verbose} message]} {
  error "eco1: placement check failed: $message"
}
global_route -end_incremental

set route_start [clock seconds]
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco1_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts [format "eco1: detailed route %d s, %d violations" [expr {[clock seconds] - $route_start}] $violations]
if {$violations} {
  error "eco1: $violations router violations, see $reports/eco1_drc.rpt"
}

# Lists for the run record and the sign-off configuration
set fh [open $reports/eco1_cells.tsv w]
puts $fh "kind\tname\tmaster"
foreach entry $removed { puts $fh "fill_removed\t[join $entry \t]" }
foreach entry $refills { puts $fh "fill_added\t[join $entry \t]" }
for {set i 0} {$i < $index} {incr i} {
  set inst [$block findInst eco1_hold_$i]
  lassign [$inst getLocation] x y
  puts $fh [format "delay\teco1_hold_%d\t%s\t%.3f\t%.3f" $i [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $fh
set fh [open $reports/eco1_nets.txt w]
puts $fh [join [lsort $routed_nets] \n]
close $fh

set physical_only $::env(FILL_CELLS)
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $results/6_final.odb.tmp
write_def $results/6_final.def
write_verilog -remove_cells $physical_only $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
file rename -force $results/6_final.odb.tmp $results/6_final.odb
puts [format "eco1: done, %d delay cells, %d nets routed, %d s" $index [llength $routed_nets] [expr {[clock seconds] - $start_time}]]
