# Rule banks, keep-outs and taps of the slice
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold_reserve.tcl
load_stage 2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# The first half of the banks, one more when the count is odd, stand on the west edge facing east, the others on
# the east edge facing west, each stack from the core's foot. The mirror images put the read pins of the west banks
# at the foot of each bank and those of the east banks at the head, so no two read bands share a height.
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
      utl::error FLW 2 "Rule bank [$inst getName] belongs to no lane."
    }
    dict set lanes $lane $inst
  }
}
set bank_count [dict size $lanes]
if {$bank_count < 3 || $bank_count > 5} {
  utl::error FLW 3 "Expected 3 to 5 rule banks, found $bank_count."
}

# One row between stacked banks, as slice_floorplan.tcl allows for: a bank's first read pin lies 0.048 um above its
# foot, and abutted to the bank below it broke M4 spacing against that bank's obstruction.
set bank_gap 0.27
set west_count [expr {($bank_count + 1) / 2}]
set banks {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set inst [dict get $lanes $lane]
  if {$lane < $west_count} {
    lassign [list west $lane MY] side level orientation
  } else {
    lassign [list east [expr {$lane - $west_count}] MX] side level orientation
  }
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
  set y [expr {$core_bottom + $level * ($height + $bank_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend banks $inst
}

# Rows end 1.08 um short of the pin edges, which leaves the router room to reach the 512 data pins of a bank.
set keepout_x 1.08
set keepout_y 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keepout_x \
  -halo_width_y $keepout_y

# Hold buffers beside the bank inputs
foreach inst $banks {
  reserve_hold_area $inst $keepout_x
}

write_db $results/2_macros.odb
