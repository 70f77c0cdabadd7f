# Nets into the data pins of the hardened blocks (PHYS_SPINE_BLOCK), the spine of the top
proc spine_pins {} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::env(PHYS_SPINE_BLOCK)" *] \
      -filter "direction == input"] {
    if {![string match $::env(PHYS_SPINE_CLOCK_PIN) [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Worst slew at each spine pin, into a report
proc report_spine_slew {file} {
  set rows {}
  foreach pin [spine_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [list [get_full_name $pin] $slew]
  }
  set rows [lsort -real -decreasing -index 1 $rows]
  set handle [open $file w]
  puts $handle "Slew at the [llength $rows] data pins of $::env(PHYS_SPINE_BLOCK), worst first (ps)"
  foreach row $rows {
    puts $handle [format "%-40s %7.1f" {*}$row]
  }
  close $handle
  if {[llength $rows] > 0} {
    utl::report [format "Worst slew at a spine pin: %.1f ps at %s" [lindex $rows 0 1] [lindex $rows 0 0]]
  }
}
