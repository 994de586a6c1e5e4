# Global placement
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
load_design $results/2_floorplan.odb
set block [ord::get_db_block]

# Core box
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Lane guides, one band a lane from the south
# Each band is one rectangle, because the placer takes a region's bounding box as its area and sees
# no macro in it.
# West section, north band and east strip, um
set west_section 43.6
set north_band 7.0
set east_strip 5.0
# Pocket for argmin at the middle band's east end
set argmin_pocket 10.0
# Macro keep-outs as in the floorplan
set pin_channel 8.1
set macro_halo 1.08
# Band fill limit, cells padded as in the placer
# The placer takes every placement blockage off each region's area, so the fill does too. Near 100%,
# with its pin-density allowance of about 7%, the placer stops with GPL-0301.
set place_padding_sites 2
set band_fill_limit 0.85
set lane_pattern $::env(LANE_PATTERN)
set lane_guides [expr {$::env(LANE_GUIDES) ? $::env(LANES) : 0}]

set row_site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set band_x0 [expr {$core_x0 + ceil($west_section / $site_width - 1e-6) * $site_width}]
set band_x1 [expr {$core_x1 - ceil($east_strip / $site_width - 1e-6) * $site_width}]
set lanes_y1 [expr {$core_y0 + floor(($core_y1 - $north_band - $core_y0) / $row_height + 1e-6) * $row_height}]

# Macro keep-outs, pin edge by the pins' mean x
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set east_pins [expr {$pins > 0 && $pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0}]
  set east [expr {[ord::dbu_to_microns [$box xMax]] + ($east_pins ? $pin_channel : $macro_halo)}]
  set east [expr {$core_x0 + ceil(($east - $core_x0) / $site_width - 1e-6) * $site_width}]
  set south [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
  set north [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
  lappend keepouts [list $east $south $north]
}
set blockage_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blockage_area [expr {$blockage_area + [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] \
    * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Band edges for equal areas
set middle_lane [expr {$lane_guides / 2}]
set middle_x1 [expr {$band_x1 - ceil($argmin_pocket / $site_width - 1e-6) * $site_width}]
proc band_east {lane} {
  expr {$lane == $::middle_lane ? $::middle_x1 : $::band_x1}
}
proc band_west {keepouts band_x0 y0 y1} {
  set x0 $band_x0
  foreach keepout $keepouts {
    lassign $keepout east south north
    if {$south < $y1 && $north > $y0} {
      set x0 [expr {max($x0, $east)}]
    }
  }
  return $x0
}
set band_rounds 4
set edges {}
for {set lane 0} {$lane <= $lane_guides} {incr lane} {
  lappend edges [expr {$core_y0 + ($lanes_y1 - $core_y0) * $lane / max(1, $lane_guides)}]
}
for {set round 0} {$lane_guides > 0 && $round < $band_rounds} {incr round} {
  set widths {}
  set inverse 0.0
  set lane 0
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set width [expr {[band_east $lane] - [band_west $keepouts $band_x0 $y0 $y1]}]
    lappend widths $width
    set inverse [expr {$inverse + 1.0 / $width}]
    incr lane
  }
  set edges [list $core_y0]
  set band_area [expr {($lanes_y1 - $core_y0) / $inverse}]
  foreach width [lrange $widths 0 end-1] {
    set y [expr {[lindex $edges end] + $band_area / $width}]
    lappend edges [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  }
  lappend edges $lanes_y1
}

for {set lane 0} {$lane < $lane_guides} {incr lane} {
  set members [get_cells [format $lane_pattern $lane]]
  if {[llength $members] == 0} {
    error "place: no cells match [format $lane_pattern $lane]"
  }
  set y0 [lindex $edges $lane]
  set y1 [lindex $edges $lane+1]
  set x0 [band_west $keepouts $band_x0 $y0 $y1]
  set x1 [band_east $lane]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region lane_$lane]
  set cell_area 0.0
  set padded_area 0.0
  foreach cell $members {
    set inst [sta::sta_to_db_inst $cell]
    $group addInst $inst
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set cell_area [expr {$cell_area + $width * $height}]
    set padded_area [expr {$padded_area + ($width + $place_padding_sites * $site_width) * $height}]
  }
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set fill [expr {$padded_area / ($area - $blockage_area)}]
  puts [format "place: lane %d band x %.2f-%.2f y %.2f-%.2f, %.1f um2; cells %.1f um2, %.1f um2 padded, fill %.3f" \
    $lane $x0 $x1 $y0 $y1 $area $cell_area $padded_area $fill]
  if {$fill > $band_fill_limit} {
    error [format "place: lane %d fills %.3f of its band, above %.2f" $lane $fill $band_fill_limit]
  }
}

# Unit guides: cell pattern and box in fractions of the core, x0 y0 x1 y1
# Several patterns share one guide when joined by commas.
foreach {pattern fx0 fy0 fx1 fy1} $::env(UNIT_GUIDES) {
  set members {}
  foreach part [split $pattern ,] {
    lappend members {*}[get_cells $part]
  }
  if {[llength $members] == 0} {
    error "place: no cells match $pattern"
  }
  set x0 [expr {$core_x0 + round($fx0 * ($core_x1 - $core_x0) / $site_width) * $site_width}]
  set x1 [expr {$core_x0 + round($fx1 * ($core_x1 - $core_x0) / $site_width) * $site_width}]
  set y0 [expr {$core_y0 + round($fy0 * ($core_y1 - $core_y0) / $row_height) * $row_height}]
  set y1 [expr {$core_y0 + round($fy1 * ($core_y1 - $core_y0) / $row_height) * $row_height}]
  set name guide_[llength [$block getRegions]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set padded_area 0.0
  foreach cell $members {
    set inst [sta::sta_to_db_inst $cell]
    $group addInst $inst
    set master [$inst getMaster]
    set padded_area [expr {$padded_area + ([ord::dbu_to_microns [$master getWidth]] + $place_padding_sites * $site_width) \
      * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set fill [expr {$padded_area / (($x1 - $x0) * ($y1 - $y0) - $blockage_area)}]
  puts [format "place: guide %s x %.2f-%.2f y %.2f-%.2f, %d cells, fill %.3f" $pattern $x0 $x1 $y0 $y1 [llength $members] $fill]
  if {$fill <= 0 || $fill > $band_fill_limit} {
    error [format "place: guide %s fills %.3f of its box, limit %.2f" $pattern $fill $band_fill_limit]
  }
}

# Global placement
set place_density 0.60
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 {*}$::env(GPL_ARGS)

# The placer and the legalizer hold a group inside its region whatever its type, so the guides are
# removed before repair and legalization.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $script_dir/scan_stitch.tcl

# Tie cells, one a load, split once stitching has freed the scan outputs' tie nets
proc tie_fanout {block} {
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
# Distance of a new tie cell from its load, um
set tie_separation 1
set tie_before [tie_fanout $block]
foreach pair [list $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  repair_tie_fanout -separation $tie_separation "[lindex $pair 0]/[lindex $pair 1]"
}
set tie_after [tie_fanout $block]
puts "place: worst tie-cell fanout $tie_before after synthesis, $tie_after after the split"
if {$tie_after > 1} {
  error "place: a tie cell still drives $tie_after loads"
}

write_db $results/3_1_place_gp.odb.tmp
file rename -force $results/3_1_place_gp.odb.tmp $results/3_1_place_gp.odb
