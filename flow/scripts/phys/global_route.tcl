# Global routing, repair on its parasitics, and antennas
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold_repair.tcl
source [file dirname [info script]]/spine.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb {ss ff} 0

# The router tells clock nets by the timer's clocks, so the SDC is read before routing, on the tree's estimated
# wires (load.tcl, read_stage_sdc)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_stage_sdc

set reports $results/reports
file mkdir $reports

# Layers
# Signals keep to the level's own layers, and the clock to the upper ones of them, which its wire model assumes
lassign [split $::env(PHYS_SIGNAL_LAYERS) -] bottom top
set_routing_layers -signal $bottom-$top -clock M4-$top

# Vertical tracks are the scarce ones: the banks block M1 to M4 over their area, and the lanes' words run along the
# column. The platform's flat 0.25 reserve left the slice at 6,800 overflows on M3 and M5 even before the tree, so
# vertical layers keep only 5% and horizontal ones, used at half their capacity or less, keep 20% for the detailed
# router.
set tech [ord::get_db_tech]
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} \
    {incr level} {
  set layer [$tech findRoutingLayer $level]
  set_global_routing_layer_adjustment [$layer getName] \
    [expr {[$layer getDirection] eq "VERTICAL" ? 0.05 : 0.2}]
}

# Routing fails on any overflow left after its congestion iterations
global_route -congestion_iterations 100 -congestion_report_file $reports/5_grt_congestion.rpt -verbose

# Repair on the routed parasitics, in the functional mode for setup and with scan_en free for hold, as after the
# tree. Each round moves cells, and their nets are routed again before the next round reads them.
# Repair can put a wire buffer over a bank, where the nearest free row can be further off than 60 um, so the
# placer may search the whole slice.
proc reroute {} {
  global_route -start_incremental
  detailed_placement -max_displacement {150 150}
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Detailed routing lengthens nets beyond their global routes: the first routed slice lost 36.5 ps of setup
# against global routing (+2.73 to -33.8 ps) and had 22 pins over the slew limit at SS. Setup is repaired to a
# margin (PHYS_GRT_SETUP_MARGIN, 25 ps unless set) and slew and capacitance to 15% inside their limits here, so that
# the routed database starts near closure.
set setup_margin [expr {[info exists ::env(PHYS_GRT_SETUP_MARGIN)] ? $::env(PHYS_GRT_SETUP_MARGIN) : 25}]
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
reroute
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
reroute
unset_case_analysis [get_ports scan_en]
repair_hold
reroute

# The hold buffers sit on the long write-data nets to the banks, and rerouting them can stretch those nets again,
# so a second round of both follows on the new routes. Its setup repair keeps the hold buffers.
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
reroute
unset_case_analysis [get_ports scan_en]
repair_hold
reroute

# Clock leaves
# Sign-off holds clock pins to 60 ps of slew at TT and this stage times SS only. On the top's leaf nets, which run on
# M2 and M3, SS read 1.23 times TT (76.6 against 62.1 ps), so a leaf whose pins read more than PHYS_CLOCK_LEAF_SLEW
# at SS gets the next larger buffer.
if {[info exists ::env(PHYS_CLOCK_LEAF_SLEW)] && $::env(PHYS_CLOCK_LEAF_SLEW) ne ""} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::env(PHYS_CLOCK_LEAF_SLEW)} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $leaves] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx12f_(.*)$} $master -> flavour]} {
      utl::report "Clock leaf $name ($master) is over the slew bound and has no larger buffer here"
      continue
    }
    replace_cell $name BUFx16f_$flavour
    utl::report "Clock leaf $name: $master to BUFx16f_$flavour"
  }
  if {[dict size $leaves] > 0} {
    reroute
  }
}
check_placement -verbose

# Antennas
# The ASAP7 technology LEF states no antenna rule on any layer, so there is nothing for repair_antennas to hold the
# nets to. The check below fails if a rule ever appears, since repair would then be needed.
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr rules
  }
}
if {$rules > 0} {
  utl::error FLW 30 "$rules layers have antenna rules, and this stage does not repair antennas."
}
utl::report "No layer of the technology has an antenna rule, so antenna repair is skipped."

write_db $results/5_grt.odb

# Timing on the routed estimate
# One slice run stopped in the hold report with a Tcl error from inside the timer ('can't read "raster"'), after
# the database had been repaired; the database is written first, and a failed report is logged as a warning.
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach {delay name} {max setup min hold} {
  if {[catch {report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $reports/5_grt_$name.rpt} message]} {
    utl::warn FLW 71 "The $name report at global routing failed: $message"
  }
}
if {[info exists ::env(PHYS_SPINE_BLOCK)]} {
  report_spine_slew $reports/5_grt_spine_slew.rpt
}
