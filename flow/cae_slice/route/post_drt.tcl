# LAST VIOLATIONS
# The router can stop with a violation left in a tight spot, such as the narrow gap between two SRAMs. A
# further call goes on from the wires it left. Where that leaves the marker, the wires of the nets that the
# report names are taken out and those nets are routed again, globally and in detail, around the others.
# From the third round on, every net named so far is taken out. In the window-64 slice a marker at the top pins
# of configuration B moved between neighbouring address nets, and only taking them out together cleared it.
proc ::drc_nets {report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets $name
                }
            }
        }
    }
    close $file
    return [lsort -unique $nets]
}

set named {}
for {set round 0} {$round < 4 && [detailed_route_num_drvs] > 0} {incr round} {
    set block [ord::get_db_block]
    set nets [::drc_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
    set named [lsort -unique [concat $named $nets]]
    utl::info FLW 960 "[detailed_route_num_drvs] routing violations left on [llength $nets] nets: $nets"
    if {$round > 0 && [llength $nets] > 0} {
        global_route -start_incremental
        foreach name [expr {$round > 1 ? $named : $nets}] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    detailed_route {*}$::all_args
}

# CONNECTIONS
# Cells added by repair and the tree take their supply pins here, ahead of fill and the final report.
global_connect
