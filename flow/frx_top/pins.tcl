source flow/common.tcl
source $::env(SETTINGS)

load_stage macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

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

# x range of a lane's own pins, in die coordinates
proc lane_pin_span {inst patterns} {
    global dbu
    set low Inf
    set high -Inf
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$iterm getBBox]
                set low [expr {min($low, double([$box xMin]) / $dbu)}]
                set high [expr {max($high, double([$box xMax]) / $dbu)}]
            }
        }
    }
    if {$low == Inf} {
        error "pins: [$inst getName] has no pin $patterns"
    }
    return [list $low $high]
}

# clock and reset at the middle of the south edge
# The pins sit on M5 tracks, which lie 0.012 um off the 0.048 um grid.
# place_pin takes the centre of the shape, so it stands half its length
# above the edge to stay inside the die.
set middle [expr {[snap [expr {$die_width / 2 - 0.012}] 0.048] + 0.012}]
set pin_size {0.024 0.192}
set pin_y [expr {[lindex $pin_size 1] / 2}]
place_pin -pin_name clk_char -layer M5 -location [list $middle $pin_y] -pin_size $pin_size
place_pin -pin_name rst_char_n -layer M5 -location [list [expr {$middle + 0.96}] $pin_y] -pin_size $pin_size

# each lane's phy and scan ports under the lane's own pins
set index 0
foreach inst [macro_instances frx_lane] {
    lassign [lane_pin_span $inst {phy_*}] low high
    set_io_pin_constraint -pin_names [concat [ports phy_lane${index}_char*] [ports phy_lane${index}_valid]] \
        -region [format "bottom:%.3f-%.3f" [expr {$low - 2}] [expr {$high + 2}]]
    lassign [lane_pin_span $inst {scan_in* scan_out*}] low high
    set chains {}
    for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
        lappend chains scan_in\[$bit\] scan_out\[$bit\]
    }
    set_io_pin_constraint -pin_names $chains -region [format "bottom:%.3f-%.3f" [expr {$low - 2}] [expr {$high + 2}]]
    incr index
}

# capture stream and trigger at the middle of the north edge
lassign $capture_pin_span low high
set_io_pin_constraint -pin_names [ports {cap_* trig_out*}] \
    -region [format "top:%.3f-%.3f" [expr {$low * $die_width}] [expr {$high * $die_width}]]

# apb, scan enable and the top's own chains on the west edge
set west [ports {pclk preset_n apb_* scan_en}]
for {set bit 16} {$bit <= 20} {incr bit} {
    lappend west scan_in\[$bit\] scan_out\[$bit\]
}
lassign $west_pin_span low high
set_io_pin_constraint -pin_names $west \
    -region [format "left:%.3f-%.3f" [expr {$low * $die_height}] [expr {$high * $die_height}]]

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance $pin_spacing_um

save_stage pins
