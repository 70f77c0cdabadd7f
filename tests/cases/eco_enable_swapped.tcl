# The synthesized top with the read data's enable gate (_26317_, an AND3) made an OR3, on a bare floorplan, for the
# ECO stage's enable check (check-eco-enable-bad)
source flow/scripts/phys/load.tcl
read_libraries {ss ff}
read_design
initialize_floorplan -die_area {0 0 507.06 253.53} -core_area {5 5 502.06 248.53} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set gate [[ord::get_db_block] findInst _26317_]
if {$gate eq "NULL" || ![string match AND3x1_* [[$gate getMaster] getName]]} {
  utl::error FLW 106 "The synthesized top has no AND3 _26317_ to swap."
}
$gate swapMaster [[ord::get_db] findMaster OR3x1_ASAP7_75t_R]
write_db $::env(BAD_DB)
