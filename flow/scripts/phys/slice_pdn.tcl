# Slice power grid, with its supply pins on M6
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/keepouts.tcl
load_stage 2_pins.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The via stacks from the rails to the M5 straps leave an M3 pad under each strap's centre. Both centres sit on M3
# tracks (36 nm pitch, 9 nm from the core's edge), 6 tracks apart: with the centres between tracks, the router
# stood at one spacing or short on M3 beside a VDD stack for dozens of passes.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 -offset 0.297
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M5 straps cross the banks and take their M4 supply pins
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# No cell under the M5 straps and their via stacks (keepouts.tcl). PHYS_STRAP_KEEPOUT names the layer and the
# clearance in um on each side; the keep-outs stay until the rows are filled.
if {[info exists ::env(PHYS_STRAP_KEEPOUT)] && $::env(PHYS_STRAP_KEEPOUT) ne ""} {
  lassign $::env(PHYS_STRAP_KEEPOUT) layer clearance
  utl::report "[llength [strap_keepouts $layer $clearance]] placement keep-outs over the $layer straps"
}

write_db $results/2_pdn.odb
