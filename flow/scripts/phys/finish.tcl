# Fill, supply connections and the final database
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/keepouts.tcl
set ::clock_tree_built 1
load_stage 5_eco3.odb ss

# Fill every free site of the rows. Decap cells are left out, because placed after routing their M1 can break
# spacing to the signal wires.
# The placer fills each gap with cells of its neighbours' threshold voltage (DPL-0050 without them), so every
# flavour's fillers are offered.
set fill {}
foreach vt $::env(PHYS_VT) {
  foreach name $::env(ROUTE_FILL) {
    lappend fill ${name}[string map {VT ""} $vt]
  }
}
# The keep-outs over the straps go first, so that the fill closes the rows under them
utl::report "[remove_strap_keepouts] strap keep-outs removed before the fill"
filler_placement $fill
check_placement -verbose

# Buffers, fill and the tree's cells on the supply nets
global_connect
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  utl::error FLW 50 "$loose supply pins are on no net."
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

# The database and DEF are written before any extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
