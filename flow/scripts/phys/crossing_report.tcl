# Paths between clk_cfg and clk_core at the register port's changed registers, at SS on the extracted parasitics:
# the request level's crossing into clk_core, the acknowledge and busy levels' crossings into clk_cfg, and every
# path into the D pins of the registers whose next state the release 1.3 ECO changes (the request level, cfg_ack and
# cfg_rdata), by launching clock. Run on the routed top and on its ECO, for the release record's comparison.
source [file dirname [info script]]/load.tcl
unset -nocomplain ::env(FREE_SCAN_ENABLE)
set ::clock_tree_built 1
read_libraries ss
read_db $results/6_final.odb
read_spef $results/6_final_ss.spef
read_sdc $::env(PHYS_SDC)

set report $results/reports/6_final_crossing_ss.rpt
set fields {-fields {slew cap fanout} -digits 2}
set changed [get_pins {u_cfg_port.request_level*/D u_cfg_port.cfg_ack*/D u_cfg_port.cfg_rdata*/D}]
if {[llength $changed] != 34} {
  utl::error FLW 99 "Expected the D pins of u_cfg_port.request_level, cfg_ack and the 32 cfg_rdata registers, found\
    [llength $changed]."
}
set handle [open $report w]
puts $handle "Register port crossings at SS, [file tail $results]"
close $handle
foreach {title from to} [list \
    "clk_cfg to clk_core from the request level" [get_cells u_cfg_port.request_level*] [get_clocks clk_core] \
    "clk_core to clk_cfg from the acknowledge and busy levels" \
      [get_cells {u_regs.acknowledge_level* u_regs.busy_level*}] [get_clocks clk_cfg] \
    "into the changed registers, launched by clk_cfg" [get_clocks clk_cfg] $changed \
    "into the changed registers, launched by clk_core" [get_clocks clk_core] $changed] {
  set handle [open $report a]
  puts $handle "\n== $title"
  close $handle
  report_checks -path_delay max -from $from -to $to -group_path_count 4 -unconstrained {*}$fields >> $report
}
utl::report "Crossing report written to $report"
