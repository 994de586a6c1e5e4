# Common setup of the stages before the tree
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

# SS Liberty, macros typical and derated in the SDC
foreach vt $::env(SYNTH_VT) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
# Repair flavour, combinational cells, barred
foreach vt $::env(REPAIR_VT) {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
proc bar_repair_vt {} {
  foreach vt $::env(REPAIR_VT) {
    set_dont_use [get_lib_cells *_ASAP7_75t_[string map {VT ""} $vt]]
  }
}

proc load_design {odb} {
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  bar_repair_vt
}

# Flops and their scan twins
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set cell_suffix _ASAP7_75t_[string map {VT ""} [lindex $::env(SYNTH_VT) 0]]

# Clock port behind a clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
