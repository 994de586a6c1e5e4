# Ring-stage cells inside the macro pin channels of a placed database (plan, Placement by unit)
# Environment: ODB; FAULT=1 first moves one stage-1 cell into a channel, to see the check fail
read_db $::env(ODB)
set block [ord::get_db_block]
set channels [lmap blockage [$block getBlockages] { $blockage getBBox }]
if {[llength $channels] == 0} {
  error "ring_channels: no pin-channel blockage in $::env(ODB)"
}
if {[info exists ::env(FAULT)] && $::env(FAULT)} {
  set channel [lindex $channels 0]
  foreach inst [$block getInsts] {
    if {[string match u_ring.stage1_* [$inst getName]]} {
      $inst setLocation [expr {([$channel xMin] + [$channel xMax]) / 2}] [expr {([$channel yMin] + [$channel yMax]) / 2}]
      break
    }
  }
}
set counts [dict create 1 0 2 0]
set inside [dict create 1 0 2 0]
foreach inst [$block getInsts] {
  if {![regexp {^u_ring\.(stage1_|u_gate_stage1\.|ring_out_|u_gate_stage2\.)} [$inst getName] -> prefix]} continue
  set stage [expr {[string match *1* $prefix] ? 1 : 2}]
  dict incr counts $stage
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    if {$x >= [$channel xMin] && $x <= [$channel xMax] && $y >= [$channel yMin] && $y <= [$channel yMax]} {
      dict incr inside $stage
      break
    }
  }
}
foreach stage {1 2} {
  if {[dict get $counts $stage] == 0} {
    error "ring_channels: no cell of ring stage $stage"
  }
  puts "ring_channels: stage $stage, [dict get $counts $stage] cells, [dict get $inside $stage] in a pin channel"
}
if {[dict get $inside 1] + [dict get $inside 2] > 0} {
  puts "ring_channels: FAIL"
  exit 1
}
puts "ring_channels: PASS"
