# lane clock balance
# The clock tree stage balances the registers that face a lane against the
# lane's latest register (max_clock_tree_path of its timing view), with
# clock wires estimated on M5. On the routed top they stand 22 to 46 ps
# later than the lanes' registers in flat timing, against a 45 ps limit.
# The eco stage delays the lanes' branch until the facing registers are
# within 10 ps, about half the delay of one BUFx2 at SS, of the middle of
# the lane's clock tree paths.
set lane_balance_tolerance_ps 10.0
set lane_balance_buffer [primary_cell BUFx2]
set lane_balance_max_buffers 6

proc lane_tree_middle {} {
    set handle [open [block_views frx_lane]/frx_lane_SS.lib]
    set liberty [read $handle]
    close $handle
    set paths {}
    foreach kind {min max} {
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
        if {![regexp $pattern $liberty -> value]} {
            error "eco: the lane's SS view gives no ${kind}_clock_tree_path"
        }
        lappend paths $value
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# clock pins of the top registers that drive or capture a lane pin
proc lane_facing_registers {lane} {
    set outputs [get_pins -of_objects $lane -filter "direction == output"]
    set inputs {}
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name ne "clk_char" && ![string match scan_* $name]} {
            lappend inputs $pin
        }
    }
    set clocks {}
    foreach pin [concat [get_fanout -from $outputs -flat -endpoints_only] [get_fanin -to $inputs -flat -startpoints_only]] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        lappend clocks [get_pins [get_full_name $cell]/CLK]
    }
    return [lsort -unique $clocks]
}

# late arrival at SS, which the session's first corner gives
proc lane_balance_gap {} {
    global lane_tree_middle_ps lane_facing
    set gap 0.0
    foreach lane [dict keys $lane_facing] {
        set pins [dict get $lane_facing $lane]
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        set inside [expr {[get_property [get_pins $lane/clk_char] arrival_max_rise] + $lane_tree_middle_ps}]
        set outside [expr {$sum / [llength $pins]}]
        puts [format "eco: %s registers at %.1f ps, %d facing top registers at %.1f ps" $lane $inside [llength $pins] $outside]
        set gap [expr {$gap + ($inside - $outside) / [dict size $lane_facing]}]
    }
    return $gap
}

proc balance_lanes {round} {
    global lane_balance_tolerance_ps lane_balance_buffer lane_balance_max_buffers
    global lane_tree_middle_ps lane_facing
    set lane_tree_middle_ps [lane_tree_middle]
    set lane_facing [dict create]
    foreach inst [macro_instances frx_lane] {
        set lane [get_cells [$inst getName]]
        dict set lane_facing [$inst getName] [lane_facing_registers $lane]
    }

    # every lane hangs on one root buffer, whose input takes the delay
    set roots [get_cells -quiet clk_char_lanes_root*]
    if {[llength $roots] != 1} {
        error "eco: [llength $roots] lane clock roots found"
    }
    set root_input [get_pins [get_full_name $roots]/A]
    for {set count 0} {$count < $lane_balance_max_buffers} {incr count} {
        set gap [lane_balance_gap]
        puts [format "eco: lanes %.1f ps from their facing registers" $gap]
        if {$gap >= -$lane_balance_tolerance_ps} break
        insert_buffer -buffer_cell $lane_balance_buffer -load_pins $root_input \
            -buffer_name lane_balance_${round}_${count}_ -net_name lane_balance_${round}_${count}_
    }
    puts "eco: $count delay buffers ahead of the lanes' clock root"
}
