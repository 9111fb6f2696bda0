source constraints/grade.tcl

# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells take twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PORT ELECTRICALS
# The driving cell is left out where the slice's timing views are written, so that the top's own driver counts once.
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Each figure is the part of the cycle spent outside the slice, from doc/budgets.rst, for the speed grade
# (constraints/grade.tcl).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lane_inputs [get_ports {cpl_fl_valid cpl_fl_data[*] cpl_nw_valid cpl_nw_data[*]}]
set lane_outputs [get_ports {cpl_fl_ready cpl_nw_ready}]
set cfg_inputs [get_ports {cfg_slice[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_done cfg_error cfg_rdata[*]}]
set post_outputs [get_ports {post_valid post_addr[*] post_data[*] post_mask[*] post_urgent post_irq post_vector[*]}]

set_input_delay {*}$outside -max $slice_budget(lane_in) $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $slice_budget(lane_out) $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

set_input_delay {*}$outside -max $slice_budget(cfg_in) $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $slice_budget(cfg_out) $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

set_input_delay {*}$outside -max $slice_budget(ts_in) [get_ports {ts_value[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ts_value[*]}]

set_input_delay {*}$outside -max $slice_budget(rst_in) [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set_output_delay {*}$outside -max $slice_budget(post_out) $post_outputs
set_output_delay {*}$outside -min 0 $post_outputs
set_input_delay {*}$outside -max $slice_budget(post_ready_in) [get_ports post_ready]
set_input_delay {*}$outside -min 0 [get_ports post_ready]

set_output_delay {*}$outside -max $slice_budget(idle_out) [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# SCAN PORTS
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
