# Hold repair, for the stages that repair hold
#
# Where an input pin fans out to both short and long paths, hold repair put its delay cells on the pin's own net,
# in front of the long paths too: the top's request pins reach the session macros' addresses through the hash,
# and one HB4xp67 of 174 ps at SS on a request pin took the clock tree's setup slack from +0.02 to -174 ps. The nets
# of input ports are therefore left alone, so that the padding goes behind the port's buffer, and a level can name
# more nets (PHYS_HOLD_HELD_NETS) and load pins whose nets are left alone (PHYS_HOLD_HELD_PINS). Registers that take
# a held net straight in first get a buffer of their own in front of the D pin, whose net the repair may pad. So
# does each other load of a held net with a hold miss and more than PHYS_HOLD_BRANCH_SLACK of setup slack, since a
# load pin's slack counts only the paths through it: the repair can then pad that branch alone. The nets of held
# pins get no such buffers, since they are the shared ends of the paths. Hold that the repair then cannot mend
# without breaking setup stays, to be read in the reports.
proc repair_hold {} {
  set margin $::env(PHYS_HOLD_MARGIN)
  set held {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && \
        [$bterm getName] ni $clock_ports} {
      lappend held [get_nets [$net getName]]
    }
  }
  if {[info exists ::env(PHYS_HOLD_HELD_NETS)] && $::env(PHYS_HOLD_HELD_NETS) ne ""} {
    lappend held {*}[get_nets -quiet $::env(PHYS_HOLD_HELD_NETS)]
  }
  set held [lsort -unique $held]
  set buffer BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(PHYS_VT) 0]]
  set isolated 0
  foreach net $held {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set register [expr {[string match DFF* $cell] || [string match SDF* $cell]}]
      set branch [expr {![regexp {^(BUF|INV|HB)} $cell] && [get_property $pin slack_min] < 0 && \
        [get_property $pin slack_max] > $::env(PHYS_HOLD_BRANCH_SLACK)}]
      if {$register || $branch} {
        insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name hold_isolate_$isolated \
          -net_name hold_isolate_net_$isolated
        incr isolated
      }
    }
  }
  set pin_nets {}
  if {[info exists ::env(PHYS_HOLD_HELD_PINS)] && $::env(PHYS_HOLD_HELD_PINS) ne ""} {
    set pin_nets [get_nets -quiet -of_objects [get_pins $::env(PHYS_HOLD_HELD_PINS)]]
  }
  lappend held {*}$pin_nets

  # Held cones
  # The repair padded the session hash's shared XOR nets for the short paths, which lengthened the long paths
  # through them as well: at the top's global route the longest request path to a session macro's address carried
  # three hold buffers inside the hash and had 30 ps of setup left, while hold missed by 31 ps. Every net in the
  # combinational fan-in of PHYS_HOLD_CONE_PINS is therefore held too, back to the registers, the input ports and
  # the buffers that the loop above put on single loads, whose nets stay free for the padding.
  set cone_nets {}
  if {[info exists ::env(PHYS_HOLD_CONE_PINS)] && $::env(PHYS_HOLD_CONE_PINS) ne ""} {
    set visited [dict create]
    set pending [lmap pin [get_pins $::env(PHYS_HOLD_CONE_PINS)] {sta::sta_to_db_pin $pin}]
    while {[llength $pending] > 0} {
      set iterm [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match hold_isolate_* [$inst getName]]} {
        continue
      }
      lappend cone_nets [get_nets [$net getName]]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  lappend held {*}$cone_nets
  set held [lsort -unique $held]
  utl::report "Hold repair with [llength $held] nets held ([llength $pin_nets] at held pins,\
    [llength $cone_nets] in held cones), $isolated loads given a buffer of their own"
  set_dont_touch $held
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $held
}
