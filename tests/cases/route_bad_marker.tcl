# Deliberate bad input for flow/scripts/phys/route_check.tcl: the routed slice with one violation added to the
# router's final DRC category, and an empty final report beside it. Writes BAD_DIR/5_route_failed.odb.
read_db $::env(ROUTE_DB)
set final ""
foreach category [[ord::get_db_block] getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    set final $category
  }
}
if {$final eq ""} {
  error "$::env(ROUTE_DB) holds no final DRC category"
}
odb::dbMarker_create [odb::dbMarkerCategory_create $final Short]
write_db $::env(BAD_DIR)/5_route_failed.odb
