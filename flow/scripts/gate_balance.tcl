# Clock-gate balancing after the tree, sourced by the tree stage

namespace eval gate_balance {
  # Cost of one micron between a tap and the net that feeds it, ps: a far tap loads a trunk and adds wire
  variable wire_ps_per_um 0.1
  # Cost of each tap that a net already feeds, ps: taps on one trunk slow every register behind it
  variable crowd_ps 4.0
  # Gate pins that one net feeds before they get a buffer of their own (run 6: 16 on one trunk, 20 ps late),
  # for gates of at most so many registers within so many microns of their centre
  variable taps_per_net 2
  variable group_registers 100
  variable group_radius_um 30
  # Error within which a tap stays, ps
  variable tolerance_ps 3.0
  # Rounds of measurement and moves
  variable rounds 10
  # Every gate is fed through a tap buffer of its own. A tap off by at most trim_ps changes its buffer one size
  # instead of its net: the nets' arrivals lie 25 to 50 ps apart at SS, a size step moves a tap by a few ps.
  variable trim_ps 30.0
  variable tap_sizes {BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  variable tap_size_first 3
  # Error beyond which a trim takes two sizes, ps
  variable trim_step_ps 10.0
  # An early tap that no later net and no weaker size can hold back gets a buffer in series, at most so many:
  # run 7's first tree left ring stage 2, on the root net already, 15 ps early at SS, and its port registers
  # up to 47.6 ps before the mean against sign-off's 46.9
  variable delays_max 2
  # Least margin between the earliest tree net and the earliest tap that a gate needs, ps; below it a buffer
  # goes in at the root, which delays the ungated registers and leaves the deepest gate room
  variable root_margin_ps 10.0
  # Root buffers added per clock, at most
  variable root_buffers_max 4
  # Corner whose arrivals are balanced
  variable corner [expr {[info exists ::env(GATE_BALANCE_CORNER)] ? $::env(GATE_BALANCE_CORNER) : "ss"}]
  # Port taps: after the rounds, each tap whose registers include port registers is trimmed alone, one change a
  # step and measured after each, until it lies within the tolerance. Sign-off holds port registers within 5% of
  # the period of the mean arrival, and the rounds can leave such a tap where no net and no size reaches: run 9's
  # first tree left ring stage 1 29.7 ps late at BUFx12 on clknet_1_0_0 (221 ps at SS), with clknet_0 at 166 ps,
  # and its port registers 60.8 ps after the mean at sign-off against 46.9. A late port tap gets a mid buffer of
  # its own, fed by the parent of its net at the parent's pin nearest the tap, so that the parent gains a pin
  # and no wire; the mid buffer then steps through the sizes, and up one level when the strongest is late.
  # An early port tap steps its mid buffer, then its tap buffer, down. Trials on run 9's placement that let
  # every late tap take a mid buffer or an earlier net in the rounds swung the lanes' taps by 20 to 30 ps.
  # A port tap within so many ps stays; each step is kept only if it brings the tap nearer, and undone otherwise
  # (in the trial that kept every step, sizes moved a tap by -10 to +7 ps, not in order)
  variable port_tolerance_ps 10.0
  # Error beyond which a late tap's mid buffer moves up a level rather than changing size, ps: adjacent levels
  # lie 40 to 55 ps apart
  variable port_raise_ps 20.0
  variable port_steps 6
  variable port_levels_max 3
  variable port_mids 0
  # Far taps: still off by this much after the rounds, trimmed like a port tap. The rounds move a tap only
  # between nets, 40 to 55 ps apart at SS, so a tap that needs half a level stays off.
  variable far_ps [expr {[info exists ::env(GATE_FAR_PS)] ? $::env(GATE_FAR_PS) : 30.0}]
  # Early taps without a mid buffer take a series buffer too, 1 on: a weaker tap buffer moved key_norm's
  # configuration taps earlier at SS, not later (run 21, -14.5 to -21.6 ps)
  # Passes over the port and far taps: a tap's mid buffer loads its parent net and moves the taps already on it
  variable far_passes [expr {[info exists ::env(GATE_FAR_PASSES)] ? $::env(GATE_FAR_PASSES) : 1}]
  variable early_series [expr {[info exists ::env(GATE_EARLY_SERIES)] ? $::env(GATE_EARLY_SERIES) : 0}]
  # Series buffer size, index into the tap sizes
  variable series_size 1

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

  # Arrival (ps) at the driver of a net: the output of its tree cell
  proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return [arrival [$driver getInst] [[$driver getMTerm] getName]]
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

  # A buffer of the given master between a net and some of its loads, placed at x y (dbu); returns it
  proc add_buffer {block master name net loads x y} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    [$buffer findITerm A] connect $net
    [output_iterm $buffer] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
  }

  # Timer name of an instance pin
  proc pin_name {iterm} { return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }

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

  # Ungated registers' mean arrival per clock, ps; gated registers are those named in the dict gated
  proc ungated_means {block gated} {
    set times {}
    foreach inst [$block getInsts] {
      if {![is_register $inst] || [dict exists $gated [$inst getName]]} continue
      lassign [arrival $inst CLK] clock time
      if {$clock ne ""} { dict lappend times $clock $time }
    }
    return [dict map {clock values} $times { mean $values }]
  }

  # Parent of a net: the input net of its tree-cell driver, or "" at a port or a gate
  proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set driver_inst [$driver getInst]
    if {![is_tree_cell $driver_inst]} { return "" }
    set parent [[$driver_inst findITerm A] getNet]
    if {$parent eq "NULL"} { return "" }
    return $parent
  }

  # Location (dbu) of the pin of a net nearest an instance pin; "" if no pin has one
  proc nearest_pin {net iterm} {
    lassign [$iterm getAvgXY] ok tx ty
    set best_distance inf
    set found ""
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] ok px py
      if {!$ok} continue
      set distance [expr {abs($px - $tx) + abs($py - $ty)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set found [list $px $py]
      }
    }
    return $found
  }

  # One trim step of a port tap by its error (ps): returns what changed and a script that undoes it, or "" if
  # nothing is left to change
  proc port_step {block name error sizes} {
    upvar taps taps
    variable port_raise_ps
    variable port_levels_max
    variable port_mids
    set tap [dict get $taps $name]
    set iterm [dict get $tap iterm]
    set top [expr {[llength $sizes] - 1}]
    set undo_taps $taps
    if {$error > 0 && ![dict exists $tap mid]} {
      # a mid buffer at the strongest size, fed by the parent of the tap's net
      set net [$iterm getNet]
      set parent [parent_net $net]
      if {$parent eq ""} { return "" }
      set point [nearest_pin $parent $iterm]
      if {$point eq ""} { return "" }
      set mid [add_buffer $block [lindex $sizes $top] clkport_[incr port_mids] $parent [list $iterm] {*}$point]
      dict set taps $name mid $mid
      dict set taps $name mid_size $top
      dict set taps $name mid_levels 1
      set mid_net [[output_iterm $mid] getNet]
      return [list "mid buffer [$mid getName] from [$parent getName]" [list apply {{iterm net mid mid_net} {
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $mid
        odb::dbNet_destroy $mid_net
      }} $iterm $net $mid $mid_net] $undo_taps]
    }
    if {$error > $port_raise_ps && [dict get $tap mid_levels] < $port_levels_max} {
      set mid [dict get $tap mid]
      set input [$mid findITerm A]
      set net [$input getNet]
      set parent [parent_net $net]
      if {$parent eq ""} { return "" }
      set point [nearest_pin $parent $iterm]
      if {$point eq ""} { return "" }
      set location [$mid getLocation]
      $input disconnect
      $input connect $parent
      $mid setLocation {*}$point
      dict set taps $name mid_levels [expr {[dict get $tap mid_levels] + 1}]
      # A level is worth 40 to 55 ps at SS, more than the half level that a far tap lacks: the raise takes a
      # series buffer at the tap with it, which gives back about one buffer's delay
      set series ""
      if {[dict get $tap mid_levels] == 1} {
        lassign [$iterm getAvgXY] ok x y
        set mid_net [[output_iterm $mid] getNet]
        set series [add_buffer $block [lindex $sizes $::gate_balance::series_size] clkseries_[incr port_mids] \
          $mid_net [list $iterm] $x $y]
        dict set taps $name series $series
      }
      return [list "mid buffer raised to [$parent getName][expr {$series eq "" ? "" : " with series buffer [$series getName]"}]" \
        [list apply {{input net mid location iterm series} {
        if {$series ne ""} {
          set series_net [[::gate_balance::output_iterm $series] getNet]
          set feed [[$series findITerm A] getNet]
          $iterm disconnect
          $iterm connect $feed
          odb::dbInst_destroy $series
          odb::dbNet_destroy $series_net
        }
        $input disconnect
        $input connect $net
        $mid setLocation {*}$location
      }} $input $net $mid $location $iterm $series] $undo_taps]
    }
    # An early tap behind a mid buffer takes a series buffer at the tap before any size changes: a mid buffer
    # fed a level up lands 20 to 25 ps early, more than the sizes give back (about 3 ps a step)
    variable trim_step_ps
    if {$error < -$trim_step_ps && ([dict exists $tap mid] || $::gate_balance::early_series) && ![dict exists $tap series]} {
      lassign [$iterm getAvgXY] ok x y
      set feed [$iterm getNet]
      set series [add_buffer $block [lindex $sizes $::gate_balance::series_size] clkseries_[incr port_mids] \
        $feed [list $iterm] $x $y]
      dict set taps $name series $series
      set series_net [[output_iterm $series] getNet]
      return [list "series buffer [$series getName]" [list apply {{iterm feed series series_net} {
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $series
        odb::dbNet_destroy $series_net
      }} $iterm $feed $series $series_net] $undo_taps]
    }
    # sizes: the mid buffer first, then the tap buffer; two steps at a time
    set delta [expr {$error > 0 ? 2 : -2}]
    foreach {key inst} [list mid_size [expr {[dict exists $tap mid] ? [dict get $tap mid] : ""}] \
        size [$iterm getInst]] {
      if {$inst eq "" || ![dict exists $tap $key]} continue
      set size [expr {max(0, min($top, [dict get $tap $key] + $delta))}]
      if {$size == [dict get $tap $key]} continue
      set master [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
      dict set taps $name $key $size
      return [list "[expr {$key eq "size" ? "tap" : "mid"}] buffer to [lindex $sizes $size]" [list apply {{inst master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }} $inst $master] $undo_taps]
    }
    return ""
  }

  # Candidate nets: outputs of register-tree cells, each with its clock, arrival and pin locations
  proc candidates {block clock_ports} {
    set found {}
    foreach inst [ungated_tree $block $clock_ports] {
      set out [output_iterm $inst]
      # the tree builder's dummy loads drive nothing
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      set net [$out getNet]
      if {![llength [registers_behind $net]]} continue
      lassign [arrival $inst [[$out getMTerm] getName]] clock time
      if {$clock eq ""} continue
      set points {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend points $x $y }
      }
      lappend found [list $net $clock $time $points]
    }
    return $found
  }

  # Distance (um) from a point to the nearest pin of a candidate
  proc distance {points x y} {
    set best inf
    foreach {px py} $points {
      set d [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
      if {$d < $best} { set best $d }
    }
    return $best
  }

  # Error (ps) of each tap: mean arrival of its registers less the ungated mean of its clock
  proc tap_errors {taps means} {
    set errors {}
    dict for {name tap} $taps {
      set times {}
      foreach reg [dict get $tap registers] {
        lassign [arrival $reg CLK] clock time
        if {$clock ne ""} { lappend times $time }
      }
      dict set errors $name [expr {[mean $times] - [dict get $means [dict get $tap clock]]}]
    }
    return $errors
  }

  proc refresh {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  proc run {block report clock_ports buffer} {
    variable trim_ps
    variable tap_sizes
    variable tap_size_first
    variable trim_step_ps
    variable delays_max
    variable wire_ps_per_um
    variable crowd_ps
    variable taps_per_net
    variable group_registers
    variable group_radius_um
    variable tolerance_ps
    variable rounds
    variable root_margin_ps
    variable root_buffers_max
    variable corner
    sta::worst_slack_cmd max

    # Taps: one per gate at first, with the gate's registers
    set taps {}
    set tap_count 0
    set gated {}
    foreach inst [$block getInsts] {
      if {![is_gate $inst]} continue
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk eq "NULL"} continue
      set regs [registers_behind $gclk]
      if {![llength $regs]} continue
      lassign [arrival $inst CLK] clock at_ck
      if {$clock eq ""} continue
      foreach reg $regs { dict set gated [$reg getName] 1 }
      dict set taps [$inst getName] [dict create iterm [$inst findITerm CLK] clock $clock registers $regs \
        gates [list [$inst getName]]]
    }
    # A tap buffer at each gate's CLK pin, in the tree cells' Vt
    set suffix [string range $buffer [string first _ $buffer] end]
    set sizes [lmap size $tap_sizes { string cat $size $suffix }]
    dict for {name tap} $taps {
      set iterm [dict get $tap iterm]
      lassign [$iterm getAvgXY] ok x y
      set tap_inst [add_buffer $block [lindex $sizes $tap_size_first] clktap_[dict size $taps]_[incr tap_count] \
        [$iterm getNet] [list $iterm] $x $y]
      dict set taps $name iterm [$tap_inst findITerm A]
      dict set taps $name size $tap_size_first
    }
    refresh
    set fh [open $report w]

    # Root buffers: the deepest gate needs a tap earlier than any tree net by the margin
    set root_buffers 0
    foreach port $clock_ports {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
      for {set added 0} {$added < $root_buffers_max} {incr added} {
        set means [ungated_means $block $gated]
        if {![dict exists $means $port]} break
        set errors [tap_errors $taps $means]
        # a tap's registers follow its net by a latency; the net that clocks them at the mean is earlier by it
        set earliest_need inf
        dict for {name tap} $taps {
          if {[dict get $tap clock] ne $port} continue
          set at [lindex [net_arrival [[dict get $tap iterm] getNet]] 1]
          if {$at eq ""} continue
          set earliest_need [expr {min($earliest_need, $at - [dict get $errors $name])}]
        }
        if {$earliest_need == inf} break
        set earliest inf
        foreach candidate [candidates $block [list $port]] {
          set earliest [expr {min($earliest, [lindex $candidate 2])}]
        }
        puts $fh [format "# %s: ungated mean %.1f ps, earliest net %.1f ps, earliest tap needed %.1f ps" \
          $port [dict get $means $port] $earliest $earliest_need]
        if {$earliest_need >= $earliest + $root_margin_ps} break
        set root_net [$bterm getNet]
        set loads {}
        foreach iterm [$root_net getITerms] {
          if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        lassign [[lindex $loads 0] getAvgXY] ok x y
        add_buffer $block $buffer clkroot_${port}_$added $root_net $loads $x $y
        incr root_buffers
        refresh
      }
    }

    # Rounds: measure the taps' errors, move each that is off to the net earlier by its error
    set first_errors {}
    for {set round 0} {$round < $rounds} {incr round} {
      set means [ungated_means $block $gated]
      set errors [tap_errors $taps $means]
      if {$round == 0} { set first_errors $errors }
      set candidates [candidates $block $clock_ports]
      set feeds {}
      set moves {}
      set moved 0
      # big taps first: they have the fewest nets early enough
      set order [lsort -command {apply {{a b} {
        upvar taps taps
        expr {[llength [dict get $taps $b registers]] - [llength [dict get $taps $a registers]]}
      }}} [dict keys $taps]]
      foreach name $order {
        set tap [dict get $taps $name]
        set iterm [dict get $tap iterm]
        set error [dict get $errors $name]
        set current [$iterm getNet]
        if {abs($error) <= $tolerance_ps} {
          dict lappend feeds [$current getName] $name
          continue
        }
        # a late tap gets a stronger buffer, an early one a weaker; two sizes at a time while far off
        set step [expr {abs($error) > $trim_step_ps ? 2 : 1}]
        set size [expr {[dict get $tap size] + ($error > 0 ? $step : -$step)}]
        set size [expr {max(0, min([llength $sizes] - 1, $size))}]
        if {$size == [dict get $tap size]} { set size -1 }
        if {abs($error) <= $trim_ps && $size >= 0 && $size < [llength $sizes]} {
          [$iterm getInst] swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
          dict set taps $name size $size
          dict lappend feeds [$current getName] $name
          incr moved
          continue
        }
        set target [expr {[lindex [net_arrival $current] 1] - $error}]
        lassign [$iterm getAvgXY] ok tx ty
        set best ""
        set best_cost inf
        foreach candidate $candidates {
          lassign $candidate net clock time points
          if {$clock ne [dict get $tap clock]} continue
          set crowd [expr {[dict exists $feeds [$net getName]] ? [llength [dict get $feeds [$net getName]]] : 0}]
          set cost [expr {abs($time - $target) + $wire_ps_per_um * [distance $points $tx $ty] + $crowd_ps * $crowd}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
          }
        }
        if {$best eq "" || $best eq $current || $best_cost > abs($error) - $tolerance_ps} {
          set delays [expr {[dict exists $tap delays] ? [dict get $tap delays] : 0}]
          if {$error < -$trim_step_ps && $delays < $delays_max} {
            lassign [$iterm getAvgXY] ok x y
            set delay_inst [add_buffer $block [lindex $sizes $tap_size_first] clkdelay_${round}_[incr tap_count] \
              $current [list $iterm] $x $y]
            dict set taps $name iterm [$delay_inst findITerm A]
            dict set taps $name size $tap_size_first
            dict set taps $name delays [expr {$delays + 1}]
            incr moved
          }
          dict lappend feeds [$current getName] $name
          continue
        }
        $iterm disconnect
        $iterm connect $best
        dict lappend feeds [$best getName] $name
        incr moved
      }

      # Gate pins crowding one net share a buffer of their own, which then is one tap
      dict for {net_name names} $feeds {
        set gate_taps {}
        foreach name $names {
          if {[llength [dict get $taps $name gates]] == 1 && [llength [dict get $taps $name registers]] <= $group_registers} {
            lappend gate_taps $name
          }
        }
        if {[llength $gate_taps] <= $taps_per_net} continue
        set xs {}
        set ys {}
        foreach name $gate_taps {
          lassign [[dict get $taps $name iterm] getAvgXY] ok x y
          lappend xs $x
          lappend ys $y
        }
        set cx [mean $xs]
        set cy [mean $ys]
        set near {}
        foreach name $gate_taps x $xs y $ys {
          if {[ord::dbu_to_microns [expr {round(abs($x - $cx) + abs($y - $cy))}]] <= $group_radius_um} { lappend near $name }
        }
        set gate_taps $near
        if {[llength $gate_taps] <= $taps_per_net} continue
        set pins {}
        set xs {}
        set ys {}
        set regs {}
        set gates {}
        foreach name $gate_taps {
          set iterm [dict get $taps $name iterm]
          lappend pins $iterm
          lassign [$iterm getAvgXY] ok x y
          lappend xs $x
          lappend ys $y
          lappend regs {*}[dict get $taps $name registers]
          lappend gates {*}[dict get $taps $name gates]
          set clock [dict get $taps $name clock]
          dict unset taps $name
        }
        set tap_name gate_tap_${round}_[dict size $taps]
        set tap_inst [add_buffer $block [lindex $sizes $tap_size_first] $tap_name [$block findNet $net_name] $pins \
          [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
        dict set taps $tap_name [dict create iterm [$tap_inst findITerm A] clock $clock registers $regs gates $gates \
          size $tap_size_first]
        incr moved
      }
      puts $fh [format "# round %d: %d taps moved or buffered, worst error before %.1f ps" $round $moved \
        [tcl::mathfunc::max {*}[lmap e [dict values $errors] { expr {abs($e)} }]]]
      if {$moved == 0} break
      refresh
    }

    # Port taps and far taps, one at a time
    variable port_steps
    variable port_tolerance_ps
    variable far_ps
    set port_names [port_registers]
    variable far_passes
    for {set pass 0} {$pass < $far_passes} {incr pass} {
      dict for {name tap} $taps {
        set port 0
        foreach reg [dict get $tap registers] {
          if {[dict exists $port_names [string map {\\ {}} [$reg getName]]]} { set port 1 }
        }
        set error [dict get [tap_errors [dict create $name [dict get $taps $name]] [ungated_means $block $gated]] $name]
        if {!$port && abs($error) <= $far_ps} continue
        set kind [expr {$port ? "port" : "far"}]
        for {set step 0} {$step < $port_steps} {incr step} {
          if {abs($error) <= $port_tolerance_ps} break
          set change [port_step $block $name $error $sizes]
          if {$change eq ""} {
            puts $fh [format "# %s tap %s: %.1f ps, no change left" $kind $name $error]
            break
          }
          lassign $change what undo undo_taps
          refresh
          set after [dict get [tap_errors [dict create $name [dict get $taps $name]] [ungated_means $block $gated]] $name]
          # A new mid buffer that lands early by more than the tolerance takes a series buffer before it is judged:
          # run 21's res_fmt entry taps went from 20 ps late to 30 ps early on one.
          if {abs($after) >= abs($error) && $::gate_balance::early_series && [string match "mid buffer clk*" $what] \
              && $after < -$port_tolerance_ps} {
            set series_change [port_step $block $name $after $sizes]
            if {$series_change ne ""} {
              lassign $series_change series_what series_undo series_undo_taps
              refresh
              set series_after [dict get [tap_errors [dict create $name [dict get $taps $name]] \
                [ungated_means $block $gated]] $name]
              if {abs($series_after) < abs($error)} {
                set what "$what with $series_what"
                set after $series_after
              } else {
                {*}$series_undo
                set taps $series_undo_taps
                refresh
              }
            }
          }
          if {abs($after) >= abs($error)} {
            {*}$undo
            set taps $undo_taps
            refresh
            puts $fh [format "# %s tap %s: %.1f ps, %s gave %.1f ps: undone" $kind $name $error $what $after]
            break
          }
          puts $fh [format "# %s tap %s: %.1f ps, %s: %.1f ps" $kind $name $error $what $after]
          set error $after
        }
      }
    }

    # Final errors
    set means [ungated_means $block $gated]
    set errors [tap_errors $taps $means]
    dict for {clock value} $means {
      puts $fh [format "# %s: ungated mean arrival %.1f ps (%s)" $clock $value $corner]
    }
    puts $fh "tap\tclock\tgates\tregisters\tnet\tnet_arrival_ps\terror_final_ps"
    set worst 0.0
    dict for {name tap} $taps {
      set error [dict get $errors $name]
      set worst [expr {max($worst, abs($error))}]
      set net [[dict get $tap iterm] getNet]
      puts $fh [format "%s\t%s\t%d\t%d\t%s\t%.1f\t%.1f" $name [dict get $tap clock] [llength [dict get $tap gates]] \
        [llength [dict get $tap registers]] [$net getName] [lindex [net_arrival $net] 1] $error]
    }
    close $fh
    set removed [remove_unloaded [ungated_tree $block $clock_ports]]
    return [list [dict size $taps] $root_buffers $worst $removed]
  }
}
