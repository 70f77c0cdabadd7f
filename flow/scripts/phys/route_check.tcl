# Check of a detailed route, sourced by detail_route.tcl after the router, or run on its own on a database that
# the router left (PHYS_ROUTE_CHECK_DB), which is then loaded first.
#
# The router keeps a marker category for each report it writes during its iterations ("DRC - iter 10" and so on)
# as well as the final one ("DRC"). Only the final category and the final report count: an earlier check added
# the snapshots and failed a clean route on the 175 violations left at the tenth iteration.
if {[info exists ::env(PHYS_ROUTE_CHECK_DB)]} {
  source [file dirname [info script]]/load.tcl
  set ::clock_tree_built 1
  load_stage $::env(PHYS_ROUTE_CHECK_DB) ss
}
set reports $results/reports
file mkdir $reports
# The router's final report and the databases written, as set by the stage that sources this check
foreach {name default} {route_report 5_route_drc.rpt route_failed 5_route_failed.odb route_db 5_route.odb} {
  if {![info exists $name]} {
    set $name $default
  }
}

if {![design_is_routed]} {
  utl::error FLW 41 "Some nets are not routed."
}
set final ""
foreach category [[ord::get_db_block] getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    set final $category
  }
}
if {$final eq ""} {
  utl::error FLW 43 "The database holds no final DRC category from the router."
}
set markers [$final getMarkerCount]
if {![file exists $reports/$route_report]} {
  utl::error FLW 44 "The router's final report $reports/$route_report is missing."
}
set handle [open $reports/$route_report]
set markers [expr {max($markers, [regexp -all -line {^violation type:} [read $handle]])}]
close $handle
utl::report "Router violations: $markers"
if {$markers > 0} {
  write_db $results/$route_failed
  utl::error FLW 42 "Detailed routing left $markers violations, listed in $reports/$route_report, and the\
    database is in $route_failed."
}
check_antennas -report_file $reports/5_route_antennas.rpt
report_design_area

write_db $results/$route_db
