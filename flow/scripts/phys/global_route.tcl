# Global routing, repair on its parasitics, and antennas
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold_repair.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb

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
# against global routing (+2.73 to -33.8 ps) and had 22 pins over the slew limit at SS. Setup is repaired to 25 ps
# and slew and capacitance to 15% inside their limits here, so that the routed database starts near closure.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
reroute
repair_timing -setup -repair_tns 100 -setup_margin 25
reroute
unset_case_analysis [get_ports scan_en]
repair_hold
reroute

# The hold buffers sit on the long write-data nets to the banks, and rerouting them can stretch those nets again,
# so a second round of both follows on the new routes. Its setup repair keeps the hold buffers.
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -repair_tns 100 -setup_margin 25 -skip_buffer_removal
reroute
unset_case_analysis [get_ports scan_en]
repair_hold
reroute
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

# Timing on the routed estimate
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_grt_hold.rpt

write_db $results/5_grt.odb
