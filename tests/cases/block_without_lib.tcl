# The views' block Liberty check must fail on a design whose block instance has no Liberty cell: one session macro,
# linked with the cells' Liberty and the macro's LEF but not its Liberty (check-views-bad)
source flow/scripts/phys/load.tcl
read_libraries tt
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog tests/cases/block_without_lib.v
link_design block_without_lib
check_block_libraries
