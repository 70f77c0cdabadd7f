# dacl_slice in scan shift (ps, fF)

# Clock
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test pins
# Shift mode holds scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The rule banks have a typical view only, so they get 10% where the cells get 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
# The top drives every data input with at most 100 ps of slew at SS, which setup assumes: a BUFx2 into 12 fF of
# wire beside the pin gives that. Hold sees the BUFx2 alone, about 10 ps at FF, the least that the top delivers.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -max -wire_load 12 [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
# The top's registers and spine drive the command inputs in shift as in function, at least 20 ps after the slice's
# mean clock arrival at FF
set_input_delay {*}$outside -min 20 [get_ports {cmd_* reg_valid reg_word reg_wdata rst_core_n}]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
