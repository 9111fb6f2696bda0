# LAST VIOLATIONS
# The router can stop with a violation left in a tight spot, such as the narrow gap between two SRAMs. A
# further call goes on from the wires it left. Where that leaves the marker, the wires of the nets that the
# report names are taken out and those nets are routed again, globally and in detail, around the others.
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

for {set round 0} {$round < 3 && [detailed_route_num_drvs] > 0} {incr round} {
    set block [ord::get_db_block]
    set nets [::drc_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
    utl::info FLW 960 "[detailed_route_num_drvs] routing violations left on [llength $nets] nets: $nets"
    if {$round > 0 && [llength $nets] > 0} {
        global_route -start_incremental
        foreach name $nets {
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

# BRANCH WIRES
# The special wiring of the branches becomes ordinary wiring again, which extraction reads.
source flow/cae_top/route/htree.tcl
source flow/cae_top/route/wires.tcl
htree::setup
foreach slice {sw nw se ne} {
    htree::lay_wire $slice
}

# SETUP ECO
# A speed grade mends the last setup misses on the routed database, with the timing of the extracted wires.
# Threshold swaps come first: they keep each cell's footprint and pins, so no wire changes. Where a miss is
# left, the repair may also size and buffer; the changed cells are then legalized, the wires of every net on a
# cell that moved or changed are taken out, and those nets are routed again, globally and in detail.
proc eco_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
    write_spef $::env(RESULTS_DIR)/5_2_eco.spef
    read_spef $::env(RESULTS_DIR)/5_2_eco.spef
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set margin $::env(ECO_SETUP_MARGIN)
    set before [eco_extract]
    repair_timing -setup -sequence vt_swap -setup_margin $margin
    set swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]
    utl::info FLW 972 [format "setup ECO on the routed top: worst slack %.1f ps before, %.1f ps after threshold swaps" $before $swapped]

    # The sizing round runs below ECO_SIZING_BELOW (ps; 0 if unset), so a configuration may go on where the swaps
    # meet timing but leave less than the margin.
    set sizing_below [expr {[info exists ::env(ECO_SIZING_BELOW)] ? $::env(ECO_SIZING_BELOW) : 0}]
    if {$swapped < $sizing_below} {
        set block [ord::get_db_block]
        set old [eco_cells]
        global_route -start_incremental
        repair_timing -setup -setup_margin $margin
        detailed_placement
        set nets {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $old $name] && [dict get $old $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route {*}$::all_args
        set after [eco_extract]
        utl::info FLW 975 [format "setup ECO with sizing: %d nets routed again, worst slack %.1f ps after" [dict size $nets] $after]
    }
}
