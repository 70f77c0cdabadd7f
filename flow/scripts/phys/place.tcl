# Electrical repair, setup repair and detailed placement, at the slow corner
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/port_buffers.tcl
source [file dirname [info script]]/spine.tcl
load_stage 3_stitch.odb ss

buffer_bare_ports

# Spine repeaters
# The router may put any spine segment on the most resistive signal layer (PHYS_SPINE_LAYER), so the nets into the
# blocks' data pins are buffered first on that layer's resistance, against the pins' slew limit in the blocks'
# views. Every other net is held for this pass.
if {[info exists ::env(PHYS_SPINE_LAYER)] && $::env(PHYS_SPINE_LAYER) ne ""} {
  set spine {}
  foreach pin [spine_pins] {
    dict set spine [get_full_name [get_nets -of_objects $pin]] 1
  }
  set others {}
  foreach net [get_nets *] {
    if {![dict exists $spine [get_full_name $net]]} {
      lappend others $net
    }
  }
  set cells_before [llength [get_cells *]]
  set_dont_touch $others
  set_wire_rc -signal -layer $::env(PHYS_SPINE_LAYER)
  estimate_parasitics -placement
  repair_design
  unset_dont_touch $others
  utl::report "Spine: [dict size $spine] nets into the blocks,\
    [expr {[llength [get_cells *]] - $cells_before}] repeaters on $::env(PHYS_SPINE_LAYER)"
  source $platform/setRC.tcl
}

estimate_parasitics -placement
repair_design

# Setup is repaired in the functional mode as sign-off reads it, with scan_en at 0. Left free, the enable's own
# paths at 909 ps would take the repair, though they run at 10 ns in shift.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/3_dpl.odb
