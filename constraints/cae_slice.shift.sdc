set clock_period 10000

set scan_in_budget 6000
set scan_enable_budget 2000
set scan_out_budget 2000

source constraints/cae_slice.common.sdc

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
