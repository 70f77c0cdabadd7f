# Timing repair on the built tree
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold_repair.tcl

# Port budgets count from the registers' mean clock arrival once the tree is built, so the SDC is read with the
# tree in place and its wires estimated. Both corners are loaded, so that hold repair at the fast one keeps the slow
# one's setup.
set ::clock_tree_built 1
load_stage 4_1_cts.odb {ss ff} 0
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_stage_sdc

# Setup in the functional mode as sign-off reads it, with scan_en at 0
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Hold with scan_en free, so that the shift paths are repaired too. The platform bars every *xp* cell, the HB delay
# cells among them, but each of those gives the delay of two or three small buffers in one site row, which counts
# where the input and scan registers crowd beside the pins.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $results/reports
file mkdir $reports
report_design_area
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.rpt

write_db $results/4_cts.odb
