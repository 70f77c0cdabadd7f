# Macro clock pins on the register tree
#
# The tree builder gives macros a tree of their own, clocked well apart from the registers. Each macro clock pin
# therefore leaves its net before the tree is built, and a flop put beside the pin stands in for it, so that the
# register tree gets a leaf there. Afterwards the macro gets a buffer of its own at the stand-in's place.

# Latency of a clock pin, midway between early and late
proc clock_latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# Mean latency of the registers, clock gates and macros aside
proc register_mean_latency {} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![[[ord::get_db] findMaster $master] isBlock]} {
      lappend latencies [clock_latency $pin]
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Takes the clock pins of the given macros off their nets and puts a stand-in flop beside each
proc stand_in_macro_clocks {insts} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_[string index [lindex $::env(PHYS_VT) 0] 0]]
  set stand_ins {}
  foreach inst $insts {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set box [$inst getBBox]
      set x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - [$master getWidth] \
        : [$box xMax]}]
      set stand_in [odb::dbInst_create $block $master "macro_clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
      $stand_in setLocation $x [expr {int($pin_y)}]
      $stand_in setPlacementStatus PLACED
      $iterm disconnect
      [$stand_in findITerm CLK] connect $net
      lappend stand_ins [list $iterm $stand_in]
    }
  }
  utl::report "[llength $stand_ins] macro clock pins stood in for by flops"
  return $stand_ins
}

# The tree builder can cluster a register far from a stand-in flop, and the leaf then stands at the stand-in. Once
# the stand-in is gone, the leaf moves to the mean place of its remaining registers (its dummy loads aside), which
# the detailed placement after the tree makes legal. On the first routed slice one register hung 87 um from its
# leaf so, and its clock pin's slew was 86.5 ps at TT against a limit of 60.
proc move_leaf_to_sinks {leaf leaf_net} {
  set xs {}
  set ys {}
  foreach sink [$leaf_net getITerms] {
    set inst [$sink getInst]
    if {$inst eq $leaf || [$sink isOutputSignal] || [string match clkload* [$inst getName]]} {
      continue
    }
    lassign [$sink getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lassign [$leaf getLocation] old_x old_y
  $leaf setLocation $x $y
  foreach sink [$leaf_net getITerms] {
    set inst [$sink getInst]
    if {[string match clkload* [$inst getName]]} {
      $inst setLocation $x $y
    }
  }
  utl::report [format "%s moved %.1f um to its %d remaining registers" [$leaf getName] \
    [expr {hypot($x - $old_x, $y - $old_y) / 1000.0}] [llength $xs]]
}

# Each macro gets a buffer of the same cell as the leaf that clocked its stand-in, in the leaf's place. Its input is
# tapped from the leaf's own input net or a net further up the tree, whichever brings the macro nearest the
# registers' mean latency. The leaf's net so carries no macro pin, and the tapped net is not stretched to the macro.
#
# A level can instead join each macro's clock pin to its stand-in's leaf net (PHYS_MACRO_CLOCK_AT = leaf), where
# the leaves stand beside the pins while the nets above them run far: the macro is then clocked like the leaf's
# registers at every corner. A tap further up, on a long net, gave a latency made mostly of wire, which is slower
# against the registers' at the fast corner than at the slow one, where the tap is chosen: in the top's first tree
# with an H-tree to the slices, a session macro stood balanced at SS and 124 ps after the reference register at FF.
#
# With PHYS_MACRO_CLOCK_AT = sibling the macro's own buffer is tapped from the leaf's input net only, so that it is
# clocked like the leaf's registers at every corner without loading their net. Joined to the leaf net itself, two
# session macros of 25 fF each on one leaf of 30 registers took that leaf to 83 fF, and the macros stood 105 ps
# after the reference register at FF.
proc hang_macro_clocks {stand_ins} {
  if {[info exists ::env(PHYS_MACRO_CLOCK_AT)] && $::env(PHYS_MACRO_CLOCK_AT) eq "leaf"} {
    foreach entry $stand_ins {
      lassign $entry iterm stand_in
      set leaf_net [[$stand_in findITerm CLK] getNet]
      odb::dbInst_destroy $stand_in
      $iterm connect $leaf_net
      utl::report "[[$iterm getInst] getName] clocked from the leaf net [$leaf_net getName]"
    }
    return
  }
  set tap_levels [expr {[info exists ::env(PHYS_MACRO_CLOCK_AT)] && $::env(PHYS_MACRO_CLOCK_AT) eq "sibling" ? 1 : 4}]
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [register_mean_latency]
  utl::report [format "Registers' mean clock latency %.1f ps" $mean]

  foreach entry $stand_ins {
    lassign $entry iterm stand_in
    set leaf_net [[$stand_in findITerm CLK] getNet]
    set leaf [net_driver $leaf_net]
    set taps {}
    set above [[$leaf findITerm A] getNet]
    while {$above ne "NULL" && [llength $taps] < $tap_levels} {
      lappend taps $above
      set upper [net_driver $above]
      if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
        break
      }
      set above [[$upper findITerm A] getNet]
    }
    lassign [$leaf getLocation] x y
    odb::dbInst_destroy $stand_in

    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    } else {
      move_leaf_to_sinks $leaf $leaf_net
    }

    set input [$buffer findITerm A]
    set pin [get_pins [get_full_name [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]]]
    set best ""
    foreach tap $taps {
      $input connect $tap
      estimate_parasitics -placement
      set arrival [clock_latency $pin]
      if {$best eq "" || abs($arrival - $mean) < abs([lindex $best 1] - $mean)} {
        set best [list $tap $arrival]
      }
      $input disconnect
    }
    $input connect [lindex $best 0]
    utl::report [format "%s clocked by %s from %s at %.1f ps" [[$iterm getInst] getName] $name \
      [[lindex $best 0] getName] [lindex $best 1]]
  }
}
