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

# cell and macro area, with the scan flops already in
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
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

    # A width that is a whole number of sites divides to a hair above it in
    # floating point, so the rounding allows for that and adds no extra site.
    set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
    set core_height $grid_height
} else {
    # die on the site and row grid, core inside the margin
    set margin_sites [expr {round($core_margin_um / $site_width)}]
    set margin_rows [expr {round($core_margin_um / $row_height)}]
    set core_width [expr {($die_sites - 2 * $margin_sites) * $site_width}]
    set core_height [expr {($die_rows - 2 * $margin_rows) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]

if {![info exists outline_aspect]} {
    # the die area goal is the sign-off limit itself
    set limits_file signoff/$::env(DESIGN).limits.toml
    set handle [open $limits_file]
    set limits [read $handle]
    close $handle
    if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limits -> area_cap]} {
        error "floorplan: no die_area_um2 goal in $limits_file"
    }
    set die_area [expr {$die_width * $die_height}]
    puts [format "floorplan: die %.3f x %.3f um (%d sites by %d rows), %.1f um2 against %.1f um2" \
        $die_width $die_height [expr {round($die_width / $site_width)}] [expr {round($die_height / $row_height)}] \
        $die_area $area_cap]
    if {$die_area > $area_cap} {
        error [format "floorplan: die area %.1f um2 exceeds the goal of %.1f um2" $die_area $area_cap]
    }
    if {abs($utilization - $core_utilization) > $utilization_tolerance} {
        error [format "floorplan: utilization %.1f%% is not within %.1f points of %.0f%%" \
            [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $core_utilization}]]
    }
}

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]] \
    -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

save_stage floorplan
