namespace eval clock {}

# LEAVES
# The buffers of the tree that drive register clock pins and have no clock gate above them.
proc clock::ungated_leaves {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [clock::driver $net]
        if {$driver eq "" || ![clock::is_buffer [$driver getInst]]} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock::is_register_clock $iterm]} {
                incr registers
            }
        }
        if {$registers > 0 && [clock::reaches $net $root]} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}

proc clock::input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc clock::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock::is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc clock::is_register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

# Whether the net hangs from root through buffers and inverters alone.
proc clock::reaches {net root} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [clock::driver $net]
        if {$driver eq "" || ![clock::is_buffer [$driver getInst]]} {
            return 0
        }
        set input [clock::input_net [$driver getInst]]
        if {$input eq ""} {
            return 0
        }
        set net $input
    }
    return 0
}

# REPORT
proc clock::report {file} {
    with_output_to_variable skew { report_clock_skew -digits 1 }
    with_output_to_variable latency { report_clock_latency -digits 1 }
    with_output_to_variable setup { report_checks -path_delay max -group_path_count 3 -digits 1 }
    set out [open $file w]
    puts $out $setup
    puts $out $skew
    puts $out $latency
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                foreach scene [sta::scenes] {
                    set name [$scene name]
                    with_output_to_variable arrival { report_arrival -scene $name -digits 1 $pin }
                    puts $out "[get_full_name $pin] ($name)\n$arrival"
                }
            }
        }
    }
    close $out
    report_clock_skew -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
