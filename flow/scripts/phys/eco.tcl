# Repair on the routed database: slew, capacitance, setup and hold on extracted parasitics, then a detailed route of
# the nets that the repair touched
#
# Detailed routing lengthens nets beyond their global routes, so the routed database can miss limits that global
# routing met (the first routed slice: setup -33.8 ps and 22 pins over the slew limit at SS). This stage repairs on
# the routed wires' parasitics and routes again only what changed: new cells' nets and the nets of cells that were
# resized or moved. Cells that the repair left alone keep their places.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold_repair.tcl
source [file dirname [info script]]/port_buffers.tcl
source [file dirname [info script]]/keepouts.tcl
set ::clock_tree_built 1
# The round reads a routed stage and its extracted parasitics (PHYS_ECO_IN, 5_route by default) and writes its own
# (PHYS_ECO_OUT, 5_eco by default). A second and a third round (5_eco to 5_eco2, 5_eco2 to 5_eco3) repair what the
# round before left on the extracted wires of its own repairs.
set stage_in [expr {[info exists ::env(PHYS_ECO_IN)] ? $::env(PHYS_ECO_IN) : "5_route"}]
set stage_out [expr {[info exists ::env(PHYS_ECO_OUT)] ? $::env(PHYS_ECO_OUT) : "5_eco"}]
# A detailed route that stopped at a pin without an access point goes on in a new session, from the database that
# it wrote then (PHYS_ECO_RESUME)
set resume [expr {[info exists ::env(PHYS_ECO_RESUME)] && $::env(PHYS_ECO_RESUME)}]
# Hold margin (ps) for register inputs, scan and data alike, in the repair rounds (PHYS_ECO_LINK_HOLD_MARGIN)
set link_hold_margin [expr {[info exists ::env(PHYS_ECO_LINK_HOLD_MARGIN)] ? $::env(PHYS_ECO_LINK_HOLD_MARGIN) : 0}]
load_stage [expr {$resume ? "${stage_out}_resume.odb" : "$stage_in.odb"}] {ss ff} 0

set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

proc report_slack {label} {
  set_case_analysis 0 [get_ports scan_en]
  utl::report "$label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  utl::report "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  unset_case_analysis [get_ports scan_en]
}
if {!$resume} {
  # Parasitics of the routed wires, extracted in a session of their own (extract.tcl). The kit has one set of
  # extraction rules, so both corners read the same file. The placement estimate goes first, so that nets which the
  # repair makes or changes get one: without it the resizer timed them with no wire at all (EST-0027), and on the
  # slice the new routes then missed setup by 30 ps where the repair had seen +1.3 ps.
  estimate_parasitics -placement
  # One reading for each corner: read once without a corner, the top's worst scan link showed -5.08 ps of hold at
  # FF where the final report and sign-off found -5.53 ps
  foreach corner {ss ff} {
    read_spef -corner $corner $results/$stage_in.spef
  }
  read_stage_sdc

  report_slack "Routed"
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > \
    $reports/${stage_out}_in_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > \
    $reports/${stage_out}_in_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $reports/${stage_out}_in_electrical.rpt

  # Register inputs (scan and data) that miss hold on the extracted wires, or meet it by less than
  # PHYS_ECO_LINK_HOLD_MARGIN (ps), with setup slack above PHYS_HOLD_BRANCH_SLACK in the functional mode. On the top
  # of commit 897043e the second round's new routes took two scan links at FF from +0.07 and +0.29 ps to -0.49 and
  # -0.27 ps, and on a copy of that top a third round with a margin on scan links alone left a register-to-register
  # data path without logic at +0.20 ps (u_merge.line_default[6][3] to [7][3]/D, runs/repair_rounds.rst). The new
  # routes move untouched paths of either kind, so a link under the margin is padded too. Macro pins are left to the
  # hold repair and its held cones.
  set links {}
  set setup_short 0
  foreach path [find_timing_paths -path_delay min -slack_max $link_hold_margin -group_path_count 5000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![regexp {/(SI|D)$} $name] || ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isSequential]} {
      continue
    }
    lappend links $name
  }
  set_case_analysis 0 [get_ports scan_en]
  set links [lmap name $links {
    if {[string match */D $name] && [get_property [get_pins $name] slack_max] <= $::env(PHYS_HOLD_BRANCH_SLACK)} {
      incr setup_short
      continue
    }
    set name
  }]
  unset_case_analysis [get_ports scan_en]
  utl::report "[llength $links] register inputs have less than $link_hold_margin ps of hold on the extracted wires and\
    room for a buffer; $setup_short more have no more than $::env(PHYS_HOLD_BRANCH_SLACK) ps of setup and are left\
    to the hold repair"
}

# Whether the routed wires meet every limit that the repair works to: setup with scan_en at 0 and the level's
# setup margin, hold with scan_en free, every register input's hold margin, slew and capacitance
proc routed_clean {setup_margin links} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::report [format "Setup %.2f ps (margin %s ps), hold %.2f ps, %d register inputs under their margin, %d slew and\
    capacitance violations" $setup $setup_margin $hold $links $electrical]
  return [expr {$setup >= $setup_margin && $hold >= 0 && $links == 0 && $electrical == 0}]
}
# Drivers of pins over the slew limit that the repair leaves, swapped to the next faster flavour of PHYS_VT in place.
# On the routed top of commit 25257a5 repair_design found no violation while STA counted one pin at 320.18 ps
# against 320 ps, the input of an output port's buffer behind an AND2x2. Registers and clock cells are not swapped.
proc swap_slew_drivers {} {
  set flavours {}
  foreach vt $::env(PHYS_VT) {
    lappend flavours [string map {VT ""} $vt]
  }
  set order {R L SL}
  set swapped 0
  for {set pass 1} {$pass <= 3 && [sta::max_slew_violation_count] > 0} {incr pass} {
    with_output_to_variable report {report_check_types -max_slew -violators}
    set pins [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $report]
    set progress 0
    foreach {line name} $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || [string match clk* [$inst getName]] || \
          ![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> base flavour]} {
        continue
      }
      set next ""
      foreach candidate [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
        if {$candidate in $flavours} {
          set next ${base}_$candidate
          break
        }
      }
      set new [[ord::get_db] findMaster $next]
      if {$next eq "" || $new eq "NULL"} {
        continue
      }
      $inst swapMaster $new
      utl::report "Slew at $name: driver [$inst getName] swapped from $master to $next"
      incr swapped
      incr progress
    }
    if {!$progress} {
      break
    }
  }
  return $swapped
}
# A register input under its hold margin on the extracted wires that still has its old driver after the hold repair
# gets a buffer of the slowest flavour in front of it. The repair times the nets around the cells that it tries on
# placement estimates, and on the top of commit 2bf328e both rounds took such scan links for met and left them
# (-8.1 ps at SS, runs/repair_rounds.rst). Shift timing has hundreds of ps of setup on scan links, and data inputs are
# taken only with more setup slack than PHYS_HOLD_BRANCH_SLACK.
proc pad_links {links before} {
  set flavour [expr {"RVT" in $::env(PHYS_VT) ? "R" : [string map {VT ""} [lindex $::env(PHYS_VT) 0]]}]
  set padded 0
  foreach name $links {
    set pin [get_pins -quiet $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$pin eq "" || [llength $driver] != 1 || \
        ![dict exists $before [[[sta::sta_to_db_pin $driver] getInst] getName]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$flavour -load_pins $pin -buffer_name link_hold_$padded \
      -net_name link_hold_net_$padded
    incr padded
  }
  utl::report "$padded register inputs given a buffer in front of them"
}

set slew_margin [expr {[info exists ::env(PHYS_ECO_SLEW_MARGIN)] ? $::env(PHYS_ECO_SLEW_MARGIN) : 0}]
set setup_margin [expr {[info exists ::env(PHYS_ECO_SETUP_MARGIN)] ? $::env(PHYS_ECO_SETUP_MARGIN) : 0}]

# Masters that differ only in threshold voltage have the same outline and pins in the kit's views (the LEFs of the
# flavours differ only in their implant layers), so a cell that the repair swapped to another flavour keeps its
# place and its nets keep their wires.
proc same_footprint {old new} {
  set pattern {^(.*_ASAP7_75t)_(R|L|SL)$}
  if {![regexp $pattern $old -> old_base] || ![regexp $pattern $new -> new_base] || $old_base ne $new_base} {
    return 0
  }
  set lib_old [[ord::get_db] findMaster $old]
  set lib_new [[ord::get_db] findMaster $new]
  return [expr {[$lib_old getWidth] == [$lib_new getWidth] && [$lib_old getHeight] == [$lib_new getHeight]}]
}

# A level may leave the repair out (PHYS_ECO = 0): the routed database then goes on unchanged, with the reports above.
if {[info exists ::env(PHYS_ECO)] && !$::env(PHYS_ECO)} {
  utl::report "The repair is left out at this level; the routed database goes on unchanged."
  write_db $results/$stage_out.odb
} elseif {!$resume && $stage_in ne "5_route" && [routed_clean $setup_margin [llength $links]]} {
  # A later round on wires that already meet every limit changes nothing
  utl::report "The extracted wires of $stage_in meet the repair's limits; the database goes on unchanged."
  write_db $results/$stage_out.odb
} else {
  if {!$resume} {
    # Every cell's master and place before the repair
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # The repair, as at global routing: setup in the functional mode with scan_en at 0, hold with scan_en free. Its
    # figures rest on placement estimates for the nets it touches; the final report, on the new routes, is the
    # measure.
    global_route -start_incremental

    buffer_bare_ports

    set_case_analysis 0 [get_ports scan_en]
    # A level can repair to margins (PHYS_ECO_SLEW_MARGIN in percent, PHYS_ECO_SETUP_MARGIN in ps), since the repair
    # works on estimates for the wires that it adds
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    swap_slew_drivers
    repair_timing -setup -repair_tns 100 -skip_buffer_removal -setup_margin $setup_margin
    unset_case_analysis [get_ports scan_en]
    repair_hold
    pad_links $links $before

    # Legal places for new and resized cells, with every unchanged cell held where it is
    set changed {}
    set held {}
    set swapped 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $before $name] || ([lindex [dict get $before $name] 0] ne $master && \
          ![same_footprint [lindex [dict get $before $name] 0] $master])} {
        lappend changed $inst
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        if {[lindex [dict get $before $name] 0] ne $master} {
          incr swapped
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    # Keep-outs for new cells along the supply via stacks. On the slice the repair's route stood through three rounds
    # on M3 beside the stacks from the rails to the M5 straps (x 51.2 um, y 69 to 72 um), where the new cells' pins
    # crowded the M3 tracks left between the stack pads. PHYS_ECO_KEEPOUT names the strap layer and the clearance in
    # um on each side of its straps, and the keep-outs last only for this placement.
    set keepouts {}
    if {[info exists ::env(PHYS_ECO_KEEPOUT)] && $::env(PHYS_ECO_KEEPOUT) ne ""} {
      lassign $::env(PHYS_ECO_KEEPOUT) layer clearance
      set keepouts [strap_keepouts $layer $clearance]
      utl::report "[llength $keepouts] keep-outs beside the $layer straps for the new cells"
    }
    detailed_placement
    foreach blockage $keepouts {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Cells that the placement moved count as changed too
    set changed_names [dict create]
    foreach inst $changed {
      dict set changed_names [$inst getName] 1
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && ![dict exists $changed_names $name] && \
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
    utl::report "[llength $changed] cells changed, [dict size $rerouted] nets routed again; $swapped cells swapped to\
      another threshold voltage in place, their wires kept"
    global_route -end_incremental

    report_design_area
  }

  # Detailed route of the changed nets; the router keeps the others' wires. The router can stand at a violation
  # between an untouched net and a supply strap for dozens of passes (one metal spacing on the slice, from the 20th
  # pass to the 41st), so each round ends after PHYS_ECO_ROUTE_PASSES. The signal nets that its final report names
  # then lose their wires and are routed afresh in the next round.
  set passes $::env(PHYS_ECO_ROUTE_PASSES)
  for {set round 1} {$round <= 3} {incr round} {
    # The router can stop at a pin that it finds no access point for (DRT-1231), on a cell that the repair did not
    # touch. A second route in the same session then stood at 774 violations, so that cell's nets lose their wires,
    # the database is written, and the recipe starts a new session from it (FLW-0074). The pin's name is only in the
    # log, whose name the recipe passes on.
    if {[catch {detailed_route -output_drc $reports/${stage_out}_drc.rpt \
        -output_maze $results/logs/${stage_out}_maze.log \
        -drc_report_iter_step 10 -droute_end_iter $passes -verbose 1} message]} {
      set handle [open $::env(PHYS_ECO_LOG)]
      set log [read $handle]
      close $handle
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
      if {[llength $pins] == 0} {
        utl::error FLW 72 "Detailed route of the repair stopped: $message"
      }
      set pin [lindex $pins end]
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 73 "Detailed route of the repair stopped at $pin, which names no instance."
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      write_db $results/${stage_out}_resume.odb
      utl::error FLW 74 "No access point at $pin: the nets of [$inst getName] lost their wires, and the route resumes\
        from ${stage_out}_resume.odb."
    }
    set handle [open $reports/${stage_out}_drc.rpt]
    set report [read $handle]
    close $handle
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
    set violations [regexp -all -line {^violation type:} $report]
    utl::report "Round $round of the detailed route: $violations violations, [llength $nets] signal nets in them"
    if {$violations == 0 || [llength $nets] == 0 || $round == 3} {
      break
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }

  # Timing on the routed wires is the final report's, after fill and extraction
  set route_report ${stage_out}_drc.rpt
  set route_failed ${stage_out}_failed.odb
  set route_db $stage_out.odb
  source [file dirname [info script]]/route_check.tcl
}
