namespace eval scan {}

proc scan::port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 910 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan::is_tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# SWAP
# The twin has two more pins, which swapMaster refuses, so it is a new instance that takes the flop's nets,
# place and name.
proc scan::replace {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master "${name}_scan"]
    if {$twin eq "NULL"} {
        utl::error FLW 911 "no scan twin for $name"
    }
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    return $twin
}

proc scan::swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan::port_net scan_en]
    set swapped 0
    set gates 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> size vt]} {
            set twin [scan::replace $inst [$db findMaster SDFHx${size}_ASAP7_75t_$vt]]
            [$twin findITerm SE] connect $enable
            incr swapped
        } elseif {[string match ICG* $name]} {
            # Clock gates that synthesis inferred have their test enable tied low, and every clock must run in shift.
            set test [$inst findITerm SE]
            set net [$test getNet]
            if {$net eq "NULL" || [scan::is_tied_low $net]} {
                $test connect $enable
                incr gates
            }
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
            utl::error FLW 912 "[$inst getName] is a $name, which has no scan twin"
        }
    }
    utl::info FLW 913 "Scan: $swapped flops swapped for their scan twins, $gates clock gates enabled by scan_en."
    scan::sweep_ties
}

# A tie cell left without loads is removed, with its net.
proc scan::sweep_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isOutputSignal]} continue
            if {$net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

# ORDER
# Flops are cut into equal groups by height, one group a chain. In each group the lower half runs east and
# the upper half back west, so that every chain starts and ends near the west edge, where the ports are.
proc scan::chains {flops count} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
    set total [llength $placed]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set group [lrange $placed $first $last]
        set half [expr {[llength $group] / 2}]
        set east [lsort -integer -increasing -index 1 [lrange $group 0 [expr {$half - 1}]]]
        set west [lsort -integer -decreasing -index 1 [lrange $group $half end]]
        lappend chains [lmap entry [concat $east $west] { lindex $entry 0 }]
    }
    return $chains
}

# STITCH
# ASAP7's scan flops have only QN, so a chain inverts at every stage. Each chain runs from its scan_in port through its flops and a lockup latch, clocked like the last flop, to
# its end: a port or an instance pin, given as a dbBTerm or a dbITerm.
proc scan::stitch {chains ends {no_end_pattern ""}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [$db findMaster DLLx1_ASAP7_75t_R]
    set k 0
    foreach chain $chains end $ends {
        if {$no_end_pattern ne "" && [string match $no_end_pattern [[lindex $chain end] getName]]} {
            set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        }
        set previous [scan::port_net "scan_in\[$k\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${k}_[$inst getId]"]
                [$inst findITerm QN] connect $previous
            }
        }
        set last [lindex $chain end]
        set lockup [odb::dbInst_create $block $latch "scan_lockup_$k"]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
        lassign [$last getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED

        set out [scan::free_net $end "scan_out_$k"]
        [$lockup findITerm Q] connect $out
        utl::info FLW 914 "Scan chain $k: [llength $chain] flops, [[lindex $chain 0] getName] to [$last getName]."
        incr k
    }
    scan::sweep_ties
}

# The net at a chain's end, cut from whatever drove it before (the RTL ties scan_out low).
proc scan::free_net {end name} {
    set block [ord::get_db_block]
    set net [$end getNet]
    if {[string match *ITerm* [$end getTypeName]] || $net eq "NULL"} {
        if {$net ne "NULL"} {
            $end disconnect
        }
        set net [odb::dbNet_create $block $name]
        $end connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        if {![string match TIE* [[$driver getMaster] getName]]} {
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    $pin disconnect
                }
            }
            odb::dbInst_destroy $driver
        }
    }
    return $net
}

# Flops of the block, in database order.
proc scan::flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}
