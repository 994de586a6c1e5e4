# Trunk buffer sizing after gate balance, sourced by the tree stage
#
# Every tree buffer is a BUFx12, and the builder's trunk nets carry unequal loads: run 29's derivative tree
# read its ungated level-5 subtrees from 274.5 to 311.9 ps at TT. Each step takes the tree buffer highest up
# whose registers hold the latest arrival and none near the earliest, or the earliest and none near the
# latest, and tries the next size either way. It keeps the first that narrows the spread, or that leaves it
# and takes registers out of the 2 ps bands at its ends, since several subtrees can share the latest arrival;
# a size that raises the mean past the insertion bound is not kept. On a lightly loaded net a weaker buffer is the faster
# one (run 29, u_nsm1's read-data tree: BUFx12 to BUFx10 moved its registers 0.4 ps earlier).

namespace eval trunk_trim {
  # Sizes, weakest first
  variable sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  # Band that a step's subtree must keep from the other end of the spread, ps
  variable band_ps 3.0
  # Least gain of a kept step, ps, and the end bands whose registers a step may take out instead
  variable gain_ps 0.2
  variable end_band_ps 2.0
  # Steps at most
  variable steps_max 40
  # Mean arrival above which no buffer is weakened, ps
  variable insertion_max_ps [expr {[info exists ::env(TRUNK_INSERTION_MAX_PS)] ? $::env(TRUNK_INSERTION_MAX_PS) : 1e9}]

  proc is_register {inst} { regexp {^(DFF|SDF)} [[$inst getMaster] getName] }
  proc is_buffer {inst} { regexp {^BUFx} [[$inst getMaster] getName] }
  proc passes {inst} { regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName] }
  proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
  }

  # Registers behind each tree cell of a clock port, through buffers, inverters and gates
  proc descend {net cells_var} {
    upvar $cells_var cells
    set regs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} { lappend regs $inst }
      } elseif {[passes $inst]} {
        set out [output_iterm $inst]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set below [descend [$out getNet] cells]
        if {[is_buffer $inst]} { dict set cells [$inst getName] [list $inst $below] }
        lappend regs {*}$below
      }
    }
    return $regs
  }

  # Arrival (ps) of each register's clock pin at the balanced corner
  proc arrivals {regs} {
    set times {}
    foreach reg $regs {
      lassign [::gate_balance::arrival $reg CLK] clock time
      if {$clock ne ""} { dict set times [$reg getName] $time }
    }
    return $times
  }

  proc spread {times} {
    set values [dict values $times]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # Registers within the end bands of a spread
  proc at_ends {times low high} {
    variable end_band_ps
    set count 0
    foreach t [dict values $times] {
      if {$t > $high - $end_band_ps || $t < $low + $end_band_ps} { incr count }
    }
    return $count
  }

  proc size_of {inst} {
    variable sizes
    regexp {^(BUFx[0-9]+f?)_} [[$inst getMaster] getName] -> size
    return [lsearch -exact $sizes $size]
  }

  proc run {block port} {
    variable sizes
    variable band_ps
    variable gain_ps
    variable end_band_ps
    variable steps_max
    variable insertion_max_ps
    set bterm [$block findBTerm $port]
    set cells {}
    set regs [descend [$bterm getNet] cells]
    set suffix [string range [[[lindex [dict get $cells [lindex [dict keys $cells] 0]] 0] getMaster] getName] \
      [string first _ [[[lindex [dict get $cells [lindex [dict keys $cells] 0]] 0] getMaster] getName]] end]
    ::gate_balance::refresh
    set times [arrivals $regs]
    lassign [spread $times] low high mean
    set start [list $low $high $mean]
    set tried {}
    set moves {}
    set kept 0
    for {set step 0} {$step < $steps_max} {incr step} {
      # Candidates for each end: largest subtree first
      set best ""
      set best_count 0
      dict for {name entry} $cells {
        if {[dict exists $tried $name]} continue
        lassign $entry inst below
        if {[size_of $inst] < 0 || [llength $below] <= $best_count} continue
        set sub_low inf
        set sub_high -inf
        foreach reg $below {
          set t [dict get $times [$reg getName]]
          set sub_low [expr {min($sub_low, $t)}]
          set sub_high [expr {max($sub_high, $t)}]
        }
        if {($sub_high > $high - $end_band_ps && $sub_low > $low + $band_ps) || \
            ($sub_low < $low + $end_band_ps && $sub_high < $high - $band_ps)} {
          set best [list $name $inst]
          set best_count [llength $below]
        }
      }
      if {$best eq ""} break
      lassign $best name inst
      set old_master [[$inst getMaster] getName]
      set size [size_of $inst]
      set ends [at_ends $times $low $high]
      set done 0
      # a buffer once resized keeps its direction
      foreach move [expr {[dict exists $moves $name] ? [dict get $moves $name] : {1 -1}}] {
        set new_size [expr {$size + $move}]
        if {$new_size < 0 || $new_size >= [llength $sizes]} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $new_size]$suffix]
        ::gate_balance::refresh
        set new_times [arrivals $regs]
        lassign [spread $new_times] new_low new_high new_mean
        set new_ends [at_ends $new_times $low $high]
        set narrower [expr {$new_high - $new_low < $high - $low - $gain_ps}]
        set thinner [expr {$new_high - $new_low <= $high - $low + 0.05 && $new_ends < $ends - max(1, 0.05 * $ends)}]
        if {($narrower || $thinner) && ($new_mean <= $mean || $new_mean <= $insertion_max_ps)} {
          puts [format "trunk: %s %s to %s, spread %.1f to %.1f ps, %d to %d registers at the ends, mean %.1f ps" \
            $name $old_master [[$inst getMaster] getName] [expr {$high - $low}] [expr {$new_high - $new_low}] \
            $ends [at_ends $new_times $new_low $new_high] $new_mean]
          set times $new_times
          lassign [list $new_low $new_high $new_mean] low high mean
          incr kept
          dict set moves $name $move
          set done 1
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $old_master]
      }
      if {!$done} { dict set tried $name 1 }
    }
    ::gate_balance::refresh
    return [list $kept {*}$start $low $high $mean]
  }
}
