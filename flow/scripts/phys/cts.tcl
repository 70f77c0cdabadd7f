# Clock tree of the registers, with the macros' clock pins joined to it afterwards
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_macros.tcl
load_stage 3_place.odb ss

# The platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19
set_wire_rc -clock -layer M5

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set stand_ins [stand_in_macro_clocks $macros]

set buffer BUFx12f_ASAP7_75t_[string index [lindex $::env(PHYS_VT) 0] 0]
clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable -repair_clock_nets \
  -apply_ndr root_only

hang_macro_clocks $stand_ins

# Registers behind no clock gate against those behind one
# The tree builder balances the ungated registers' tree against the clock gates' input pins rather than the
# registers behind them, and the macros' buffers load its upper nets, which left the ungated registers some 30 ps
# after the gated ones and cost hold buffers at every input and scan link between the two. The macros hang on the
# ungated tree and move with it. Delay buffers come off the head of the ungated tree until the two
# means are within half a buffer's delay.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {[set driver [net_driver $net]] ne ""} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Mean latency of the gated and of the ungated registers, and one ungated register's clock pin
proc tree_means {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set gated {}
  set ungated {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [[[ord::get_db] findMaster $master] isBlock]} {
      continue
    }
    if {[behind_gate [sta::sta_to_db_pin $pin]]} {
      lappend gated [clock_latency $pin]
    } else {
      lappend ungated [clock_latency $pin]
      set sample [sta::sta_to_db_pin $pin]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] \
    [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] $sample]
}

proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

lassign [tree_means] gated_mean ungated_mean sample
set chain {}
set net [$sample getNet]
while {[set driver [net_driver $net]] ne ""} {
  if {[string match delaybuf* [$driver getName]] && [llength [[[$driver findITerm Y] getNet] getITerms]] == 2} {
    lappend chain $driver
  }
  set net [[$driver findITerm A] getNet]
}
utl::report [format "Gated registers %.1f ps, ungated %.1f ps, %d delay buffers ahead of the ungated tree" \
  $gated_mean $ungated_mean [llength $chain]]
set tolerance 8.0
while {[llength $chain] > 0 && $ungated_mean - $gated_mean > $tolerance} {
  remove_clock_buffer [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  lassign [tree_means] gated_mean ungated_mean
  utl::report [format "One delay buffer off: gated %.1f ps, ungated %.1f ps" $gated_mean $ungated_mean]
}

detailed_placement
check_placement -verbose

write_db $results/4_1_cts.odb
