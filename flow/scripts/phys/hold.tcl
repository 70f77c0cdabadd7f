# Hold repair at the fast corner, alone in its session as sign-off reads it
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold_repair.tcl
load_stage 3_dpl.odb ff

# A block is closed with more hold margin than the top, because flat timing reads hold inside it a few ps worse
estimate_parasitics -placement
repair_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $results/reports
file mkdir $reports
report_design_area
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_hold.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
