# dacl_slice in functional mode, for its timing views (ps, fF)

# Clock
set core_period 909
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test pins
# Scan shift is off in this mode. The flow sets FREE_SCAN_ENABLE to leave scan_en free, so that the same file
# also gets the shift paths repaired for hold.
if {![info exists ::env(FREE_SCAN_ENABLE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The rule banks have a typical view only, so they get 10% where the cells get 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
# No input has a driving cell here: write_timing_model counts a port's driver into each of its arcs, which would
# put the BUFx2's delay into the slice's input timing on top of the top's own drivers. The views state the top's
# slew budget instead, as a 100 ps max_transition on every data input (flow/scripts/phys/views.tcl).
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Row commands and rule staging
# The top's issue register sits beside these pins and the slice keeps its logic ahead of its registers short,
# so each side gets 550 ps of the cycle. The reset comes retimed from the top's synchronizer.
set command_inputs [get_ports {cmd_* reg_valid reg_word reg_wdata rst_core_n}]
set_input_delay {*}$outside -max 550 $command_inputs
# The top's registers and spine deliver these inputs at least 20 ps after the slice's mean clock arrival at FF
# over all four copies, so the slice pads hold only beyond that
set_input_delay {*}$outside -min 20 $command_inputs

# Responses and read-back
set response_outputs [get_ports {rsp_* reg_rdata}]
set_output_delay {*}$outside -max 550 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
