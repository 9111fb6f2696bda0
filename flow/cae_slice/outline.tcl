# OUTLINE
# The core is sized so that standard cells and SRAMs fill SLICE_UTILIZATION of it. Each flop counts at the
# area of its scan twin, which replaces it after the floorplan. The height is that of the SRAM column on the east
# edge (SRAM_COLUMN), with each SRAM and each gap rounded up to whole M4 tracks and one track for the start, then
# rounded up to whole rows. The die is kept on a 2.16 um grid (rows and M4 tracks), so that mirrored copies at
# the top stay on track.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set track 0.048
set gap [expr {ceil($::env(SRAM_GAP) / $track - 1e-6) * $track}]

source flow/cae_slice/columns.tcl
set column [::column_macros $::env(SRAM_COLUMN)]

set cell_area 0.0
set sram_area 0.0
set column_height $track
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {$inst ni $column} continue
        set height [expr {ceil([$master getHeight] / double($dbu) / $track - 1e-6) * $track}]
        set column_height [expr {$column_height + $height}]
        incr srams
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set column_height [expr {$column_height + ($srams - 1) * $gap}]

set grid 2.16
set margin $::env(SLICE_MARGIN)
set core_area [expr {($cell_area + $sram_area) / $::env(SLICE_UTILIZATION)}]
set core_height [expr {ceil($column_height / $row_height) * $row_height}]
set die_height [expr {ceil(($core_height + 2 * $margin) / $grid) * $grid}]
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {round(($core_width + 2 * $margin) / 0.432) * 0.432}]
set core_width [expr {$die_width - 2 * $margin}]

# The window-16 derivative fixes one side at release 1.0's and takes the other from the area: the height on the
# die grid with SLICE_CORE_WIDTH (outline A), the width as above with SLICE_CORE_HEIGHT (outline B). Each must
# still hold the SRAM column.
if {[info exists ::env(SLICE_CORE_WIDTH)]} {
    set core_width $::env(SLICE_CORE_WIDTH)
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {round(($core_area / $core_width + 2 * $margin) / $grid) * $grid}]
    set core_height [expr {$die_height - 2 * $margin}]
} elseif {[info exists ::env(SLICE_CORE_HEIGHT)]} {
    set core_height $::env(SLICE_CORE_HEIGHT)
    set die_height [expr {$core_height + 2 * $margin}]
    set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
    set die_width [expr {round(($core_width + 2 * $margin) / 0.432) * 0.432}]
    set core_width [expr {$die_width - 2 * $margin}]
}
if {$core_height < $column_height} {
    utl::error FLW 904 [format "core of %.3f um is lower than the SRAM column, %.3f um" $core_height $column_height]
}

# A speed grade keeps the outline of release 1.0 (SLICE_DIE, width and height).
if {[info exists ::env(SLICE_DIE)]} {
    lassign $::env(SLICE_DIE) die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Outline: cells %.1f um2, SRAMs %.1f um2, column %.3f um, core %.3f x %.3f um, utilization %.4f" \
    $cell_area $sram_area $column_height $core_width $core_height \
    [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]
