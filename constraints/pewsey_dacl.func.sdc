# pewsey_dacl in functional mode (ps, fF)

# Clocks
set core_period 909
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

set cfg_period 5000
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Test pins
# test_mode only takes the reset pins past their synchronizers for scan, so it is off here and in the flow too.
set_case_analysis 0 [get_ports test_mode]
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
# The session and rule macros have a typical view only, so they get 10% where the cells get 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
# The timing views leave every input undriven, since write_timing_model would add the driver's delay to every arc
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 3 [get_ports req_ready]
set_load 6 [get_ports {res_valid res_data}]

# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Lookup request from the parser
set request_inputs [get_ports {req_valid req_data}]
set_input_delay {*}$core_outside -max 360 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 360 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# Result to the policer
set result_outputs [get_ports {res_valid res_data}]
set_output_delay {*}$core_outside -max 450 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Test ports
# Chain 4 runs on clk_cfg. The other top chains and all slice chains run on clk_core.
set core_chains {0 1 2 3 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20}
set core_test_inputs [get_ports [concat scan_en test_mode [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[4]}]

# Resets
# Each reset pin goes only to the asynchronous clear of its own reset synchronizer, and the clk_core one also
# gates req_ready at once. We bound each pin by one period of its own clock and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# Clock crossings
# clk_core and clk_cfg are asynchronous. The register port passes a request level and its held address, data and
# direction to clk_core, and gets back acknowledge and busy levels and held read data. Each level enters a
# dacl_sync synchronizer and the held registers are read only once a synchronized level allows it, so we bound
# these paths by one clk_core period and drop hold. Any other path between the clocks stays timed.
set cfg_to_core [get_cells {u_cfg_port.request_level* u_cfg_port.request_write* u_cfg_port.request_address*
    u_cfg_port.request_data*}]
set_max_delay $core_period -ignore_clock_latency -from $cfg_to_core -to [get_clocks clk_core]
set_false_path -hold -from $cfg_to_core -to [get_clocks clk_core]
set core_to_cfg [get_cells {u_regs.acknowledge_level* u_regs.busy_level* u_regs.read_data*}]
set_max_delay $core_period -ignore_clock_latency -from $core_to_cfg -to [get_clocks clk_cfg]
set_false_path -hold -from $core_to_cfg -to [get_clocks clk_cfg]

# Free scan enable in the flow
# With FREE_SCAN_ENABLE set, scan_en is timed on clk_core but also reaches the clk_cfg registers and clock gates.
# We bound those paths like the crossings.
if {[info exists ::env(FREE_SCAN_ENABLE)]} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_cfg]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_cfg]
}
