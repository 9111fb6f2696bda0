source flow/common/scan.tcl
scan::swap
