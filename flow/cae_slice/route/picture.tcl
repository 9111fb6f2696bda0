foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Filler cells and the supply nets are left out, so that the signal routing shows over the cells.
set options [list -display_option [list "Instances/Physical/Fill cell" false]]
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach kind {Power Ground} {
    lappend options -display_option [list Nets/$kind false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
