# Block floorplan
set script_dir [file dirname [info script]]
source $script_dir/load.tcl

read_verilog $results/1_synth.v
link_design phe_engine
read_sdc $::env(SDC_FILE)

source $script_dir/scan_swap.tcl

# Core size from the scan-swapped netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]

# Placement grid
set site_width 0.054
set row_height 0.270
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

if {$::env(CORE_SITES) > 0 && $::env(CORE_ROWS) > 0} {
  # Outline fixed at RTL freeze
  set core_width [expr {$::env(CORE_SITES) * $site_width}]
  set core_height [expr {$::env(CORE_ROWS) * $row_height}]
} else {
  set core_width [snap [expr {sqrt($core_area / $::env(CORE_ASPECT))}] $site_width]
  set core_height [snap [expr {$core_width * $::env(CORE_ASPECT)}] $row_height]
}

# Pin escape margin, five rows
set core_margin 1.35
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f x %.1f um (W-E x N-S), utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
lassign [macros_of fakeregfile_128x64] nsm0 nsm1
lassign [macros_of fakeregfile_64x64] tcm
lassign [macros_of fakeram_256x64] rsm0 rsm1
foreach {label inst} [list NSM0 $nsm0 NSM1 $nsm1 TCM $tcm RSM0 $rsm0 RSM1 $rsm1] {
  if {$inst eq ""} {
    error "floorplan: macro $label not found"
  }
}
proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Macro pins lie on the LEF's west edge (x = 0) on M4: MY faces them east, R0 west
# West strip, over 14 um so that its rows keep their taps
set west_strip 15.12
# Pin channel before every macro pin edge
set pin_channel 8.1
# Row cut around each macro
set macro_halo 1.08
# Column gap, a halo each side
set macro_gap [expr {2 * $macro_halo}]

set core_x0 $core_margin
set core_y0 $core_margin
set column_x [snap [expr {$core_x0 + $west_strip}] $site_width]

# RSMs on the south edge, one shared pin channel
set rsm0_x $column_x
set rsm1_x [snap [expr {$rsm0_x + [width_of $rsm0] + $pin_channel}] $site_width]
place_macro -macro_name [$rsm0 getName] -location [list $rsm0_x $core_y0] -orientation MY
place_macro -macro_name [$rsm1 getName] -location [list $rsm1_x $core_y0] -orientation R0
set rsm_top [expr {$core_y0 + max([height_of $rsm0], [height_of $rsm1])}]

# Column above the RSMs, pins east
set y [expr {$core_y0 + [snap [expr {$rsm_top - $core_y0 + $macro_gap}] $row_height]}]
foreach inst [list $tcm $nsm1 $nsm0] {
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation MY
  set column_top [expr {$y + [height_of $inst]}]
  set y [expr {$core_y0 + [snap [expr {$column_top - $core_y0 + $macro_gap}] $row_height]}]
}
if {$column_top > $core_y0 + $core_height} {
  error "floorplan: macro column ends at $column_top um, above the core ($core_height um)"
}
foreach inst [list $nsm0 $nsm1 $tcm $rsm0 $rsm1] {
  $inst setPlacementStatus FIRM
}

# Pin channels: soft blockages keep the global placer out and let buffers in
set column_east [expr {$column_x + [width_of $nsm0]}]
set column_bottom [expr {$rsm_top + $macro_gap}]
foreach box [list \
  [list $column_east $column_bottom [expr {$column_east + $pin_channel}] $column_top] \
  [list [expr {$rsm0_x + [width_of $rsm0]}] $core_y0 $rsm1_x $rsm_top]] {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# Pins
set pin_layer_side M4
set pin_layer_north M5
set pin_depth 0.5
set tech [ord::get_db_tech]
set side_width [ord::dbu_to_microns [[$tech findLayer $pin_layer_side] getWidth]]
set north_width [ord::dbu_to_microns [[$tech findLayer $pin_layer_north] getWidth]]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
proc side_pin {name x y} {
  global pin_layer_side pin_depth side_width
  place_pin -pin_name $name -layer $pin_layer_side -location [list $x $y] \
    -pin_size [list $pin_depth $side_width] -force_to_die_boundary
}
proc north_pin {name x y} {
  global pin_layer_north pin_depth north_width
  place_pin -pin_name $name -layer $pin_layer_north -location [list $x $y] \
    -pin_size [list $north_width $pin_depth] -force_to_die_boundary
}

# Ring bit i at one height on both edges
set ring_in [concat [ports_matching {^ring_in_data\[}] ring_in_valid]
set ring_out [concat [ports_matching {^ring_out_data\[}] ring_out_valid]
set ring_count [llength $ring_in]
set ring_pitch [expr {$core_height / $ring_count}]
for {set bit 0} {$bit < $ring_count} {incr bit} {
  set y [expr {$core_y0 + ($bit + 0.5) * $ring_pitch}]
  side_pin [lindex $ring_in $bit] 0 $y
  side_pin [lindex $ring_out $bit] $die_width $y
}

# Streams between the ring pins
proc gap_pins {names x} {
  global core_y0 ring_pitch ring_count
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    set gap [expr {int(($index + 0.5) * ($ring_count - 1) / $count)}]
    side_pin [lindex $names $index] $x [expr {$core_y0 + ($gap + 1) * $ring_pitch}]
  }
}
gap_pins [ports_matching {^ws_}] 0
gap_pins [ports_matching {^rs_}] $die_width

# North edge: control, clocks, scan
proc north_span {names from to} {
  global core_x0 core_width die_height
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$core_x0 + $core_width * ($from + ($to - $from) * ($index + 0.5) / $count)}]
    north_pin [lindex $names $index] $x $die_height
  }
}
# Fractions of the core width
set control_span {0.04 0.42}
set clock_span {0.46 0.54}
set scan_span {0.58 0.96}
north_span [ports_matching {^ctl_}] {*}$control_span
north_span {cfg_clk core_clk rst_n} {*}$clock_span
north_span [ports_matching {^scan_}] {*}$scan_span

set unplaced [llength [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} continue
  set bterm
}]]
if {$unplaced > 0} {
  error "floorplan: $unplaced pins without a place"
}

# Taps every 25 um, within the 30 um rule
set tap_distance 25
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL$cell_suffix -endcap_master TAPCELL$cell_suffix \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $script_dir/pdn.tcl

write_db $results/2_floorplan.odb.tmp
file rename -force $results/2_floorplan.odb.tmp $results/2_floorplan.odb

