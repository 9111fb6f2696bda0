source constraints/grade.tcl
set clock_period $grade_period

set scan_in_budget 100
set scan_enable_budget 200
set scan_out_budget 100

source constraints/cae_top.common.sdc

# Unlike the functional SDC, scan_en is left free here: the flow then repairs hold on the shift paths too,
# which sign-off times in shift mode at 10 ns. Shift setup is false here, since at 1 ns the repair would rebuild
# the scan-enable tree and the scan hops for paths that only run at the tester's rate.
set_false_path -setup -from [get_ports scan_en]
# The window-16 top keeps the setup of the hop from scan_in to the first flop of each chain, which the
# functional SDC times at 1.0 GHz. On outline A, with it false here, the repair strung 19 BUFx2 along chain 5's
# 300 um hop, and flat timing read that hop 66 ps late.
if {![info exists ::env(TOP_SCAN_IN_SETUP)]} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
}
set_false_path -setup -to [get_ports {scan_out[*]}]
set_false_path -setup -to [get_pins {u_slice_*/scan_in[*]}]
