# Clock-gate balancing, sourced by the clock-tree stage after the tree is built and the clocks propagated.
# Reads the built tree in the open database, moves each clock gate's CLK pin to the tree net whose arrival
# best matches the gate's target, removes tree buffers left without loads, and writes gate_balance.tsv.
#
# Why: the tree builder hangs every gate's CLK pin at leaf level, so the registers behind a gate are clocked
# later than ungated registers by the gate and its own subtree (130 to 170 ps in run 4). A gate whose CLK
# pin is fed earlier by that difference clocks its registers at the ungated registers' mean arrival.
#
# Target for gate g: T(g) = M - L(g), where M is the mean arrival of the ungated registers of g's clock and
# L(g) = mean arrival of g's registers - arrival at g/CLK. The candidate nets are the outputs of the ungated
# tree's buffers; the cost of a net is its arrival error plus a term per micron between the gate and the
# net's nearest pin.

namespace eval gate_balance {
  # Cost of one micron between a gate and the net that feeds it, ps: a far tap loads a trunk and adds wire
  # that the arrival of the net does not show, so a near net wins over a far one within this much arrival
  variable wire_ps_per_um 0.1
  # Corner whose arrivals are balanced
  variable corner ss

  proc is_gate {inst} { regexp {^ICG} [[$inst getMaster] getName] }
  proc is_register {inst} { regexp {^(DFF|SDF)} [[$inst getMaster] getName] }
  proc is_tree_cell {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }

  # Mean rise arrival (ps) at an instance pin at the balanced corner, on its first clock; "" if none
  proc arrival {inst pin_name} {
    variable corner
    # the database keeps the netlist's escapes in names, the timer does not
    set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/$pin_name"]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    dict for {clock corners} $found {
      if {[dict exists $corners $corner]} { return [list $clock [expr {1e12 * [dict get $corners $corner]}]] }
    }
    return ""
  }

  # Register instances reached from a net through tree buffers and inverters
  proc registers_behind {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[is_tree_cell $inst]} {
          set out [output_iterm $inst]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      }
    }
    return $found
  }

  proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

  proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
  }

  # Tree cells of the ungated trees: buffers and inverters reached from the clock ports, not through a gate
  proc ungated_tree {block ports} {
    set cells {}
    set todo {}
    foreach port $ports {
      set bterm [$block findBTerm $port]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend todo [$bterm getNet] }
    }
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_tree_cell $inst] || [dict exists $cells [$inst getName]]} continue
        dict set cells [$inst getName] $inst
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
    return [dict values $cells]
  }

  # Tree cells whose output drives nothing are removed, repeatedly up the tree
  proc remove_unloaded {cells} {
    set removed 0
    set again 1
    while {$again} {
      set again 0
      set kept {}
      foreach inst $cells {
        set out [output_iterm $inst]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          lappend kept $inst
          continue
        }
        set net [$out getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
          set again 1
        } else {
          lappend kept $inst
        }
      }
      set cells $kept
    }
    return $removed
  }

  proc run {block report clock_ports {apply 1}} {
    variable wire_ps_per_um
    # Arrivals need an up-to-date timing graph
    sta::worst_slack_cmd max
    # Gates, their registers and subtree latency
    set gates {}
    set gated {}
    foreach inst [$block getInsts] {
      if {![is_gate $inst]} continue
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk eq "NULL"} continue
      set regs [registers_behind $gclk]
      if {![llength $regs]} continue
      lassign [arrival $inst CLK] clock at_ck
      if {$clock eq ""} continue
      set times {}
      foreach reg $regs {
        lassign [arrival $reg CLK] reg_clock time
        if {$reg_clock ne ""} { lappend times $time }
        dict set gated [$reg getName] 1
      }
      if {![llength $times]} continue
      dict set gates [$inst getName] [list $inst $clock $at_ck [expr {[mean $times] - $at_ck}] [llength $regs]]
    }

    # Ungated registers' mean arrival per clock
    set ungated {}
    foreach inst [$block getInsts] {
      if {![is_register $inst] || [dict exists $gated [$inst getName]]} continue
      lassign [arrival $inst CLK] clock time
      if {$clock ne ""} { dict lappend ungated $clock $time }
    }

    # Candidate nets: outputs of tree cells in front of no gate, and the clock roots, with arrival and pins
    set tree [ungated_tree $block $clock_ports]
    set candidates {}
    foreach inst $tree {
      set out [output_iterm $inst]
      # the tree builder's dummy loads drive nothing
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      lassign [arrival $inst [[$out getMTerm] getName]] clock time
      if {$clock eq ""} continue
      set points {}
      foreach iterm [[$out getNet] getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend points $x $y }
      }
      lappend candidates [list [$out getNet] $clock $time $points]
    }

    set fh [open $report w]
    dict for {clock times} $ungated {
      puts $fh [format "# %s: %d ungated registers, mean arrival %.1f ps (%s)" $clock [llength $times] [mean $times] \
        $gate_balance::corner]
    }
    puts $fh "gate\tclock\tregisters\tsubtree_ps\tgated_mean_ps\tarrival_before_ps\ttarget_ps\tarrival_chosen_ps\tdistance_um"
    set moved 0
    dict for {name entry} $gates {
      lassign $entry inst clock at_ck subtree count
      if {![dict exists $ungated $clock]} continue
      set target [expr {[mean [dict get $ungated $clock]] - $subtree}]
      lassign [[$inst findITerm CLK] getAvgXY] ok gx gy
      set best ""
      set best_cost inf
      foreach candidate $candidates {
        lassign $candidate net net_clock time points
        if {$net_clock ne $clock} continue
        set distance inf
        foreach {x y} $points {
          set d [ord::dbu_to_microns [expr {abs($x - $gx) + abs($y - $gy)}]]
          if {$d < $distance} { set distance $d }
        }
        set cost [expr {abs($time - $target) + $wire_ps_per_um * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $net $time $distance]
        }
      }
      if {$best eq ""} continue
      lassign $best net time distance
      set iterm [$inst findITerm CLK]
      if {$apply && [$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
      puts $fh [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $clock $count $subtree \
        [expr {$at_ck + $subtree}] $at_ck $target $time $distance]
    }
    close $fh
    set removed [expr {$apply ? [remove_unloaded $tree] : 0}]
    return [list $moved [dict size $gates] $removed]
  }
}
