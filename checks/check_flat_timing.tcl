set corner $::env(CORNER)
set mode $::env(MODE)
set root [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : "build/signoff"}]
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit/asap7"}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set label "check_flat_timing $mode $corner"
if {$corner ni {SS FF} || $mode ni {func shift}} {
    error "$label: CORNER must be SS or FF and MODE func or shift"
}
set sdc constraints/frx_top_$mode.sdc
set lane_netlist $root/frx_lane/layout/final.v
set top_netlist $root/frx_top/layout/final.v
set lane_spef $root/frx_lane/parasitics/$corner.spef
set top_spef $root/frx_top/parasitics/$corner.spef
foreach file [list $sdc $lane_netlist $top_netlist $lane_spef $top_spef] {
    if {![file readable $file]} {
        error "$label: cannot read $file"
    }
}

set faults {}
proc fault {text} {
    global faults label
    lappend faults $text
    puts "$label: FAIL $text"
}

# both levels flat, each lane with its own parasitics
suppress_msg 1212
foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
}
foreach lib [glob $kit/lib/NLDM/fakeram*.lib] {
    read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design frx_top
read_spef $top_spef
foreach lane {0 1 2 3} {
    read_spef -path u_lane$lane $lane_spef
}

# clock-path slew limits as the constraints set them
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend clock_slew_limits $word
                break
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

if {!$ideal} {
    set clock_tree_built 1
}
read_sdc $sdc
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register of mode shift unclocked. scan_en is
# left free instead, so that shift's paths are timed together with the
# functional ones at the shift clock, and paths from scan_en itself, which
# is static in shift, are not timed.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    puts "$label: scan_en left free in place of its case analysis, paths from it not timed"
}
if {[info exists ::env(EXTRA_SDC)]} {
    puts "$label: reading $::env(EXTRA_SDC)"
    read_sdc $::env(EXTRA_SDC)
}
if {!$ideal} {
    set_propagated_clock [all_clocks]
}

# parasitics on every loaded net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set bare 0
set partial 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        if {[incr partial] <= 5} {
            fault "$name drives loads that the parasitics leave out"
        }
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
        if {[llength [get_pins -quiet $name]]} {
            set net [get_nets -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "$label: cannot find driver '$name' of the annotation report"
        }
        # a driver without a net, such as a tree's dummy load, has no load
        if {$net eq "NULL" || ![llength $net]} continue
        set loads 0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![$pin is_hierarchical] && [$pin is_load]} {
                incr loads
            }
        }
        if {$loads && [incr bare] <= 5} {
            fault "net of $name drives $loads pins without parasitics"
        }
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
        continue
    } elseif {[string trim $line] ne ""} {
        error "$label: cannot parse '$line' in the annotation report"
    }
}
if {$section eq ""} {
    error "$label: the annotation report is empty"
}
puts "$label: $bare loaded nets without parasitics, $partial drivers with loads outside them"

# setup and hold
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $label $setup $hold]
if {$setup < 0} {
    report_checks -path_delay max -group_path_count 3
    fault [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
    report_checks -path_delay min -group_path_count 3
    fault [format "hold slack %.1f ps" $hold]
}

# slvt share
set slvt_limit 0.35
set counts {lane 0 lane_slvt 0 top 0 top_slvt 0}
set lane_registers {0 {} 1 {} 2 {} 3 {}}
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} continue
    set name [get_full_name $inst]
    if {[regexp {^u_lane([0-3])/} $name -> lane] && [regexp {^(SDF|DFF)} $cell]} {
        dict lappend lane_registers $lane [get_pins $name/CLK]
    }
    if {[string match u_lane0/* $name]} {
        set level lane
    } elseif {[string match u_lane* $name]} {
        continue
    } else {
        set level top
    }
    dict incr counts $level
    if {$flavour eq "SL"} {
        dict incr counts ${level}_slvt
    }
}
set whole [expr {[dict get $counts top] + 4 * [dict get $counts lane]}]
set whole_slvt [expr {[dict get $counts top_slvt] + 4 * [dict get $counts lane_slvt]}]
foreach {name total slvt} [list frx_lane [dict get $counts lane] [dict get $counts lane_slvt] \
                                frx_top [dict get $counts top] [dict get $counts top_slvt] \
                                design $whole $whole_slvt] {
    if {$total == 0} {
        error "$label: no standard cells counted for $name"
    }
    set share [expr {double($slvt) / $total}]
    puts [format "%s: SLVT %s %d of %d cells, %.1f%%" $label $name $slvt $total [expr {100 * $share}]]
    if {$share > $slvt_limit} {
        fault [format "SLVT share of %s is %.1f%%, above 35%%" $name [expr {100 * $share}]]
    }
}

if {$ideal} {
    puts "$label: ideal clocks, so lane boundary skew and clock slew were not measured"
} else {
    # lane boundary skew
    # Registers facing a lane are found through buffers from each lane
    # port, so a renamed pipe cannot drop out of the measurement.
    set skew_limit 45.0

    # a clock pin that no clock reaches reports an infinite arrival
    set unclocked 0
    proc mean_arrival {pins} {
        set sum 0.0
        set reached 0
        foreach pin $pins {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {!([string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e20 && abs($early) < 1e20)} {
                if {[incr ::unclocked] <= 5} {
                    fault "no clock reaches [get_full_name $pin]"
                }
                continue
            }
            set sum [expr {$sum + ($late + $early) / 2}]
            incr reached
        }
        return [expr {$reached ? $sum / $reached : 0.0}]
    }

    proc is_register {inst} {
        return [regexp {^(SDF|DFF)} [get_property $inst ref_name]]
    }

    proc is_buffer {inst} {
        return [regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]
    }

    # clock pins of the registers that drive or capture a lane port, through buffers
    proc facing_clock_pins {port_pin} {
        set forward [expr {[get_property $port_pin direction] eq "output"}]
        set found {}
        set nets [list [get_nets -of_objects $port_pin]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            foreach pin [get_pins -of_objects $net] {
                if {[$pin is_hierarchical]} continue
                set inst [$pin instance]
                set name [get_full_name $inst]
                set pin_name [get_property $pin lib_pin_name]
                if {[is_register $inst] && $pin_name eq ($forward ? "D" : "QN")} {
                    lappend found [get_pins $name/CLK]
                } elseif {[is_buffer $inst] && $pin_name eq ($forward ? "A" : "Y")} {
                    lappend nets [get_nets -of_objects [get_pins $name/[expr {$forward ? "Y" : "A"}]]]
                }
            }
        }
        return $found
    }

    foreach lane {0 1 2 3} {
        set lane_clock [get_pins -of_objects [get_nets u_lane$lane/clk_char]]
        set registers [dict get $lane_registers $lane]
        set facing {}
        foreach pin [get_pins u_lane$lane/*] {
            set port [get_property $pin lib_pin_name]
            if {[string match clk_char $port] || [string match scan_* $port]} continue
            lappend facing {*}[facing_clock_pins $pin]
        }
        if {![llength $registers] || ![llength $facing] || ![llength $lane_clock]} {
            error "$label: u_lane$lane has [llength $registers] registers, [llength $facing] facing top registers and [llength $lane_clock] clock loads"
        }
        set facing [lsort -unique $facing]
        set insertion 1e30
        foreach pin $lane_clock {
            set insertion [expr {min($insertion, [mean_arrival [list $pin]])}]
        }
        set inside [mean_arrival $registers]
        set outside [mean_arrival $facing]
        set skew [expr {$inside - $outside}]
        puts [format "%s: u_lane%d clock at its pin %.1f ps, its registers %.1f ps, %d facing top registers %.1f ps, skew %.1f ps" \
            $label $lane $insertion $inside [llength $facing] $outside $skew]
        if {abs($skew) > $skew_limit} {
            fault [format "u_lane%d skew to the facing top registers is %.1f ps, above %.0f ps" $lane $skew $skew_limit]
        }
    }

    if {$::unclocked > 5} {
        fault "no clock reaches $::unclocked register clock pins in all"
    }

    # clock-path slew
    if {![llength $clock_slew_limits]} {
        puts "$label: $sdc sets no set_max_transition -clock_path, so clock slew has no limit here"
    } else {
        set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
        set clock_pins 0
        set worst 0.0
        set over 0
        foreach pin [get_pins -hierarchical *] {
            if {[$pin is_hierarchical] || ![sta::is_clock $pin]} continue
            incr clock_pins
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $slew_limit && [incr over] <= 5} {
                fault [format "clock slew %.1f ps at %s, above %.1f ps" $slew [get_full_name $pin] $slew_limit]
            }
        }
        puts [format "%s: %d clock pins, worst slew %.1f ps against %.1f ps, %d over" $label $clock_pins $worst $slew_limit $over]
        if {$clock_pins == 0} {
            error "$label: no clock pins found"
        }
    }
}

if {[llength $faults]} {
    puts "$label: FAIL, [llength $faults] faults"
    exit 1
}
puts "$label: PASS"
