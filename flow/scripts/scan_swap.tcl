# Scan flop swap
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Synchronizer first stages stay plain and out of the chains
set async_ports {rst_n}

proc sync_first_stage {inst} {
  global async_ports
  set net [[$inst findITerm D] getNet]
  set own_clock [clock_root [$inst findITerm CLK]]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $async_ports}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      return [expr {[clock_root [$source findITerm CLK]] ne $own_clock}]
    } else {
      return 0
    }
  }
  return 0
}

# A synchronizer with a synchronous reset has a gate before D, so it is found by name.
proc sync_first_by_name {name} {
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# scan_replace does not work on ASAP7, so the flops are swapped in the database.
set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)} $master -> flop] || ![dict exists $scan_twins $flop]} {
    continue
  }
  if {[sync_first_stage $inst] || [sync_first_by_name [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [$db findMaster [dict get $scan_twins $flop]$cell_suffix]
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set fh [open $reports/scan_excluded.txt w]
puts $fh [join [lsort $kept] \n]
close $fh
puts "floorplan: scan swap $swapped flops, [llength $kept] synchroniser first stages kept plain"
