# Slice outline from the synthesized area
source [file dirname [info script]]/load.tcl
read_libraries
read_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area of the standard cells and of the banks
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "fakeram7_64x256"} {
    lappend banks $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set bank_count [llength $banks]
if {$bank_count < 3 || $bank_count > 5} {
  utl::error FLW 1 "Expected 3 to 5 rule banks, found $bank_count."
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Area of the lanes: their registers and the logic in front of them, back to the previous registers
set lane_area 0.0
set visited [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[string match "g_lane*" [$inst getName]] && [[$inst getMaster] isCore]} {
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lreplace $pending end end]
  if {[dict exists $visited [$inst getName]]} {
    continue
  }
  dict set visited [$inst getName] 1
  set master [$inst getMaster]
  set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && [[$source getMaster] isCore] && ![[$source getMaster] isSequential]} {
        lappend pending $source
      }
    }
  }
}
set lane_share [expr {$lane_area / $cell_area}]

# Banks are stacked on the west and east edges, the odd one on the west. The column between them holds the lanes
# over the height of the west stack, and the rest goes to the corner left above the east stack and to a north strip.
# Both regions are sized at the starting utilization, which counts the core less the banks.
set utilization 0.48
set site_width 0.054
set row_height 0.27
set west_count [expr {($bank_count + 1) / 2}]
set east_count [expr {$bank_count - $west_count}]
# Stacked banks stand one row apart (slice_macros.tcl): the first read pin of a west bank lies 0.048 um above its
# foot, inside M4 spacing of the bank below, and abutted banks left that pin unroutable.
set bank_gap 0.27
set stack_height [expr {$west_count * $bank_height + ($west_count - 1) * $bank_gap}]
set free_area [expr {$cell_area / $utilization}]
set bank_area [expr {$bank_count * $bank_width * $bank_height}]
set column_width [expr {$site_width * round($lane_share * $free_area / $stack_height / $site_width)}]
set core_width [expr {$site_width * ceil((2 * $bank_width + $column_width) / $site_width)}]
set core_height [expr {$row_height * round(($free_area + $bank_area) / $core_width / $row_height)}]

# When the rest fits beside the east stack there is no strip, and the column takes what is left over
if {$core_height < $stack_height} {
  set core_height [expr {$row_height * ceil($stack_height / $row_height)}]
  set core_width [expr {$site_width * round(($free_area + $bank_area) / $core_height / $site_width)}]
  set column_width [expr {$core_width - 2 * $bank_width}]
}

# A margin of 8 rows puts the core corner on both the row grid and the M4 track grid
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
stage_settings

set start_utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $bank_area)}]
utl::report [format "Cells %.1f um2, lanes %.1f um2 (%.0f%%), %d banks" $cell_area $lane_area \
  [expr {100 * $lane_share}] $bank_count]
utl::report [format "Core %.3f x %.3f um, column %.3f um, north strip %.3f um, utilization %.2f%%" \
  $core_width $core_height $column_width [expr {$core_height - $stack_height}] $start_utilization]

write_db $results/2_floorplan.odb
