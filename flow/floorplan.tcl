source flow/common.tcl
source $::env(SETTINGS)

load_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# row and site grid
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# core from the netlist's area, with the scan flops already in
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {[info exists outline_aspect]} {
    # width from the row of hardened blocks, height from the outline
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [hard_blocks]} {
            lappend blocks $inst
        }
    }
    set master [[lindex $blocks 0] getMaster]
    set block_width [expr {double([$master getWidth]) / $dbu}]
    set block_height [expr {double([$master getHeight]) / $dbu}]
    set count [llength $blocks]
    set core_width [expr {$count * $block_width + ($count - 1) * $lane_channel_um + 2 * $lane_side_um}]
    set core_height [expr {($core_width + 2 * $core_margin_um) / $outline_aspect - 2 * $core_margin_um + $strip_extra_um}]

    # The outline leaves only a fraction of a row above the strip's minimum,
    # so the slack is taken on the row grid, as the core will be cut.
    set needed [expr {$south_row_um + $block_height + $macro_halo_um + $strip_min_um}]
    set grid_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
    set height_slack [expr {$grid_height - $needed}]
    puts [format "floorplan: core height %.3f um on the row grid, %.3f um needed for the south row, the blocks, the halo and the strip, slack %.3f um" \
        $grid_height $needed $height_slack]
    if {$height_slack < 0} {
        error [format "floorplan: a %.3f um core is too low for the south row, the blocks and the strip (%.3f um)" $grid_height $needed]
    }
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width [expr {sqrt($core_area / $core_aspect)}]
    set core_height [expr {$core_aspect * $core_width}]

    # the tallest macro needs its halo and a few rows of taps above or below it
    set core_height [expr {max($core_height, $macro_height + 2 * $macro_halo_um + 5 * $row_height)}]
}
# A width that is a whole number of sites divides to a hair above it in
# floating point, so the rounding allows for that and adds no extra site.
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]] \
    -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

save_stage floorplan
