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

# Every net routed and the router's final check clean, then the routed database
source [file dirname [info script]]/route_check.tcl
