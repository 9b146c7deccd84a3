source flow/common.tcl
source $::env(SETTINGS)

set corners {SS TT FF}
load_stage eco $corners
read_mode_sdc func 1
stage_parasitics routed $corners
report_corners "swaps: eco layout" $corners

proc corner_slack {corner kind} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}

# An LVT cell is swapped only for its SLVT twin. Registers, clock gates,
# clock buffers and hold cells keep their cells.
set swapped [dict create]
proc swap_cell {inst} {
    global swapped
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    if {[dict exists $swapped $name]} {
        return 0
    }
    set master [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|ICG|HB)} $master] || [string match hold* [file tail $name]]} {
        return 0
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 0
        }
    }
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
        return 0
    }
    set cells [get_lib_cells -quiet $twin]
    if {![llength $cells]} {
        return 0
    }
    replace_cell $inst [lindex $cells 0]
    dict set swapped $name $twin
    return 1
}

# setup at SS
set setup_margin_ps 3.0
for {set pass 1} {$pass <= 20} {incr pass} {
    if {[corner_slack SS max] >= $setup_margin_ps} break
    set moved 0
    foreach end [find_timing_paths -path_delay max -group_path_count 50 -slack_max $setup_margin_ps -sort_by_slack] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] eq "output"} {
                incr moved [swap_cell [$pin instance]]
            }
        }
    }
    puts [format "swaps: setup pass %d, %d cells to SLVT, SS setup %.1f ps" $pass $moved [corner_slack SS max]]
    if {!$moved} break
}

# drivers of pins over their slew limit, at any corner
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "swaps: slew violator $name is not a pin"
        }
        dict set pins $name $pin
    }
    set count [sta::max_slew_violation_count]
    if {[dict size $pins] != $count} {
        error "swaps: [dict size $pins] slew violators read from the report, $count counted"
    }
    return [dict values $pins]
}

for {set pass 1} {$pass <= 5} {incr pass} {
    set pins [slew_violators]
    if {![llength $pins]} break
    set moved 0
    foreach pin $pins {
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            incr moved [swap_cell [$driver instance]]
        }
    }
    puts "swaps: slew pass $pass, [llength $pins] pins over their limit, $moved drivers to SLVT"
    if {!$moved} break
}

report_corners "swaps: after" $corners
set over [llength [slew_violators]]
puts "swaps: [dict size $swapped] cells to SLVT, $over pins over their slew limit"
foreach corner $corners {
    if {[corner_slack $corner min] < 0} {
        error "swaps: hold at $corner is violated after the swaps"
    }
}

set handle [open $::env(SWAPS_FILE) w]
dict for {name master} $swapped {
    puts $handle [list $name $master]
}
close $handle
