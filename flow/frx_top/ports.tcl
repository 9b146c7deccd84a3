# flat clk_char reference
# The SDC counts port budgets from the mean clock arrival over this level's
# own registers, which is what sign-off of the top reads. Flat timing of the
# delivered block counts the lanes' 4 x 2,558 registers into that mean as
# well, and they sit later than the top's, so there every budget starts
# later. A lane's registers are taken at its clock pin's arrival plus the
# mean latency that the lane's views stage wrote. Arrivals are midway
# between early and late, as the SDC's mean takes them, and the views' late
# latency is scaled to midway by the derate that the lane's pin reads.
proc lane_view_latency {corner} {
    set handle [open [block_views frx_lane]/frx_lane_${corner}_clock.txt]
    set text [read $handle]
    close $handle
    if {![regexp {^clk_char (\d+) registers mean ([0-9.]+) } $text -> count latency]} {
        error "ports: cannot read the lane's $corner clock latency from '[string trim $text]'"
    }
    return [list $count $latency]
}

# {corner ps}: the flat design's mean arrival less this level's
proc flat_reference_gaps {} {
    lassign [::clock_arrival::measure clk_char] name pins means
    if {![dict size $means]} {
        error "ports: clk_char reaches no register with a propagated clock"
    }
    set registers [dict size $pins]
    set gaps [dict create]
    dict for {corner mean} $means {
        lassign [lane_view_latency $corner] lane_registers latency
        set top [sta::time_sta_ui $mean]
        set sum [expr {$top * $registers}]
        set total $registers
        foreach inst [macro_instances frx_lane] {
            set vertex [lindex [[sta::find_pin [$inst getName]/clk_char] vertices] 0]
            set middle [dict get [::clock_arrival::at_vertex $vertex rise] clk_char $corner]
            set late [dict get [::clock_arrival::edges $vertex rise max] [list clk_char $corner rise]]
            set lane [expr {[sta::time_sta_ui $middle] + $latency * $middle / $late}]
            set sum [expr {$sum + $lane * $lane_registers}]
            incr total $lane_registers
        }
        set flat [expr {$sum / $total}]
        dict set gaps $corner [expr {$flat - $top}]
        puts [format "ports: %s clk_char mean arrival %.1f ps over this level's %d registers, %.1f ps over the flat design's %d" \
            $corner $top $registers $flat $total]
    }
    return $gaps
}

# The mode's SDC is read with every clk_char port budget taken from the
# stricter of the two references: an input's longest delay and an output's
# shortest from the later, an input's shortest and an output's longest from
# the earlier. Setup counts the slow corner's gap and hold the fast one's.
# The reset inputs carry no -max or -min and stay as they are.
proc port_delay_against_flat {direction words} {
    global port_gap_setup port_gap_hold
    set clock ""
    set side ""
    set positions {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-clock -reference_pin}} {
            if {$word eq "-clock"} {
                set clock [lindex $words [expr {$index + 1}]]
            }
            incr index
        } elseif {$word in {-max -min}} {
            set side $word
        } elseif {![string match -* $word] || [string is double -strict $word]} {
            lappend positions $index
        }
    }
    if {[llength $positions] != 2} {
        error "ports: cannot read the delay of set_${direction}_delay $words"
    }
    set position [lindex $positions 0]
    set delay [lindex $words $position]
    if {$clock eq "clk_char" && $side ne ""} {
        set gap [expr {$side eq "-max" ? $port_gap_setup : $port_gap_hold}]
        if {$direction eq "input" && $side eq "-max"} {
            set delay [expr {$delay + max($gap, 0.0)}]
        } elseif {$direction eq "input"} {
            set delay [expr {$delay + min($gap, 0.0)}]
        } elseif {$side eq "-max"} {
            set delay [expr {$delay - min($gap, 0.0)}]
        } else {
            set delay [expr {$delay - max($gap, 0.0)}]
        }
        lset words $position $delay
    }
    ::flat_set_${direction}_delay {*}$words
}

proc read_sdc_against_flat_reference {mode} {
    global repair_corners port_gap_setup port_gap_hold
    set gaps [flat_reference_gaps]
    set port_gap_setup [dict get $gaps [lindex $repair_corners 0]]
    set port_gap_hold [dict get $gaps [lindex $repair_corners end]]
    puts [format "ports: clk_char port budgets also counted from the flat reference, %.1f ps later for setup and %.1f ps for hold" \
        $port_gap_setup $port_gap_hold]
    rename ::set_input_delay ::flat_set_input_delay
    rename ::set_output_delay ::flat_set_output_delay
    proc ::set_input_delay {args} {
        port_delay_against_flat input $args
    }
    proc ::set_output_delay {args} {
        port_delay_against_flat output $args
    }
    try {
        read_mode_sdc $mode 1
    } finally {
        rename ::set_input_delay {}
        rename ::set_output_delay {}
        rename ::flat_set_input_delay ::set_input_delay
        rename ::flat_set_output_delay ::set_output_delay
    }
}
