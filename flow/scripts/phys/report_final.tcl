# Final timing at one corner, on the extracted parasitics, in the functional mode as sign-off reads it
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/spine.tcl
unset -nocomplain ::env(FREE_SCAN_ENABLE)
set ::clock_tree_built 1
set corner $::env(PHYS_REPORT_CORNER)
read_libraries $corner
read_db $results/6_final.odb
read_spef $results/6_final_$corner.spef
read_sdc $::env(PHYS_SDC)

set reports $results/reports
file mkdir $reports
set check [expr {$corner eq "ff" ? "min" : "max"}]
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay $check -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_$corner.rpt
if {$corner eq "ss" && [info exists ::env(PHYS_SPINE_BLOCK)]} {
  report_spine_slew $reports/6_final_spine_slew.rpt
}

# The session macros' address window: the worst path into the macros' address pins (PHYS_HOLD_CONE_PINS at the top),
# setup at SS and hold at FF, which the closure plan judges apart from the rest
if {[info exists ::env(PHYS_HOLD_CONE_PINS)] && $::env(PHYS_HOLD_CONE_PINS) ne ""} {
  report_checks -path_delay $check -to [get_pins $::env(PHYS_HOLD_CONE_PINS)] -group_path_count 1 \
    -fields {slew cap fanout} -digits 2 > $reports/6_final_${corner}_macro_address.rpt
}
