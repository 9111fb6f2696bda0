source flow/common/scan.tcl

# Top chain k runs through the spine's chain k into u_slice_sw's scan_in[k], and on through the slices as the
# RTL connects them.
set block [ord::get_db_block]
set first_slice [$block findInst u_slice_sw]
set ends {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    lappend ends [$first_slice findITerm "scan_in\[$k\]"]
}

# A chain that ended on the synchronizer's first stage would read it from a second flop.
scan::stitch [scan::chains [scan::flops] $::env(SCAN_CHAINS)] $ends {*u_sync.stage_1*}
