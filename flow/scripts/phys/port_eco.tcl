# Register port ECO of release 1.3 on the routed release 1.2 top
#
# Only the next state of two clk_cfg registers changes, the request level and cfg_ack of u_cfg_port, and the enable
# of cfg_rdata, which gains the port's reset. Each register's D is traced back through its buffers to the gate that
# forms the next state, and the enable back from the read data's selects to the gate that forms it. One new gate
# takes each such gate's place on the same net. Every net that the old gate read stays, with all its other loads. The new gates take free
# sites beside the old ones, and the nets whose pins changed lose their wires. This stage writes the patched database
# and its DEF; port_eco_route.tcl routes those nets alone, and port_eco_finish.tcl checks and fills the result.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/port_eco_procs.tcl
set ::clock_tree_built 1

# The routed top (PHYS_ECO_IN, a database path) in, this level's own stage (PHYS_ECO_OUT) out, as
# ${PHYS_ECO_OUT}_patch.odb and .def
set start $::env(PHYS_ECO_IN)
set stage_out $::env(PHYS_ECO_OUT)
read_libraries {ss ff}
read_db $start
stage_settings 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $results/reports
file mkdir $reports
set changes_file $reports/port_eco_changes.rpt
set wires_file $results/port_eco_wires.txt
set rerouted_file $results/port_eco_rerouted.txt

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc record {line} {
  global changes
  utl::report $line
  lappend changes $line
}

# Truth tables
# A net's function over the leaves (the port's registers, the reset pin and test_mode) is an integer whose bit k is
# the net's value when each leaf i takes bit i of k. Buffers and gates are followed back to the leaves. A net that
# reaches any other register or port, or lies more than 16 gates deep, has no table ("").
proc cell_function {master pin} {
  global cell_functions
  if {![info exists cell_functions($master/$pin)]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set function [expr {$port eq "" ? "" : [$port function]}]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} function
    if {$function eq "1"} {
      set function {$full}
    }
    set cell_functions($master/$pin) [string map {* & + | ! ~} $function]
  }
  return $cell_functions($master/$pin)
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets on a register's pins other than D, which hold its clock, scan links and outputs
proc register_pins {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "D" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    }
  }
  return $nets
}

proc net_table {net {depth 0}} {
  global tables full
  if {[dict exists $tables $net]} {
    return [dict get $tables $net]
  }
  set table ""
  set driver [net_driver $net]
  if {$driver ne "" && $depth < 16 && ![[[$driver getInst] getMaster] isSequential]} {
    set function [cell_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
    set known [expr {$function ne ""}]
    foreach iterm [[$driver getInst] getITerms] {
      if {$known && [$iterm isInputSignal]} {
        set input [expr {[$iterm getNet] eq "NULL" ? "" : [net_table [$iterm getNet] [expr {$depth + 1}]]}]
        set in([[$iterm getMTerm] getName]) $input
        set known [expr {$input ne ""}]
      }
    }
    if {$known} {
      set table [expr [format {(%s) & $full} $function]]
    }
  }
  dict set tables $net $table
  return $table
}

# Leaves
set leaves {
  level u_cfg_port.request_level
  ack u_cfg_port.cfg_ack
  request u_cfg_port.request_pin
  acknowledge u_cfg_port.u_acknowledge_sync.level_sync
  busy u_cfg_port.u_busy_sync.level_sync
  reset u_cfg_reset.second_stage
  reset_pin rst_cfg_n
  test_mode test_mode
}
set full [expr {(1 << (1 << ([llength $leaves] / 2))) - 1}]
set leaf_tables {}
set bit 0
foreach {variable name} $leaves {
  set table 0
  for {set k 0} {$k < (1 << ([llength $leaves] / 2))} {incr k} {
    if {($k >> $bit) & 1} {
      set table [expr {$table | (1 << $k)}]
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set $variable $table
    dict set leaf_tables [$bterm getNet] $table
  } else {
    set found {}
    foreach inst [$block getInsts] {
      if {[string match "$name\$*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 80 "[llength $found] registers match $name, one expected."
    }
    set register($variable) [lindex $found 0]
    # Every flop of the kit has only QN
    set $variable [expr {~$table & $full}]
    dict set leaf_tables [[[lindex $found 0] findITerm QN] getNet] $table
  }
  incr bit
}
set tables $leaf_tables

# Functions of both releases; R is the port's reset as the reset synchronizer gives it
set R [expr {($test_mode & $reset_pin) | (~$test_mode & $reset & $full)}]
set idle [expr {~$ack & ~$acknowledge & ~$busy & $full}]
set answer [expr {$level & $acknowledge & ~$ack & $full}]
set forward [expr {$request & ~$level & $idle}]
dict set old_next level [expr {$R & $request & ($level | $idle)}]
dict set old_next ack [expr {$R & $acknowledge & ($level | $ack)}]
dict set new_next level [expr {$R & ($forward | ($level & (~$acknowledge | $ack))) & $full}]
dict set new_next ack [expr {$R & ($answer | ($ack & $request))}]
dict set old_next enable $answer
dict set new_next enable [expr {$R & $answer}]

# Gates of the new next states, each with its inputs by function, the first whose inputs all exist as nets. The
# request level's forward term leaves out the level itself: with the level set, a forward's idle acknowledge keeps
# the level anyway. The answer is the enable of cfg_rdata.
dict set gates level {
  {AO333x2 {A1 R A2 level A3 acknowledge_n B1 R B2 level B3 ack C1 R C2 request C3 idle}}
  {AO33x2 {A1 R A2 level A3 answer_n B1 R B2 request B3 idle}}
}
dict set gates ack {
  {AO32x2 {A1 ack A2 request A3 R B1 answer B2 R}}
}
dict set gates enable {
  {AND4x1 {A level B acknowledge C ack_n D R}}
}
set signals [dict create R $R level $level ack $ack request $request idle $idle answer $answer \
  answer_n [expr {~$answer & $full}] acknowledge_n [expr {~$acknowledge & $full}] ack_n [expr {~$ack & $full}] \
  acknowledge $acknowledge]

# Site for a new cell: the nearest span of a row, in whole sites, that holds nothing but fill, within 20 um and ten
# rows of the point. The fillers in the span make way for the cell, and their names are returned.
proc place_beside {inst x y} {
  global block dbu
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach_x [expr {20 * $dbu}]
  set reach_y [expr {10 * $height}]
  set blockers {}
  set fillers {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$other getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x1 < $x - $reach_x || $x0 > $x + $reach_x || $y1 < $y - $reach_y || $y0 > $y + $reach_y} {
      continue
    }
    set halo [$other getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    if {[is_filler $other]} {
      lappend fillers [list $other $x0 $y0 $x1 $y1]
    } else {
      lappend blockers [list $x0 $y0 $x1 $y1]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} {
      lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y0 [$row_box yMin]
    set row_y1 [$row_box yMax]
    if {$row_y1 - $row_y0 != $height || $row_y0 > $y + $reach_y || $row_y1 < $y - $reach_y || \
        [$row_box xMax] < $x - $reach_x || [$row_box xMin] > $x + $reach_x} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set low [expr {max($origin, $x - $reach_x)}]
    set high [expr {min([$row_box xMax], $x + $reach_x)}]
    set taken {}
    foreach blocker $blockers {
      lassign $blocker x0 y0 x1 y1
      if {$y0 < $row_y1 && $y1 > $row_y0 && $x1 > $low && $x0 < $high} {
        lappend taken [list $x0 $x1]
      }
    }
    lappend taken [list $high $high]
    set cursor $low
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x0 x1
      # Gap from the cursor to this blocker, on the site grid
      set first [expr {$origin + (($cursor - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + ((min($x0, $high) - $width - $origin) / $site) * $site}]
      if {$last >= $first} {
        set place [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
        set place [expr {min(max($place, $first), $last)}]
        set cost [expr {abs($place + $width / 2 - $x) + abs($row_y0 + $height / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $place $row]
        }
      }
      set cursor [expr {max($cursor, $x1)}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 81 "No free span for [$inst getName] within 20 um and ten rows of its gate."
  }

  lassign $best cost place row
  set row_y0 [[$row getBBox] yMin]
  set row_y1 [[$row getBBox] yMax]
  set removed {}
  foreach filler $fillers {
    lassign $filler other x0 y0 x1 y1
    if {$y0 < $row_y1 && $y1 > $row_y0 && $x1 > $place && $x0 < $place + $width} {
      lappend removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $place $row_y0
  $inst setPlacementStatus PLACED
  return $removed
}

set changes {}

# Cones
# Each register's D is followed back through buffers to the gate that forms its next state, which must give
# release 1.2's function over the leaves
foreach variable {level ack} {
  set net [[$register($variable) findITerm D] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [cell_function [[[$driver getInst] getMaster] getName] \
      [[$driver getMTerm] getName]] eq {$in(A)}} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {$driver eq ""} {
    utl::error FLW 82 "The D of [$register($variable) getName] has no gate behind its buffers."
  }
  set root($variable) [$driver getInst]
  set root_net($variable) $net
  if {[net_table [[$register($variable) findITerm D] getNet]] != [dict get $old_next $variable]} {
    utl::error FLW 83 "[$register($variable) getName] does not have the next state of release 1.2\
      behind [$root($variable) getName]."
  }
  utl::report "[$register($variable) getName]: next state from [$root($variable) getName]\
    ([[$root($variable) getMaster] getName]) on net [$net getName]"
}

# Read data enable
# Each cfg_rdata register's D cone is walked back to the nets that carry functions of the leaves alone, its selects.
# Every select must carry release 1.2's enable, and lead back through buffers to one gate, whose buffer tree must
# reach nothing but the read data's cones.
proc is_buffer {inst} {
  return [expr {[cell_function [[$inst getMaster] getName] Y] eq {$in(A)}}]
}

set read_registers {}
foreach inst [$block getInsts] {
  if {[string match u_cfg_port.cfg_rdata* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend read_registers $inst
  }
}
if {[llength $read_registers] != 32} {
  utl::error FLW 101 "[llength $read_registers] cfg_rdata registers found, 32 expected."
}
set register(enable) [lindex $read_registers 0]
set read_selects {}
set read_cone {}
foreach inst $read_registers {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [net_driver $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      dict set read_cone [[$driver getInst] getName] 1
      foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[net_table [$iterm getNet]] ne ""} {
          dict set read_selects [[$iterm getNet] getName] 1
        } else {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
}
set enable_roots {}
foreach name [dict keys $read_selects] {
  set net [$block findNet $name]
  if {[dict get $tables $net] != [dict get $old_next enable]} {
    utl::error FLW 102 "The cfg_rdata select $name does not carry the read enable of release 1.2."
  }
  set driver [net_driver $net]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {$driver eq ""} {
    utl::error FLW 82 "The cfg_rdata select $name has no gate behind its buffers."
  }
  dict set enable_roots [$net getName] [$driver getInst]
}
if {[dict size $enable_roots] != 1} {
  utl::error FLW 103 "The cfg_rdata selects lead back to [dict size $enable_roots] gates, one expected."
}
set root_net(enable) [$block findNet [lindex [dict keys $enable_roots] 0]]
set root(enable) [lindex [dict values $enable_roots] 0]
set frontier [list $root_net(enable)]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {![dict exists $read_cone [$inst getName]]} {
        utl::error FLW 104 "The read enable [$root_net(enable) getName] also reaches [$inst getName]."
      }
    }
  }
  set frontier $next
}
utl::report "cfg_rdata: enable from [$root(enable) getName] ([[$root(enable) getMaster] getName]) on net\
  [$root_net(enable) getName], [dict size $read_selects] selects"

# Nets that carry only functions of the leaves, up to six gates from them
set pool [dict keys $leaf_tables]
set frontier $pool
for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {[$output isOutputSignal] && $output_net ne "NULL" && $output_net ni $pool && \
            [net_table $output_net] ne ""} {
          lappend pool $output_net
          lappend next $output_net
        }
      }
    }
  }
  set frontier $next
}

# Input nets of the new gates: a net of the old gate of the same register first, then one of the other's, then
# the one with the nearest driver
foreach variable {level ack enable} {
  set own($variable) {}
  foreach iterm [$root($variable) getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend own($variable) [$iterm getNet]
    }
  }
}
foreach {variable other} {level ack ack level enable ack} {
  set origin [$root($variable) getLocation]
  set choice($variable) {}
  foreach alternative [dict get $gates $variable] {
    lassign $alternative gate_cell($variable) pins
    set choice($variable) {}
    foreach {pin signal} $pins {
      set table [dict get $signals $signal]
      set best ""
      foreach net $pool {
        if {[dict get $tables $net] != $table} {
          continue
        }
        set rank 2
        if {$net in $own($variable)} {
          set rank 0
        } elseif {$net in $own($other)} {
          set rank 1
        }
        set distance 0
        set driver [net_driver $net]
        if {$driver ne ""} {
          set location [[$driver getInst] getLocation]
          set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + \
            abs([lindex $location 1] - [lindex $origin 1])}]
        }
        if {$best eq "" || $rank < [lindex $best 0] || \
            ($rank == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $rank $distance $net]
        }
      }
      if {$best eq ""} {
        utl::report "No net carries $signal for $gate_cell($variable) in front of [$register($variable) getName]"
        set choice($variable) {}
        break
      }
      lappend choice($variable) $pin [lindex $best 2]
    }
    if {[llength $choice($variable)] > 0} {
      break
    }
  }
  if {[llength $choice($variable)] == 0} {
    utl::error FLW 84 "No gate for the new next state of [$register($variable) getName] has all its inputs."
  }
}

# Every cell's master and place before the change, the nets on each register's pins but D, and every wire's
# outline, to tell afterwards what changed
set before {}
set register_nets {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[[$inst getMaster] isSequential]} {
    dict set register_nets [$inst getName] [register_pins $inst]
  }
}
set handle [open $wires_file w]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    puts $handle [list [$net getName] [wire_signature $wire]]
  }
}
close $handle


# New gates in place of the old ones, of the same threshold voltage
set rerouted {}
set new_gates {}
set boxes {}
foreach {variable name} {level port_eco_request_level ack port_eco_cfg_ack enable port_eco_read_enable} {
  set cell $gate_cell($variable)
  set old $root($variable)
  regexp {_ASAP7_75t_(R|L|SL)$} [[$old getMaster] getName] -> flavour
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
  set gate [odb::dbInst_create $block $master $name]
  set box [$old getBBox]
  set target($gate) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set replaced($gate) "[$old getName] ([[$old getMaster] getName])"
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set rerouted [[$iterm getNet] getName] 1
    }
  }
  record "Removed [$old getName] [[$old getMaster] getName] at ([microns [lindex [$old getLocation] 0]],\
    [microns [lindex [$old getLocation] 1]]) um"
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbInst_destroy $old
  [$gate findITerm Y] connect $root_net($variable)
  foreach {pin net} $choice($variable) {
    [$gate findITerm $pin] connect $net
    dict set rerouted [$net getName] 1
  }
  utl::report "$name ($cell): [join [lmap {pin net} $choice($variable) {string cat $pin = [$net getName]}] {, }]"
  lappend new_gates $gate
}

# Gates that fed only the old ones go too
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set driver [net_driver $net]
    if {$loads == 0 && $driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          dict set rerouted [[$iterm getNet] getName] 1
        }
      }
      record "Removed [$inst getName] [[$inst getMaster] getName], which fed only the old gates"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict unset rerouted $name
      set swept 1
    }
  }
}

# Both registers must now have the next state of release 1.3 over every state of the leaves
set tables $leaf_tables
foreach variable {level ack} {
  if {[net_table [[$register($variable) findITerm D] getNet]] != [dict get $new_next $variable]} {
    utl::error FLW 85 "[$register($variable) getName] does not have the next state of release 1.3."
  }
  utl::report "[$register($variable) getName] has the next state of release 1.3"
}
foreach name [dict keys $read_selects] {
  if {[net_table [$block findNet $name]] != [dict get $new_next enable]} {
    utl::error FLW 85 "The cfg_rdata select $name does not carry the read enable of release 1.3."
  }
}
utl::report "Every cfg_rdata select carries the read enable of release 1.3"

# Sites beside the old gates
set fillers_removed {}
foreach gate $new_gates {
  lappend fillers_removed {*}[place_beside $gate {*}$target($gate)]
}

# Timing through the new gates on placement estimates: setup at SS with scan_en at 0, hold at FF with it free.
# A register whose hold is under the repair rounds' margin gets a buffer in front of its D, as those rounds pad
# register inputs. The final report on the extracted wires is the measure.
estimate_parasitics -placement
read_stage_sdc
set hold_margin [expr {[info exists ::env(PHYS_ECO_LINK_HOLD_MARGIN)] ? $::env(PHYS_ECO_LINK_HOLD_MARGIN) : 0}]
foreach {variable gate} [list level [lindex $new_gates 0] ack [lindex $new_gates 1] enable [lindex $new_gates 2]] {
  set pin [get_pins [$gate getName]/Y]
  set_case_analysis 0 [get_ports scan_en]
  set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -scenes ss] 0] slack]
  unset_case_analysis [get_ports scan_en]
  set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -scenes ff] 0] slack]
  record [format "Timing through %s on placement estimates: setup %.1f ps at SS, hold %.1f ps at FF" \
    [$gate getName] $setup $hold]
  if {$setup < 0} {
    utl::error FLW 86 "The new gate [$gate getName] misses setup by [format %.1f [expr {-$setup}]] ps at SS."
  }
  if {$hold < $hold_margin && $variable eq "enable"} {
    utl::error FLW 105 "The new gate [$gate getName] misses the hold margin by [format %.1f [expr {$hold_margin - $hold}]]\
      ps at FF."
  }
  if {$hold < $hold_margin} {
    regexp {_ASAP7_75t_(R|L|SL)$} [[$gate getMaster] getName] -> flavour
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$flavour -load_pins [get_pins [$register($variable) getName]/D] \
      -buffer_name port_eco_hold_$variable -net_name port_eco_hold_net_$variable
    set pad [$block findInst port_eco_hold_$variable]
    set box [$register($variable) getBBox]
    set target($pad) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set replaced($pad) "the D of [$register($variable) getName]"
    lappend fillers_removed {*}[place_beside $pad {*}$target($pad)]
    foreach iterm [$pad getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set rerouted [[$iterm getNet] getName] 1
      }
    }
    lappend new_gates $pad
  }
}

# Legalisation of the new cells alone, with every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_gates} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach gate $new_gates {
  lassign $target($gate) x y
  set box [$gate getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
  record "Added [$gate getName] [[$gate getMaster] getName] at ([microns [$box xMin]], [microns [$box yMin]]) um,\
    centre [microns $dx], [microns $dy] um from that of $replaced($gate)"
}
record "Fillers removed for them: [llength $fillers_removed] ([join $fillers_removed {, }])"

# Cells of the start that are gone, resized or moved
set moved 0
set resized 0
foreach name [dict keys $before] {
  lassign [dict get $before $name] master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    record "Resized $name from $master to [[$inst getMaster] getName]"
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lassign [$inst getLocation] x y
    record "Moved $name by ([microns [expr {$x - [lindex $location 0]}]],\
      [microns [expr {$y - [lindex $location 1]}]]) um"
    incr moved
  }
}
record "Cells resized: $resized, moved: $moved"
set relinked 0
dict for {name nets} $register_nets {
  if {[register_pins [$block findInst $name]] ne $nets} {
    record "The pins of register $name are on other nets"
    incr relinked
  }
}
record "Registers with other nets on their clock, scan and output pins: $relinked of [dict size $register_nets]"

# Nets whose pins changed lose their wires and are routed again
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
record "Nets routed again: [dict size $rerouted] ([join [lsort [dict keys $rerouted]] {, }])"

# Outline of the change, for the layout difference: the old and new gates, and every cell and pin on the nets
# routed again
foreach gate $new_gates {
  set box [$gate getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set outline [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
set handle [open $reports/port_eco_outline.txt w]
puts $handle [join [lmap value $outline {microns $value}]]
close $handle
record "Outline of the change: [join [lmap value $outline {microns $value}]] um"
set handle [open $rerouted_file w]
puts $handle [join [dict keys $rerouted] \n]
close $handle
set handle [open $changes_file w]
puts $handle [join $changes \n]
close $handle

write_db $results/${stage_out}_patch.odb
write_def $results/${stage_out}_patch.def
