# SCAN ENABLE
# The placement SDC holds scan_en low. From here on it is free, as in the flow's own SDC.
unset_case_analysis [get_ports scan_en]

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which reaches them well ahead of the registers. Their
# clock pins leave the clock net here and join the register tree once it is built (post_cts.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::sram_clock_pins $iterm
    }
}
if {[llength $::sram_clock_pins] == 0} {
    utl::error FLW 930 "no SRAM clock pin on [$clock_net getName]"
}
foreach iterm $::sram_clock_pins {
    $iterm disconnect
}
utl::info FLW 931 "[llength $::sram_clock_pins] SRAM clock pins taken off [$clock_net getName] for the tree."
