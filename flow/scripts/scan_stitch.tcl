# Scan stitching by clock group
set block [ord::get_db_block]

# Scan flops by clock port
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
if {[dict exists $domains ""]} {
  error "place: [llength [dict get $domains {}]] scan flops with no clock port"
}

# Chains per domain, at least one
set chain_total $::env(SCAN_CHAINS)
set flop_total 0
dict for {clock flops} $domains {
  incr flop_total [llength $flops]
}
set chains_left $chain_total
set domain_chains {}
set small_first [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}}}} [dict keys $domains]]
foreach clock $small_first {
  set share [expr {max(1, round(double($chain_total) * [llength [dict get $domains $clock]] / $flop_total))}]
  if {$clock eq [lindex $small_first end]} {
    set share $chains_left
  }
  dict set domain_chains $clock $share
  incr chains_left -$share
}

# Flops of one clock net stay together, each group snaking in rows over its own area, because a
# shift link between two gate groups carries their clock offset into hold.
set snake_row 5.4
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Groups by mean height
proc group_order {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {net members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [lindex [location $inst] 1]}]
    }
    lappend ranked [list $net [expr {$sum / [llength $members]}] $members]
  }
  set sequence {}
  foreach group [lsort -real -index 1 [lsort -index 0 $ranked]] {
    set snake {}
    foreach inst [lindex $group 2] {
      lassign [location $inst] x y
      set row [expr {int($y / $::snake_row)}]
      lappend snake [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    lappend sequence {*}[lmap entry [lsort -integer -index 1 [lsort -real -index 2 $snake]] {lindex $entry 0}]
  }
  return [list [dict size $groups] $sequence]
}

set chain 0
set report {}
set group_total 0
dict for {clock flops} $domains {
  set count [dict get $domain_chains $clock]
  lassign [group_order $flops] groups sequence
  incr group_total $groups
  set length [expr {int(ceil(double([llength $sequence]) / $count))}]
  for {set band 0} {$band < $count} {incr band} {
    set ordered [lmap inst [lrange $sequence [expr {$band * $length}] [expr {($band + 1) * $length - 1}]] {list $inst}]

    # scan_in -> SI ... QN -> SI ... QN -> scan_out
    # SDFH has QN only, so each chain inverts at every stage
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # The chain feeds the buffer that the RTL puts at scan_out, since moving a port to another net
    # upsets the timer.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2$cell_suffix] scan_out_buffer_$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation {*}[[lindex $ordered end 0] getLocation]
      $buffer setPlacementStatus PLACED
    }
    lappend report [format "chain %2d  %-8s %5d flops  %s .. %s" $chain $clock [llength $ordered] \
      [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
    incr chain
  }
}
set fh [open $reports/scan_chains.txt w]
puts $fh [join $report \n]
close $fh
puts "place: scan $chain chains, $flop_total flops in $group_total clock groups, [join [lmap {clock n} $domain_chains {list $clock $n}] {, }]"
