source constraints/grade.tcl
set clock_period $grade_period

set scan_in_budget 700
set scan_enable_budget 200
set scan_out_budget 250

source constraints/cae_slice.common.sdc

# Unlike the functional SDC, scan_en is left free here: the flow then repairs hold on the shift paths too,
# which sign-off times in shift mode. Its setup is timed there as well, at 10 ns with 2 ns outside, so it is
# false here: at 1 ns the repair otherwise rebuilt the whole scan-enable tree for a path that never runs.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
