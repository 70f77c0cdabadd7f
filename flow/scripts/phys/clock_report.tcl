# Insertion delay and skew of the built tree, at one corner
source [file dirname [info script]]/load.tcl

# After routing the stage's own parasitics are read, before it they are estimated from placement
set corner $::env(PHYS_REPORT_CORNER)
set stage $::env(PHYS_REPORT_STAGE)
set ::clock_tree_built 1
load_stage $stage.odb $corner 0
set spef $results/${stage}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_stage_sdc

# Slices placed under the top add their own insertion delay, which their clock reports record
set block [ord::get_db_block]
set inner [dict create]
foreach view [split [string trim [expr {[info exists ::env(PHYS_BLOCK_LATENCY)] ? $::env(PHYS_BLOCK_LATENCY) : ""}]]] {
  if {[regexp {^([^=]+)=(.*)$} $view -> master file]} {
    set handle [open $file]
    regexp {mean ([-0-9.]+)} [read $handle] -> latency
    close $handle
    dict set inner $master $latency
  }
}

# Latency of each clock pin: rising edge, midway between early and late
proc latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc summary {label values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [format "%-28s %6d pins, min %6.1f, mean %6.1f, max %6.1f, spread %5.1f ps" $label $count $low $mean $high \
    [expr {$high - $low}]]
}

set reports $results/reports
file mkdir $reports
set output [open $reports/clock_${stage}_$corner.rpt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock_pins -clock $name] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![[[ord::get_db] findMaster $master] isBlock]} {
      lappend registers [latency $pin]
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $output "Clock $name at $corner, $stage"
  puts $output [summary registers $registers]
  if {$corner eq "ss"} {
    set handle [open $reports/clock_latency_${stage}_$name.txt w]
    puts $handle [format "%s registers at %s: mean %.1f ps" $name $corner $mean]
    close $handle
  }

  # Macro clock pins against the registers' mean, with a block's own insertion delay added
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} {
        continue
      }
      set at_pin [latency $pin]
      set extra [expr {[dict exists $inner $master] ? [dict get $inner $master] : 0.0}]
      puts $output [format "  %-50s pin %6.1f, inside %6.1f, total %6.1f, against mean %+6.1f ps" \
        [get_full_name $pin] $at_pin $extra [expr {$at_pin + $extra}] [expr {$at_pin + $extra - $mean}]]
    }
  }
}
close $output
report_clock_skew -setup -digits 1 >> $reports/clock_${stage}_$corner.rpt
set handle [open $reports/clock_${stage}_$corner.rpt]
puts [read $handle]
close $handle
