# Abstract and timing views of the routed block, one corner a session
source [file dirname [info script]]/load.tcl

# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output, so each view has a
# session of its own. The views' SDC puts no driving cell on any input, whose delay would go into every arc.
set corner $::env(PHYS_VIEW_CORNER)
set name [dict get {ss slow tt typ ff fast} $corner]
set ::clock_tree_built 1
read_libraries $corner
read_db $results/6_final.odb
check_block_libraries
read_spef $results/6_final_$corner.spef
read_sdc $::env(PHYS_VIEW_SDC)

write_timing_model -library_name $::env(PHYS_DESIGN)_$name $results/6_final_$name.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/6_final.lef
}

# Input slew budget
# The top drives each of the block's data inputs with at most PHYS_VIEW_INPUT_SLEW ps at SS, which the block's
# setup assumes. write_timing_model carries no slew limit, so the view gets it on every input but the clock, and the
# top's repairs and sign-off then hold the nets into the block to it.
if {[info exists ::env(PHYS_VIEW_INPUT_SLEW)] && $::env(PHYS_VIEW_INPUT_SLEW) ne ""} {
  set file $results/6_final_$name.lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  set limit "      max_transition : $::env(PHYS_VIEW_INPUT_SLEW);"
  set count [regsub -all -line {^(\s*)direction : input;\n(?!\s*clock : true;)} $text \
    "&$limit\n" text]
  if {$count == 0} {
    utl::error FLW 70 "No data input found in $file for the slew limit."
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  utl::report "Slew limit of $::env(PHYS_VIEW_INPUT_SLEW) ps on $count inputs of $file"
}
