set level $::env(CHECK_LEVEL)
set failures {}
set lines {}

proc note {text} {
    global lines
    lappend lines $text
}

proc check {condition text} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        note "PASS $text"
    } else {
        note "FAIL $text"
        lappend failures $text
    }
}

# FLOW SETTINGS
# Variables of the level's config.mk, with continuation lines joined. Conditionals that compare a variable with
# a word or with nothing (ifeq or ifneq, with else) follow the values that make exported, so that the check
# reads the settings of the configuration it checks. Any other conditional stops the check.
proc read_config {file} {
    set text [read [open $file]]
    regsub -all {\\\n} $text " " text
    set settings {}
    set stack {}
    set active 1
    foreach line [split $text \n] {
        if {[regexp {^\s*(ifeq|ifneq)\s} $line]} {
            if {![regexp {^\s*(ifeq|ifneq)\s+\(\$\((\w+)\),\s*(\w*)\)\s*$} $line -> kind name word]} {
                error "$file: conditional not understood: $line"
            }
            set value [expr {[info exists ::env($name)] ? $::env($name) : ""}]
            set holds [expr {($value eq $word) == ($kind eq "ifeq")}]
            lappend stack [list $active $holds]
            set active [expr {$active && $holds}]
        } elseif {[regexp {^\s*else\s*$} $line]} {
            lassign [lindex $stack end] outer holds
            set stack [lreplace $stack end end [list $outer [expr {!$holds}]]]
            set active [expr {$outer && !$holds}]
        } elseif {[regexp {^\s*endif\s*$} $line]} {
            set active [lindex $stack end 0]
            set stack [lrange $stack 0 end-1]
        } elseif {$active && [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    if {[llength $stack] > 0} {
        error "$file: conditional without endif"
    }
    return $settings
}
set config [read_config flow/$level/config.mk]

# DESIGN
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# A DEF holds no core area, and its rows stop at the SRAM halos, so the core is the die less the flow's margin.
set margin [expr {round([dict get $config [expr {$level eq "cae_slice" ? "SLICE_MARGIN" : "TOP_MARGIN"}]] * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

proc plain {name} {
    string map {\\ ""} $name
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
        lappend cells $inst
    }
}

# ROUTING LAYERS
set top_layer [expr {$level eq "cae_slice" ? "M5" : "M7"}]
check {[dict get $config MAX_ROUTING_LAYER] eq $top_layer} "routing layers end at $top_layer in the flow settings"
set tech [[ord::get_db] getTech]
set highest 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
check {$highest <= [[$tech findLayer $top_layer] getRoutingLevel]} "signal pins lie on $top_layer or below"

# PIN SIDES
proc pins {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

proc pins_within {patterns side low high} {
    global die dbu
    set bad {}
    set bterms [pins $patterns]
    foreach bterm $bterms {
        lassign [$bterm getFirstPinLocation] ok x y
        set along [expr {$side in {west east} ? $y : $x}]
        set edge [dict get [list west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]] $side]
        set across [expr {$side in {west east} ? $x : $y}]
        if {!$ok || abs($across - $edge) > $dbu || $along < $low || $along > $high} {
            lappend bad [$bterm getName]
        }
    }
    if {[llength $bterms] == 0} {
        return "no pins"
    }
    return [lrange $bad 0 4]
}

set height [$die yMax]
set width [$die xMax]
if {$level eq "cae_slice"} {
    set middle [expr {$height / 2}]
    set tolerance [expr {round(2.0 * $dbu)}]
    foreach {group patterns} {
        completion {cpl_*} configuration {cfg_*} timestamp {ts_value*} reset {rst_n} scan {scan_*}
    } {
        set bad [pins_within $patterns west 0 $middle]
        check {$bad eq ""} "$group pins in the south half of the west edge $bad"
    }
    foreach {group patterns} {post {post_*} idle {idle}} {
        set bad [pins_within $patterns west $middle $height]
        check {$bad eq ""} "$group pins in the north half of the west edge $bad"
    }
    set bad [pins_within clk west [expr {$middle - $tolerance}] [expr {$middle + $tolerance}]]
    check {$bad eq ""} "clk within 2 um of the middle of the west edge"
} else {
    foreach {group patterns} {
        clock {clk} reset {rst_n} flash {fl_*} network {nw_*} bus {ahb_*} scan {scan_*}
    } {
        set bad [pins_within $patterns south 0 $width]
        check {$bad eq ""} "$group pins on the south edge $bad"
    }
    foreach {group patterns} {posting {post_*} interrupt {irq_*}} {
        set bad [pins_within $patterns north 0 $width]
        check {$bad eq ""} "$group pins on the north edge $bad"
    }
}

# UTILIZATION
# Standard cells (taps and fill left out) and macros over the core. The flow sizes the core for 52% at the
# floorplan; port buffers and repair in placement add up to 3 points.
if {$level eq "cae_slice"} {
    set area 0.0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
    set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
    set utilization [expr {100.0 * $area / $core_area}]
    set target [expr {100.0 * [dict get $config SLICE_UTILIZATION]}]
    check {$target == 52.0} "the flow sizes the core for 52% utilization"
    check {$utilization >= 51.0 && $utilization <= 55.0} [format "utilization %.2f%% within 51%% to 55%%" $utilization]
}

# MACROS
if {$level eq "cae_slice"} {
    set halo [expr {round([dict get $config SRAM_HALO] * $dbu)}]
    proc column_of {patterns} {
        global macros
        set column {}
        foreach pattern $patterns {
            set found {}
            foreach inst $macros {
                if {[string match $pattern [plain [$inst getName]]]} {
                    lappend found $inst
                }
            }
            check {[llength $found] == 1} "one SRAM matches $pattern"
            lappend column [lindex $found 0]
        }
        return $column
    }
    set column [column_of [dict get $config SRAM_COLUMN]]
    set pairs {}
    if {[dict exists $config SRAM_PAIRS]} {
        set pairs [column_of [dict get $config SRAM_PAIRS]]
    }
    set depth [expr {[info exists ::env(WINDOW_DEPTH)] ? $::env(WINDOW_DEPTH) : ""}]
    if {$depth eq "16"} {
        set named [llength [lsort -unique $column]]
        check {[llength $macros] == 5 && $named == 5 && [llength $pairs] == 0} \
            "five SRAMs, all in the column ($named named, [llength $macros] placed)"
    } elseif {$depth ne ""} {
        set expected [expr {$depth / 8 + 3}]
        set named [llength [lsort -unique [concat $column $pairs]]]
        check {[llength $macros] == $expected && $named == $expected && [llength $column] == 7 && [llength $pairs] == 4} \
            "$expected SRAMs, [llength $column] in column A and [llength $pairs] in the end pairs (7 and 4)"
    } else {
        check {[llength $macros] == 7} "seven SRAMs"
    }
    # Each SRAM stands at least SRAM_GAP below the one above it, with its pins on the M4 tracks.
    set gap [expr {round([dict get $config SRAM_GAP] * $dbu)}]
    set track [expr {round(0.048 * $dbu)}]
    set east [$core xMax]
    set above ""
    foreach inst $column {
        set name [plain [$inst getName]]
        set box [$inst getBBox]
        check {[$inst getOrient] eq "R0"} "$name in R0"
        if {$above eq ""} {
            check {[$box yMax] <= [$core yMax]} "$name within the core"
        } else {
            set space [expr {[$above yMin] - [$box yMax]}]
            check {$space >= $gap} [format "%s %.3f um below the SRAM above it, at least %.3f" $name [um $space] [um $gap]]
        }
        check {[$box yMin] % $track == 0} "$name on an M4 track"
        check {abs([$box xMax] - $east) <= round(0.5 * $dbu)} "$name flush with the east edge of the core"
        set above $box
    }

    # SPLIT COLUMN
    # At 16 the first SRAM_COLUMN_NORTH SRAMs, the tags, hang from the north edge of the core and the others stand
    # on its south edge, each group closed to the SRAM_GAP on M4 tracks, so that the east edge is open to the
    # logic between them. Outline A keeps release 1.0's core width and outline B its core height.
    if {[dict exists $config SRAM_COLUMN_NORTH]} {
        set count [dict get $config SRAM_COLUMN_NORTH]
        set north [lrange $column 0 [expr {$count - 1}]]
        set south [lrange $column $count end]
        set masters [lmap inst $north { [$inst getMaster] getName }]
        check {[llength $north] == 2 && [lsort -unique $masters] eq "fakeram_256x64"} \
            "the north group holds the two tags ([join [lmap inst $north { plain [$inst getName] }] {, }])"
        set masters [lmap inst $south { [$inst getMaster] getName }]
        check {[llength $south] == 3 && "fakeram_256x64" ni $masters} \
            "the south group holds the three narrow SRAMs ([join [lmap inst $south { plain [$inst getName] }] {, }])"
        set top [$core yMax]
        set first [[lindex $north 0] getBBox]
        check {[$first yMax] <= $top && $top - [$first yMax] < $track} \
            [format "%s hangs from the north edge of the core, %.3f um below it" [plain [[lindex $north 0] getName]] \
                [um [expr {$top - [$first yMax]}]]]
        set last [[lindex $column end] getBBox]
        check {[$last yMin] >= [$core yMin] && [$last yMin] - [$core yMin] < $track} \
            [format "%s stands on the south edge of the core, %.3f um above it" [plain [[lindex $column end] getName]] \
                [um [expr {[$last yMin] - [$core yMin]}]]]
        foreach group [list $north $south] {
            for {set k 1} {$k < [llength $group]} {incr k} {
                set space [expr {[[[lindex $group [expr {$k - 1}]] getBBox] yMin] - [[[lindex $group $k] getBBox] yMax]}]
                check {$space < $gap + $track} [format "%s closed up to the SRAM above it, %.3f um apart" \
                    [plain [[lindex $group $k] getName]] [um $space]]
            }
        }
        set open [expr {[[[lindex $north end] getBBox] yMin] - [[[lindex $south 0] getBBox] yMax] - 2 * $halo}]
        check {$open > 0} [format "east edge open to the logic over %.3f um between the groups, halos excluded" [um $open]]
        set outline [expr {[info exists ::env(WINDOW16_OUTLINE)] ? $::env(WINDOW16_OUTLINE) : ""}]
        if {$outline eq "A"} {
            check {abs([um [$core dx]] - [dict get $config SLICE_CORE_WIDTH]) < 0.001 && [dict get $config SLICE_CORE_WIDTH] == 64.368} \
                [format "outline A: core width %.3f um, release 1.0's 64.368" [um [$core dx]]]
        } else {
            check {abs([um [$core dy]] - [dict get $config SLICE_CORE_HEIGHT]) < 0.001 && [dict get $config SLICE_CORE_HEIGHT] == 209.52} \
                [format "outline B: core height %.3f um, release 1.0's 209.520" [um [$core dy]]]
        }
    }

    # END PAIRS
    # Two tags stand back to back at each end of column A, level with its end tag. The western one (R0) faces the
    # logic, the eastern one (MY) the end channel that it shares with the end tag. The floorplan rounds the channel's
    # width up to the 0.432 um grid and then snaps the tag to the grid, so one step more than the rounded width is
    # allowed. Nets are counted in the DEF at hand, where placement repair may have added a few on the tags' pins.
    if {[llength $pairs] == 4} {
        proc bank {inst} {
            if {[regexp {g_bank\[(\d+)\]} [plain [$inst getName]] -> number]} {
                return $number
            }
            return -1
        }
        proc signal_nets {insts} {
            set nets {}
            foreach inst $insts {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
                    dict set nets [$net getName] 1
                }
            }
            return [dict size $nets]
        }
        proc inside {box west south east north} {
            expr {[$box xMax] > $west && [$box xMin] < $east && [$box yMax] > $south && [$box yMin] < $north}
        }

        set grid [expr {round(0.432 * $dbu)}]
        set density [expr {[dict get $config SRAM_CHANNEL_RATIO] * [dict get $config SRAM_CHANNEL_TRACKS]}]
        set channel_margin [dict get $config SRAM_CHANNEL_MARGIN]
        set tags {}
        foreach inst $column {
            if {[bank $inst] >= 0} {
                lappend tags $inst
            }
        }
        set ends [list north [lindex $column 0] [lindex $tags 1] [lrange $pairs 0 1] \
            south [lindex $column end] [lindex $tags end-1] [lrange $pairs 2 3]]
        set middle_low [$core yMin]
        set middle_high [$core yMax]
        foreach {end partner neighbour pair} $ends {
            lassign $pair west_tag east_tag
            set west_name [plain [$west_tag getName]]
            set east_name [plain [$east_tag getName]]
            set partner_name [plain [$partner getName]]
            set west_box [$west_tag getBBox]
            set east_box [$east_tag getBBox]
            set partner_box [$partner getBBox]

            check {[$west_tag getOrient] eq "R0"} "$west_name in R0, pins facing the logic"
            check {[$east_tag getOrient] eq "MY"} "$east_name in MY, pins facing the $end end channel"
            check {[$west_box yMin] == [$partner_box yMin] && [$east_box yMin] == [$partner_box yMin] &&
                [$west_box yMax] == [$partner_box yMax] && [$east_box yMax] == [$partner_box yMax]} \
                [format "%s and %s level with %s at y %.3f um" $west_name $east_name $partner_name [um [$partner_box yMin]]]
            set joint [expr {[$east_box xMin] - [$west_box xMax]}]
            check {$joint >= 0 && $joint <= $grid} \
                [format "%s and %s back to back, %.3f um apart, at most 0.432" $west_name $east_name [um $joint]]
            check {[$west_box xMin] - $halo >= [$core xMin]} "$west_name and its halo within the core"

            # End channel
            set nets [signal_nets [list $east_tag $partner]]
            set least [expr {max($nets / $density * $channel_margin, 8.0)}]
            set most [expr {ceil($least / 0.432 - 1e-6) * 0.432 + 0.432}]
            set channel [um [expr {[$partner_box xMin] - [$east_box xMax]}]]
            check {$channel >= $least - 1e-6 && $channel <= $most + 1e-6} \
                [format "%s end channel of %.3f um between %s and %s for %d nets, %.3f to %.3f um" \
                    $end $channel $east_name $partner_name $nets $least $most]
            check {[bank $partner] >= 0 && [bank $east_tag] == [bank $partner] + 4} \
                "fold partners across the $end end channel (banks [bank $partner] and [bank $east_tag])"
            check {[bank $neighbour] >= 0 && [bank $west_tag] == [bank $neighbour] + 4} \
                "banks [bank $neighbour] and [bank $west_tag] side by side at the $end end\
                ([plain [$neighbour getName]] in column A, $west_name in the pair)"

            # End band
            set low [expr {min([$west_box yMin], [$east_box yMin])}]
            set high [expr {max([$west_box yMax], [$east_box yMax])}]
            set west [expr {[$west_box xMin] - $halo}]
            set east [$core xMax]
            if {$end eq "north"} {
                set south [expr {$low - $halo}]
                set north [$core yMax]
                set middle_high $south
            } else {
                set south [$core yMin]
                set north [expr {$high + $halo}]
                set middle_low $north
            }
            set covered 0
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= $west &&
                    [$box yMin] <= $south && [$box xMax] >= $east && [$box yMax] >= $north} {
                    set covered 1
                }
            }
            check {$covered} [format "%s end band, x %.3f to %.3f um and y %.3f to %.3f um, under a placement blockage" \
                $end [um $west] [um $east] [um $south] [um $north]]
            set rows 0
            foreach row [$block getRows] {
                incr rows [inside [$row getBBox] $west $south $east $north]
            }
            check {$rows == 0} "no row reaches into the $end end band ($rows found)"
            set crowd 0
            foreach inst $cells {
                incr crowd [inside [$inst getBBox] $west $south $east $north]
            }
            check {$crowd == 0} "no cell in the $end end band, channel included ($crowd found)"
        }

        # Open middle: column A alone between the end bands, with its narrow SRAMs facing the logic.
        set strays {}
        foreach inst $macros {
            if {$inst ni $column && [inside [$inst getBBox] [$core xMin] $middle_low [$core xMax] $middle_high]} {
                lappend strays [plain [$inst getName]]
            }
        }
        check {[llength $strays] == 0} [format "only column A between the end bands, y %.3f to %.3f um (%s)" \
            [um $middle_low] [um $middle_high] [expr {[llength $strays] ? [join $strays {, }] : "no other SRAM"}]]
        foreach inst $column {
            if {[bank $inst] >= 0} continue
            set box [$inst getBBox]
            set blocked 0
            foreach other $macros {
                set other_box [$other getBBox]
                if {$other ne $inst && [$other_box xMax] <= [$box xMin] &&
                    [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                    incr blocked
                }
            }
            check {[$box yMin] >= $middle_low && [$box yMax] <= $middle_high && [$inst getOrient] eq "R0" && $blocked == 0} \
                [format "%s in the open middle at y %.3f to %.3f um, in R0 with no SRAM west of it" \
                    [plain [$inst getName]] [um [$box yMin]] [um [$box yMax]]]
        }
    }

    # Keep-outs: no standard cell within the halo west, north and south of an SRAM.
    set intruders 0
    foreach inst $cells {
        set cell [$inst getBBox]
        foreach sram [concat $column $pairs] {
            set box [$sram getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] &&
                [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                incr intruders
                break
            }
        }
    }
    check {$intruders == 0} "no cell within the SRAM keep-outs ($intruders found)"
} else {
    set orients {u_slice_se R0 u_slice_sw MY u_slice_ne MX u_slice_nw R180}
    set slices {}
    foreach {name orient} $orients {
        set inst [$block findInst $name]
        check {$inst ne "NULL"} "$name is placed"
        if {$inst eq "NULL"} continue
        dict set slices $name [$inst getBBox]
        check {[$inst getOrient] eq $orient} "$name in $orient"
    }
    if {[dict size $slices] == 4} {
        set centre [expr {[$die xMax] / 2}]
        check {[[dict get $slices u_slice_sw] xMax] < $centre && [[dict get $slices u_slice_nw] xMax] < $centre} \
            "u_slice_sw and u_slice_nw stand west of the spine"
        check {[[dict get $slices u_slice_se] xMin] > $centre && [[dict get $slices u_slice_ne] xMin] > $centre} \
            "u_slice_se and u_slice_ne stand east of the spine"
        foreach {south north} {u_slice_sw u_slice_nw u_slice_se u_slice_ne} {
            set channel [um [expr {[[dict get $slices $north] yMin] - [[dict get $slices $south] yMax]}]]
            check {$channel >= 0 && $channel <= 12.0} [format "channel of %.2f um between %s and %s, at most 12" \
                $channel $south $north]
        }
        set spine [um [expr {[[dict get $slices u_slice_se] xMin] - [[dict get $slices u_slice_sw] xMax]}]]
        check {$spine >= 30.0 && $spine <= 50.0} [format "spine strip of %.2f um, about 40" $spine]
    }
}

# SCAN
# Each chain is traced from its scan_in port through the SI pins, and the buffers and inverters that repair put on the
# way, to a lockup latch.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend loads {*}[chain_loads [$pin getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set chains [dict get $config SCAN_CHAINS]
check {$chains == 8} "the flow stitches eight chains"
set on_chain {}
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set lockup ""
    while {$net ne "NULL" && $lockup eq ""} {
        set next "NULL"
        foreach iterm [chain_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match DLLx1* $master] && $pin eq "D"} {
                set lockup $inst
            } elseif {[string match SDFH* $master] && $pin eq "SI"} {
                incr length
                dict set on_chain [$inst getName] $k
                set next [[$inst findITerm QN] getNet]
            }
        }
        set net $next
    }
    lappend lengths $length
    check {$lockup ne ""} "chain $k ends in a DLLx1 lockup latch after $length flops"
}
set flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
        check 0 "[plain [$inst getName]] is a flop without scan"
    }
}
check {[dict size $on_chain] == $flops} "all $flops scan flops are on a chain ([dict size $on_chain] found)"
if {$flops > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check {$spread <= 1} "chains balanced to one flop ($lengths)"
}

# RESULT
# Every check is written to CHECK_LOG, and any failure exits 1.
set out [open $::env(CHECK_LOG) w]
puts $out [join $lines \n]
puts $out [expr {[llength $failures] ? "FLOORPLAN CHECK FAILED: [llength $failures] of [llength $lines]" : "FLOORPLAN CHECK PASSED: [llength $lines] checks"}]
close $out
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [join $failures {; }]"
    exit 1
}
