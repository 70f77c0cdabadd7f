# Repair on the routed database: slew, capacitance, setup and hold on extracted parasitics, then a detailed route of
# the nets that the repair touched
#
# Detailed routing lengthens nets beyond their global routes, so the routed database can miss limits that global
# routing met (the first routed slice: setup -33.8 ps and 22 pins over the slew limit at SS). This stage repairs on
# the routed wires' parasitics and routes again only what changed: new cells' nets and the nets of cells that were
# resized or moved. Cells that the repair left alone keep their places.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold_repair.tcl
set ::clock_tree_built 1
load_stage 5_route.odb

set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

# Parasitics of the routed wires, extracted in a session of their own (extract.tcl). The kit has one set of
# extraction rules, so both corners read the same file.
read_spef $results/5_route.spef

proc report_slack {label} {
  set_case_analysis 0 [get_ports scan_en]
  utl::report "$label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  utl::report "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  unset_case_analysis [get_ports scan_en]
}
report_slack "Routed"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_eco_in_setup.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_in_electrical.rpt

# A level may leave the repair out (PHYS_ECO = 0): the routed database then goes on unchanged, with the reports
# above. On the slice the repair's detailed route stood at one metal spacing violation, between a scan-enable leaf
# net and VSS on M3 in the lane column, from its 20th pass to its 41st, where it was stopped
# (runs/dacl_slice_reflow.rst).
if {[info exists ::env(PHYS_ECO)] && !$::env(PHYS_ECO)} {
  utl::report "The repair is left out at this level; the routed database goes on unchanged."
  write_db $results/5_eco.odb
} else {
  # Every cell's master and place before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # The repair, as at global routing: setup in the functional mode with scan_en at 0, hold with scan_en free. Nets
  # that the repair makes or changes have no extracted parasitics, and the resizer times them without wires
  # (EST-0027), so its figures for them are hopeful; the final report, on the new routes, is the measure.
  global_route -start_incremental
  set_case_analysis 0 [get_ports scan_en]
  repair_design
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  repair_hold

  # Legal places for new and resized cells, with every unchanged cell held where it is
  set changed {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Cells that the placement moved count as changed too
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && \
        ([lindex [dict get $before $name] 1] ne [$inst getLocation] || \
        [lindex [dict get $before $name] 2] ne [$inst getOrient])} {
      lappend changed $inst
    }
  }

  # Nets whose pins changed lose their wires and are routed again
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  # A removed cell would leave wires that end at no pin. The repair here only adds and resizes cells, since setup
  # repair skips buffer removal; anything else stops the stage.
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 60 "The repair removed $name, whose nets this stage does not route again."
    }
  }
  utl::report "[llength $changed] cells changed, [dict size $rerouted] nets routed again"
  global_route -end_incremental

  report_design_area

  # Detailed route of the changed nets; the router keeps the others' wires
  detailed_route -output_drc $reports/5_eco_drc.rpt -output_maze $results/logs/5_eco_maze.log \
    -drc_report_iter_step 10 -verbose 1

  # Timing on the routed wires is the final report's, after fill and extraction
  set route_report 5_eco_drc.rpt
  set route_failed 5_eco_failed.odb
  set route_db 5_eco.odb
  source [file dirname [info script]]/route_check.tcl
}
