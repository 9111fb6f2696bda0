source constraints/grade.tcl

# CLOCK
# The slices' clocks come from the root clock gates of wake_control and follow clk through them.
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set flash_inputs [get_ports {fl_valid fl_data[*]}]
set network_inputs [get_ports {nw_valid nw_data[*]}]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set host_inputs [get_ports {post_ready irq_ready}]
set host_outputs [get_ports {post_valid post_addr[*] post_data[*] post_mask[*] irq_valid irq_vector[*]}]

set_input_delay {*}$outside -max 550 $flash_inputs
set_input_delay {*}$outside -min 0 $flash_inputs
set_output_delay {*}$outside -max 550 [get_ports fl_ready]
set_output_delay {*}$outside -min 0 [get_ports fl_ready]

set_input_delay {*}$outside -max 450 $network_inputs
set_input_delay {*}$outside -min 0 $network_inputs
set_output_delay {*}$outside -max 450 [get_ports nw_ready]
set_output_delay {*}$outside -min 0 [get_ports nw_ready]

set_input_delay {*}$outside -max 400 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 400 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

set_input_delay {*}$outside -max 500 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 500 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# RESET
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asynchronous at the pin and goes straight to the two-flop synchronizer, so its path is bounded to
# one period from the pin, whatever the clock latency.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_reset.u_sync.stage_1*/D}]
# The synchronizer's first stage may take rst_n at any edge, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
