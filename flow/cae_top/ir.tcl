# INPUTS
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(IR_DIR)
file mkdir $out_dir

# The standard cells take their power from the timer at its default activity, with the clock at 1 GHz.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]

# RESISTANCE
# Ohms a square from the platform's per-micron figures at each layer's least width, and ohms a cut for the
# vias. M8 and M9 have none in the kit and take M7's, as the sign-off command does.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set ohms [dict create]
foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> name value]} {
        set width [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]
        dict set ohms $name [expr {$value * 1000 * $width}]
    } elseif {[regexp {set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> name value]} {
        dict set ohms $name [expr {$value * 1000}]
    }
}
close $rc
foreach name {M8 M9} {
    dict set ohms $name [dict get $ohms M7]
}
dict for {name value} $ohms {
    [$tech findLayer $name] setResistance $value
}
puts "IR: ohms a square or a cut: $ohms"

# SUPPLY VOLTAGE
set volts $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# FEED POINTS
# Each point of the sign-off configuration's power sources becomes a square pin of the strap's width on the
# strap under it, and the net's own pins become plain wires, as in the sign-off command's ir check.
proc ::strap_under {net layer x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    error "IR: no $layer wire of [$net getName] under [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
}

set sources_file [open $::env(IR_SOURCES)]
set sources [dict create]
foreach line [split [read $sources_file] \n] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net body]} {
        dict set sources $net [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body]
    }
}
close $sources_file

foreach name {VDD VSS} {
    if {![dict exists $sources $name]} {
        error "IR: no sources for $name in $::env(IR_SOURCES)"
    }
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net ir_source_$name]
    }
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach {match layer x y} [dict get $sources $name] {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        lassign [::strap_under $net $layer $x $y] x1 y1 x2 y2
        set side [expr {min($x2 - $x1, $y2 - $y1)}]
        set left [expr {min(max($x - $side / 2, $x1), $x2 - $side)}]
        set bottom [expr {min(max($y - $side / 2, $y1), $y2 - $side)}]
        odb::dbBox_create $bpin [$tech findLayer $layer] $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]
        incr count
    }
    $bpin setPlacementStatus FIRM
    puts "IR: $name fed at $count points"
}

# SLICE POWER
# Each SRAM draws the power of the limits for its master and IR_SRAM_OWN_MW besides, which stands for its own
# Liberty power at the workload's activity. The slice's cells draw IR_CELLS_MW together.
set sram_mw [dict create]
set limits [open $::env(IR_LIMITS)]
foreach line [split [read $limits] \n] {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
        dict set sram_mw $master $value
    }
}
close $limits

# SRAMs of the slice from its placed DEF, as boxes in the slice's own coordinates.
set slice_def [open $::env(IR_SLICE_DEF)]
set srams {}
foreach line [split [read $slice_def] \n] {
    if {[regexp {^\s*-\s+(\S+)\s+(fake\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $line -> name master x y orient]} {
        lappend srams [list $name $master $x $y]
    }
}
close $slice_def
set slice_master [[ord::get_db] findMaster cae_slice]
set own_mw $::env(IR_SRAM_OWN_MW)
set cells_mw $::env(IR_CELLS_MW)
set limits_mw 0.0
foreach sram $srams {
    lassign $sram name master
    if {![dict exists $sram_mw $master]} {
        error "IR: the limits give no power for $master"
    }
    set limits_mw [expr {$limits_mw + [dict get $sram_mw $master]}]
}
set slice_mw [expr {$limits_mw + [llength $srams] * $own_mw + $cells_mw}]
puts [format "IR: %d SRAMs a slice, %.1f mW by the limits and %.1f mW of their own, cells %.1f mW, %.1f mW a slice" \
    [llength $srams] $limits_mw [expr {[llength $srams] * $own_mw}] $cells_mw $slice_mw]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cae_slice"} {
        lappend slices $inst
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
    }
}

# ANALYSIS
# Worst drop over the instances, as a share of the supply, and the worst in each group.
proc ::analyze {stem} {
    set results {}
    foreach name {VDD VSS} {
        set voltages $::out_dir/$stem.$name.voltage.csv
        analyze_power_grid -net $name -voltage_file $voltages -enable_em -em_outfile $::out_dir/$stem.$name.current.csv
        set file [open $voltages]
        gets $file header
        set columns [split $header ,]
        set at_name [lsearch -regexp $columns {(?i)instance}]
        set at_volts [lsearch -regexp $columns {(?i)voltage}]
        set worst [dict create]
        while {[gets $file line] >= 0} {
            set fields [split $line ,]
            set inst [string map {\\ {}} [lindex $fields $at_name]]
            set value [lindex $fields $at_volts]
            set drop [expr {$name eq "VDD" ? $::volts - $value : $value}]
            set group spine
            if {[regexp {^ir_load_([a-z]+)\d*_(u_slice_\w\w)$} $inst -> kind slice]} {
                set group "$slice $kind"
            } elseif {[string match u_slice_?? $inst]} {
                set group $inst
            }
            if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $drop $inst]
            }
        }
        close $file
        dict set results $name $worst
    }
    set report [open $::out_dir/$stem.rpt w]
    foreach name {VDD VSS} {
        set worst [dict get $results $name]
        set all 0
        foreach group [lsort [dict keys $worst]] {
            lassign [dict get $worst $group] drop inst
            set all [expr {max($all, $drop)}]
            puts $report [format "%-4s %-26s %6.3f%%  %6.2f mV  %s" $name $group [expr {100 * $drop / $::volts}] [expr {1000 * $drop}] $inst]
        }
        puts $report [format "%-4s %-26s %6.3f%%  %6.2f mV" $name worst [expr {100 * $all / $::volts}] [expr {1000 * $all}]]
    }
    close $report
    puts [exec cat $::out_dir/$stem.rpt]
}

# Each slice drawn at its supply pins as one load, as the sign-off command counts a hardened block.
::analyze lumped

if {![info exists ::env(IR_LOCATED)]} {
    exit
}

# SRAM POWER WHERE THE SRAMS STAND
# Each SRAM's power is drawn from the slice's M5 supply pins over that SRAM, and the rest of the slice's power
# from its pins over the cell area. Each load is a master of the slice's size whose supply pins are the
# slice's, clipped to that area, placed as the slice is. The slice's own supply pins are disconnected, since
# the solver joins all the pins of one instance in a single node, which would spread the SRAMs' current over
# the whole slice.
proc ::clipped_pins {master name box} {
    lassign $box bx1 by1 bx2 by2
    set rects {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $name} continue
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry isVia]} continue
                set x1 [expr {max([$geometry xMin], $bx1)}]
                set y1 [expr {max([$geometry yMin], $by1)}]
                set x2 [expr {min([$geometry xMax], $bx2)}]
                set y2 [expr {min([$geometry yMax], $by2)}]
                if {$x1 < $x2 && $y1 < $y2} {
                    lappend rects [list [[$geometry getTechLayer] getName] $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    return $rects
}

proc ::load_macro {name width height pins} {
    set text "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [expr {$width / double($::dbu)}] BY [expr {$height / double($::dbu)}] ;\n"
    foreach supply {VDD VSS} use {POWER GROUND} {
        append text "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
        foreach rect [dict get $pins $supply] {
            lassign $rect layer x1 y1 x2 y2
            append text "      LAYER $layer ;\n        RECT [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}] [expr {$x2 / double($::dbu)}] [expr {$y2 / double($::dbu)}] ;\n"
        }
        append text "    END\n  END $supply\n"
    }
    append text "END $name\n"
    return $text
}

set width [$slice_master getWidth]
set height [$slice_master getHeight]
set loads {}
set sram_boxes {}
foreach sram $srams {
    lassign $sram name master x y
    set sram_master [[ord::get_db] findMaster $master]
    set box [list $x $y [expr {$x + [$sram_master getWidth]}] [expr {$y + [$sram_master getHeight]}]]
    lappend loads [list sram[llength $loads] [list $box] [expr {[dict get $sram_mw $master] + $own_mw}]]
    lappend sram_boxes $box
}

# The cell area is the slice outside its SRAMs: the slice cut into strips at every SRAM's west and east edge,
# each strip less the SRAMs that span it.
set edges [lsort -integer -unique [concat 0 $width {*}[lmap box $sram_boxes { list [lindex $box 0] [lindex $box 2] }]]]
set cells_boxes {}
foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set y 0
    foreach box [lsort -integer -index 1 $sram_boxes] {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 >= $x2 || $bx2 <= $x1} continue
        if {$by1 > $y} {
            lappend cells_boxes [list $x1 $y $x2 $by1]
        }
        set y [expr {max($y, $by2)}]
    }
    if {$y < $height} {
        lappend cells_boxes [list $x1 $y $x2 $height]
    }
}
lappend loads [list cells $cells_boxes $cells_mw]

set lef_text "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach load $loads {
    lassign $load kind boxes
    set pins [dict create]
    foreach supply {VDD VSS} {
        dict set pins $supply {}
        foreach box $boxes {
            dict lappend pins $supply {*}[::clipped_pins $slice_master $supply $box]
        }
        if {![llength [dict get $pins $supply]]} {
            error "IR: no $supply pin of the slice over the $kind area $boxes"
        }
    }
    append lef_text [::load_macro ir_load_$kind $width $height $pins]
}
append lef_text "END LIBRARY\n"
set lef_file [open $out_dir/loads.lef w]
puts $lef_file $lef_text
close $lef_file
read_lef -library $out_dir/loads.lef

foreach slice $slices {
    lassign [$slice getLocation] sx sy
    foreach supply {VDD VSS} {
        [$slice findITerm $supply] disconnect
    }
    set_pdnsim_inst_power -inst [$slice getName] -power 0
    foreach load $loads {
        lassign $load kind box mw
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster ir_load_$kind] ir_load_${kind}_[$slice getName]]
        $inst setOrient [$slice getOrient]
        $inst setLocation $sx $sy
        $inst setPlacementStatus FIRM
        foreach supply {VDD VSS} {
            [$inst findITerm $supply] connect [$block findNet $supply]
        }
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw / 1000.0}]
    }
}
set cell_area 0.0
foreach box $cells_boxes {
    lassign $box x1 y1 x2 y2
    set cell_area [expr {$cell_area + ($x2 - $x1) * ($y2 - $y1) / double($dbu) / $dbu}]
}
puts [format "IR: %d loads a slice, cell area %.1f um2 in %d boxes" [llength $loads] $cell_area [llength $cells_boxes]]
::analyze located
