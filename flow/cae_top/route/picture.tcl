foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Filler cells, the supply nets and M8 and M9 are left out, so that the signal routing shows over the cells.
# The posting buses cover the spine on M6 and M7, so the whole view leaves those out too. With PICTURE_CLOCK set
# only the clock nets are drawn, on every layer, which shows the trunk, the four branches and the spine's tree.
set options [list -display_option [list "Instances/Physical/Fill cell" false]]
set hidden {M8 M9 V7 V8}
if {![info exists ::env(PICTURE_CLOCK)]} {
    lappend hidden M6 M7 V5 V6
}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
foreach kind {Power Ground} {
    lappend options -display_option [list Nets/$kind false]
}
if {[info exists ::env(PICTURE_CLOCK)]} {
    foreach kind {Signal Reset "Tie off" Analog Scan} {
        lappend options -display_option [list Nets/$kind false]
    }
}
# With PICTURE_HTREE set only the trunk, the root net, the four branches and the tap nets stay clock nets in
# this session, so that the picture shows the H-tree alone.
if {[info exists ::env(PICTURE_HTREE)]} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {![regexp {^(clk_trunk_net_[0-9]+|clk_root|clk_branch_[ns][we]|clk_tap_[ns][we]|clk)$} [$net getName]]} {
            $net setSigType SIGNAL
        }
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
