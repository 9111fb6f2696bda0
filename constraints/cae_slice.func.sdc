source constraints/grade.tcl
set clock_period $grade_period

set scan_in_budget 700
set scan_enable_budget 200
set scan_out_budget 250

source constraints/cae_slice.common.sdc

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# With scan_en low every scan flop takes D, so scan_in and scan_out carry no data in this mode. Their setup is
# timed in shift mode, and their hold stays checked here.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
