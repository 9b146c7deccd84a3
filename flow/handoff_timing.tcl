source flow/netlist_ports.tcl

set corner $::env(CORNER)
set view $::env(VIEW)
set handoff $::env(HANDOFF)
set kit $::env(KIT)
set label "handoff_timing $view $corner"
set faults 0
proc fault {text} {
    incr ::faults
    puts "$::label: FAIL $text"
}

# kit cells and SRAMs at one corner
suppress_msg 1212
foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
}
foreach lib [glob $kit/lib/NLDM/fakeram*.lib] {
    read_liberty $lib
}

# a block's timing model linked into the netlist that places it, with a pin for every port
proc check_model {level instances} {
    global handoff corner
    set ports [netlist_ports $handoff/$level.v $level]
    foreach instance $instances {
        set cell [get_lib_cells -quiet -of_objects [get_cells $instance]]
        if {$cell eq "" || [get_full_name $cell] ne "${level}_$corner/$level"} {
            fault "$instance is not linked to ${level}_$corner.lib"
            continue
        }
        set pins [lmap pin [get_pins $instance/*] {get_property $pin lib_pin_name}]
        foreach port $ports {
            if {$port ni $pins} {
                fault "${level}_$corner.lib has no pin $port"
            }
        }
        foreach pin $pins {
            if {$pin ni [concat $ports VDD VSS]} {
                fault "${level}_$corner.lib has pin $pin, which the netlist lacks"
            }
        }
    }
    puts "$::label: ${level}_$corner.lib linked at [llength $instances] instances, [llength $ports] ports"
}

# lane: the lane's model in the top's netlist
# flat: both netlists, each lane with its own parasitics
# model: the top's model alone, in a shell with the top's ports
if {$view eq "lane"} {
    read_liberty $handoff/frx_lane_$corner.lib
    read_verilog $handoff/frx_top.v
    link_design frx_top
    check_model frx_lane {u_lane0 u_lane1 u_lane2 u_lane3}
} elseif {$view eq "flat"} {
    read_verilog $handoff/frx_lane.v
    read_verilog $handoff/frx_top.v
    link_design frx_top
    read_spef $handoff/frx_top_$corner.spef
    foreach lane {0 1 2 3} {
        read_spef -path u_lane$lane $handoff/frx_lane_$corner.spef
    }
} else {
    read_liberty $handoff/frx_top_$corner.lib
    set netlist [open $handoff/frx_top.v]
    regexp {module frx_top \((.*?)\);(.*?)\n\s*wire} [read $netlist] -> ports declarations
    close $netlist
    set connections [lmap port [regsub -all {[\s,]+} [string trim $ports] " "] {string cat ".$port" "($port)"}]
    set shell [open $handoff/logs/frx_top_shell.v w]
    puts $shell "module frx_top_shell ($ports);$declarations"
    puts $shell "frx_top u_top ([join $connections {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $handoff/logs/frx_top_shell.v
    link_design frx_top_shell
    check_model frx_top u_top
}

if {$view ne "lane"} {
    # port budgets from the clock edge at the port, as a chip gives them
    set clock_tree_built 0
    read_sdc constraints/frx_top_func.sdc
    # The model is timed with propagated clocks too, because with an ideal
    # clock OpenSTA takes the model's clock tree path off every check, which
    # the model's margins already count.
    set_propagated_clock [all_clocks]

    set groups {
        lane_inputs {phy_lane*_char[*] phy_lane*_valid}
        capture_outputs {cap_data[*] cap_valid trig_out[*]}
        cap_ready {cap_ready}
        apb_inputs {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
        apb_outputs {apb_prdata[*] apb_pready apb_pslverr}
    }

    # worst setup and hold slack at every port, with the derates and without
    # A port that no path leaves or reaches is untimed. write_timing_model
    # sets the derates aside, so the model holds none, and only the timing
    # without them can agree with the flat layout port by port.
    foreach derates {derated plain} {
        if {$derates eq "plain"} {
            unset_timing_derate
        }
        set table [open $handoff/logs/ports_${view}_${derates}_$corner.txt w]
        dict for {group patterns} $groups {
            foreach port [get_ports $patterns] {
                set loads [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]
                set setup [get_property $port slack_max]
                set hold [get_property $port slack_min]
                if {$loads == 0 || $setup eq "INF"} {
                    set setup untimed
                    set hold untimed
                }
                puts $table [list $group [get_full_name $port] $setup $hold]
            }
        }
        close $table
    }
}

# model against flat, port by port
if {$view eq "model"} {
    set tolerance_ps 30.0
    foreach derates {plain derated} {
        foreach side {flat model} {
            set channel [open $handoff/logs/ports_${side}_${derates}_$corner.txt]
            foreach line [split [string trim [read $channel]] "\n"] {
                lassign $line group port setup hold
                dict set slacks $derates $side $port [list $group $setup $hold]
            }
            close $channel
        }
    }
    set columns "%s: %-16s %5s  %8s %8s %6s  %8s %8s %6s  %7s %7s"
    puts [format $columns $label "" "" setup "" "" hold "" "" derated ""]
    puts [format $columns $label group ports flat model diff flat model diff setup hold]
    dict for {group patterns} $groups {
        set row [list $label $group [llength [get_ports $patterns]]]
        foreach derates {plain derated} {
            foreach check {setup hold} index {1 2} {
                set flats {}
                set models {}
                set diff 0.0
                dict for {port flat} [dict get $slacks $derates flat] {
                    if {[lindex $flat 0] ne $group} continue
                    set flat_slack [lindex $flat $index]
                    set model_slack [lindex [dict get $slacks $derates model $port] $index]
                    if {"untimed" in [list $flat_slack $model_slack]} {
                        if {$flat_slack ne $model_slack} {
                            fault "$port $check is $flat_slack flat and $model_slack in the model"
                        }
                        continue
                    }
                    lappend flats $flat_slack
                    lappend models $model_slack
                    set apart [expr {$model_slack - $flat_slack}]
                    if {abs($apart) > abs($diff)} {
                        set diff $apart
                    }
                    if {$derates eq "plain" && abs($apart) > $tolerance_ps} {
                        fault [format "%s %s slack %.1f ps in the model and %.1f ps flat, %.1f ps apart" $port $check $model_slack $flat_slack $apart]
                    }
                }
                if {$derates eq "plain"} {
                    lappend row {*}[lmap value [list [tcl::mathfunc::min {*}$flats inf] [tcl::mathfunc::min {*}$models inf]] {format %.1f $value}]
                }
                lappend row [format %.1f $diff]
            }
        }
        puts [format $columns {*}$row]
    }
    puts "$label: slacks in ps, diff the model's less the flat one's, at most $tolerance_ps ps without derates"
}

if {$faults} {
    puts "$label: FAIL, $faults faults"
    exit 1
}
puts "$label: PASS"
