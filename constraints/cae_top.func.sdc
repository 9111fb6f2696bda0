source constraints/grade.tcl
set clock_period $grade_period

set scan_in_budget 100
set scan_enable_budget 200
set scan_out_budget 100

source constraints/cae_top.common.sdc

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# With scan_en low every scan flop takes D, so the scan hops into the slices and out to scan_out carry no data
# in this mode. Their setup is timed in shift mode, and their hold stays checked here.
set_false_path -setup -to [get_pins {u_slice_*/scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# SPEED GRADE
if {$grade ne ""} {
    # The hop from scan_in across the spine to the first flop of each chain likewise carries no data here,
    # and at 909 ps it no longer fits the 100 ps budget. Its setup is timed in shift mode, its hold here.
    set_false_path -setup -from [get_ports {scan_in[*]}]
}
