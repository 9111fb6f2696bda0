# PORT BUFFERS
# The setup repair may take the buffer of an input port out to win a few ps, or turn it into an inverter,
# which leaves the port on logic. With PORT_BUFFER_CELL set, each signal input that has lost its buffer gets
# one back, after the port, ahead of the legalization that follows. Outputs without a buffer are reported.
# With PORT_BUFFER_HOLD set as well, every input's buffer is also kept from later repair (dont_touch), since the
# setup repair at global route takes it out again where the port path is critical.
proc restore_port_buffers {} {
    if {![info exists ::env(PORT_BUFFER_CELL)]} {
        return
    }
    set hold [info exists ::env(PORT_BUFFER_HOLD)]
    set restored {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        set first [[lindex $iterms 0] getInst]
        set buffered [expr {[llength $iterms] == 1 && [string match BUF* [[$first getMaster] getName]]}]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {$buffered} {
            if {$hold && $input} {
                $first setDoNotTouch 1
            }
            continue
        }
        if {$input} {
            insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer
            lappend restored [$bterm getName]
            if {$hold} {
                [[lindex [[$bterm getNet] getITerms] 0] getInst] setDoNotTouch 1
            }
        } else {
            utl::warn FLW 974 "output [$bterm getName] has no buffer of its own"
        }
    }
    utl::info FLW 973 "port buffers restored: [llength $restored] [lrange $restored 0 9]"
}
