source flow/common/scan.tcl

set block [ord::get_db_block]
set ends {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    lappend ends [$block findBTerm "scan_out\[$k\]"]
}
scan::stitch [scan::chains [scan::flops] $::env(SCAN_CHAINS)] $ends
