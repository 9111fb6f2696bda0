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
# Variables of the level's config.mk, with continuation lines joined. Conditionals on a variable being empty
# (ifeq or ifneq against nothing, with else) follow the values that make exported, so that the check reads the
# settings of the configuration it checks. Any other conditional stops the check.
proc read_config {file} {
    set text [read [open $file]]
    regsub -all {\\\n} $text " " text
    set settings {}
    set stack {}
    set active 1
    foreach line [split $text \n] {
        if {[regexp {^\s*(ifeq|ifneq)\s} $line]} {
            if {![regexp {^\s*(ifeq|ifneq)\s+\(\$\((\w+)\),\s*\)\s*$} $line -> kind name]} {
                error "$file: conditional not understood: $line"
            }
            set value [expr {[info exists ::env($name)] ? $::env($name) : ""}]
            set holds [expr {($value eq "") == ($kind eq "ifeq")}]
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
    # A core sized by its logic strip (SLICE_STRIP) is wider, so only the upper bound holds there.
    if {[dict exists $config SLICE_STRIP]} {
        check {$utilization <= 55.0} [format "utilization %.2f%% at most 55%%, the width set by SLICE_STRIP" $utilization]
    } else {
        check {$utilization >= 51.0 && $utilization <= 55.0} [format "utilization %.2f%% within 51%% to 55%%" $utilization]
    }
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
    set column_b {}
    if {[dict exists $config SRAM_COLUMN_B]} {
        set column_b [column_of [dict get $config SRAM_COLUMN_B]]
    }
    if {[info exists ::env(WINDOW_DEPTH)] && $::env(WINDOW_DEPTH) ne ""} {
        set expected [expr {$::env(WINDOW_DEPTH) / 8 + 3}]
        check {[llength $macros] == $expected && [llength $column] + [llength $column_b] == $expected} \
            "$expected SRAMs, [llength $column] in column A and [llength $column_b] in column B"
        check {[llength $column_b] > 0} "the derivative has a column B"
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

    # Column B: the same order, gaps and tracks, in R0 so that its pins face west, with one east edge.
    if {[llength $column_b] > 0} {
        set above ""
        set back [[[lindex $column_b 0] getBBox] xMax]
        set low [$core yMax]
        set high [$core yMin]
        set west [$core xMax]
        set east_b [$core xMin]
        foreach inst $column_b {
            set name [plain [$inst getName]]
            set box [$inst getBBox]
            check {[$inst getOrient] eq "R0"} "$name in R0, pins facing west"
            if {$above eq ""} {
                check {[$box yMax] <= [$core yMax]} "$name within the core"
            } else {
                set space [expr {[$above yMin] - [$box yMax]}]
                check {$space >= $gap} [format "%s %.3f um below the SRAM above it, at least %.3f" $name [um $space] [um $gap]]
            }
            check {[$box yMin] % $track == 0} "$name on an M4 track"
            check {[$box xMax] == $back} [format "%s east edge at %.3f um, column B's at %.3f" $name [um [$box xMax]] [um $back]]
            check {[$box xMin] - $halo >= [$core xMin]} "$name and its halo within the core"
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
            set west [expr {min($west, [$box xMin])}]
            set east_b [expr {max($east_b, [$box xMax])}]
            set above $box
        }

        # Logic strip: from the core's west edge to column B's halo, as wide as SLICE_STRIP and at most 1 um more.
        if {[dict exists $config SLICE_STRIP]} {
            set strip [um [expr {$west - $halo - [$core xMin]}]]
            set wanted [dict get $config SLICE_STRIP]
            check {$strip >= $wanted && $strip <= $wanted + 1.0} \
                [format "logic strip of %.3f um west of column B, SLICE_STRIP %.1f to 1 um more" $strip $wanted]
        }

        # Channel: from column B's east edge to the west edge of the SRAMs of column A beside it.
        set front [$core xMax]
        set behind {}
        set mouths {south {} north {}}
        foreach inst $column {
            set box [$inst getBBox]
            if {[$box yMax] > $low && [$box yMin] < $high} {
                set front [expr {min($front, [$box xMin])}]
                lappend behind $inst
            } elseif {[$box yMax] <= $low} {
                dict lappend mouths south $inst
            } else {
                dict lappend mouths north $inst
            }
        }
        set channel [um [expr {$front - $east_b}]]
        check {$channel >= 8.0 && $channel >= [dict get $config SRAM_CHANNEL]} \
            [format "channel of %.3f um between the columns, at least 8 and SRAM_CHANNEL" $channel]

        # Passages: column B centred, with equal passages of at least 60 um at both ends.
        set south [um [expr {$low - [$core yMin]}]]
        set north [um [expr {[$core yMax] - $high}]]
        check {$south >= 60.0 && $north >= 60.0 && abs($north - $south) <= 0.5} \
            [format "passages of %.3f um (south) and %.3f um (north), at least 60 and equal within 0.5" $south $north]

        # Behind column B: at most three tags and one configuration SRAM, and never the queue-state register file.
        # The register file and a tag stand at one passage, a configuration SRAM and a tag at the other.
        set kinds {}
        foreach inst $behind {
            dict lappend kinds [[$inst getMaster] getName] [plain [$inst getName]]
        }
        set tags [expr {[dict exists $kinds fakeram_256x64] ? [llength [dict get $kinds fakeram_256x64]] : 0}]
        set configs [expr {[dict exists $kinds fakeram_32x46] ? [llength [dict get $kinds fakeram_32x46]] : 0}]
        set files [expr {[dict exists $kinds fakeregfile_32x46] ? [llength [dict get $kinds fakeregfile_32x46]] : 0}]
        check {$tags <= 3 && $configs <= 1 && $files == 0} \
            "behind column B: $tags tags, $configs configuration SRAMs, $files register files (at most 3, 1, 0)"
        set ends {}
        foreach side {south north} {
            set masters [lmap inst [dict get $mouths $side] { [$inst getMaster] getName }]
            set has_tag [expr {"fakeram_256x64" in $masters}]
            set has_config [expr {"fakeram_32x46" in $masters}]
            set has_file [expr {"fakeregfile_32x46" in $masters}]
            dict set ends $side [expr {$has_tag ? ($has_file ? "file" : ($has_config ? "config" : "tag")) : "none"}]
        }
        check {[lsort [dict values $ends]] eq {config file}} \
            "a tag with the register file at one passage and with a configuration SRAM at the other ($ends)"

        # Routing obstructions close the gaps inside column B on M2 and M4, the layers that cross it.
        set stack [lsort -integer -index 1 [lmap inst $column_b { list $inst [[$inst getBBox] yMin] }]]
        foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
            set bottom [[[lindex $lower 0] getBBox] yMax]
            set top [[[lindex $upper 0] getBBox] yMin]
            set closed {}
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box yMin] <= $bottom && [$box yMax] >= $top && [$box xMax] >= $east_b &&
                    [$box xMin] <= $west + round(0.5 * $dbu)} {
                    lappend closed [[$box getTechLayer] getName]
                }
            }
            set name [plain [[lindex $upper 0] getName]]
            check {"M2" in $closed && "M4" in $closed} "the gap below $name is closed on M2 and M4 ([lsort -unique $closed])"
        }

        # No standard cell in column B's span between its west edge and column A.
        set crowd 0
        foreach inst $cells {
            set cell [$inst getBBox]
            if {[$cell xMax] > $west && [$cell xMin] < $front && [$cell yMax] > $low - $halo && [$cell yMin] < $high + $halo} {
                incr crowd
            }
        }
        check {$crowd == 0} "no cell in column B or the channel ($crowd found)"
    }

    # Keep-outs: no standard cell within the halo west, north and south of an SRAM.
    set intruders 0
    foreach inst $cells {
        set cell [$inst getBBox]
        foreach sram [concat $column $column_b] {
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
