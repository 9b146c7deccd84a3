source flow/common.tcl
source $::env(SETTINGS)

load_stage macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc span {edge fractions} {
    global die_width
    lassign $fractions low high
    return [format "%s:%.3f-%.3f" $edge [expr {$low * $die_width}] [expr {$high * $die_width}]]
}

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# clock at the middle of the north edge, held inside the die, because a
# pin centred on the edge sticks out by half its length
place_pin -pin_name clk_char -layer M5 -location [list [snap [expr {$die_width / 2}] 0.048] $die_height] -pin_size {0.024 0.192} -force_to_die_boundary

# phy characters under the lane, in bit order, with scan beside them
set_io_pin_constraint -pin_names [concat [ports {phy_char*}] [ports phy_valid]] -region [span bottom $south_pin_span] -group -order
set_io_pin_constraint -pin_names [concat [ports scan_en] [ports {scan_in*}] [ports {scan_out*}]] -region [span bottom $scan_pin_span] -group -order

# every other port faces the top's strip, toward the die centre
set north {}
foreach name [ports *] {
    if {![string match phy_* $name] && ![string match scan_* $name] && $name ne "clk_char"} {
        lappend north $name
    }
}
set_io_pin_constraint -pin_names $north -region [span top $north_pin_span]

place_pins -hor_layers M4 -ver_layers [lindex $pin_layers 1] -min_distance $pin_spacing_um

save_stage pins
