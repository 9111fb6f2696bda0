# The die is two slices wide with the spine strip between them, and two slices tall with the channel between
# them, inside a margin on every side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster cae_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

set margin $::env(TOP_MARGIN)
set die_width [expr {2 * $margin + 2 * $slice_width + $::env(TOP_SPINE)}]
set die_height [expr {2 * $margin + 2 * $slice_height + $::env(TOP_CHANNEL)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Outline: slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]
