# Detailed routing
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_grt.odb ss

set reports $results/reports
file mkdir $reports

if {![grt::have_routes]} {
  utl::error FLW 40 "5_grt.odb holds no global routes."
}

# The layers are those that load_stage set for the signals
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $results/logs/5_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# Every net routed, and the router's own check clean
if {![design_is_routed]} {
  utl::error FLW 41 "Some nets are not routed."
}
set markers 0
foreach category [[ord::get_db_block] getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
if {[file exists $reports/5_route_drc.rpt]} {
  set handle [open $reports/5_route_drc.rpt]
  set markers [expr {max($markers, [regexp -all -line {^violation type:} [read $handle]])}]
  close $handle
}
utl::report "Router violations: $markers"
if {$markers > 0} {
  write_db $results/5_route_failed.odb
  utl::error FLW 42 "Detailed routing left $markers violations, listed in $reports/5_route_drc.rpt, and the\
    database is in 5_route_failed.odb."
}
check_antennas -report_file $reports/5_route_antennas.rpt
report_design_area

write_db $results/5_route.odb
