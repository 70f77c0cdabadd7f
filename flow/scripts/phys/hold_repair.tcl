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
  utl::report "Hold repair with [llength $held] nets held ([llength $pin_nets] at held pins),\
    $isolated loads given a buffer of their own"
  set_dont_touch $held
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $held
}
