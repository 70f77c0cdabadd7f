# Port buffers
#
# A port that meets logic with no buffer between gets one beside its pin: an input that drives anything but buffers
# and inverters, or an output whose net has another load or a driver of another kind. The scan stitch joins each
# chain's last flop straight to its scan_out port, and that flop's output also feeds logic. Clock ports and ports
# held by a tie cell are left as they are. Hold delay cells do not count as buffers, so that hold padding on an input
# always sits behind a plain buffer.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set port_buffer BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(PHYS_VT) 0]]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set buffer [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
      if {[$bterm getIoType] eq "INPUT" ? !$buffer : ([$iterm isOutputSignal] ? !$buffer : 1)} {
        set bare 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set bare 0
      }
    }
    if {!$bare} {
      continue
    }

    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    if {[$bterm getIoType] eq "OUTPUT"} {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
    }
    incr count
  }
  utl::report "$count ports given a buffer"
}
