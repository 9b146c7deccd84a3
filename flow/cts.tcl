source flow/common.tcl
source $::env(SETTINGS)

load_stage placed $repair_corners
read_mode_sdc func
set_dont_use [concat $dont_use $resize_dont_use]

# The SRAM clock pins leave their gate's net while the tree is built and
# return to it afterwards, so that the gate hangs on the register tree and
# the tree builder never gives the macros a tree of their own.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName] has no clock"
    }
    lappend sram_clocks [list $pin $net]
    $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# SRAM gates
# A gate drives its macro's 25 fF clock pin alone, a few um away, with
# 237 ps of slew at SS as an ICGx1, 64 ps as an ICGx4 and 54 ps as an
# ICGx5, so every SRAM gate is sized to sram_gate_cell before the tree is
# built. A slow SRAM clock also left hold repair buffering nets that are
# critical for setup.
set block [ord::get_db_block]
set sram_gates [dict create]
foreach pair $sram_clocks {
    set driver [[lindex $pair 1] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    dict set sram_gates [[$driver getInst] getName] 1
}
set sram_gate_master [[ord::get_db] findMaster [primary_cell $sram_gate_cell]]
dict for {name unused} $sram_gates {
    [$block findInst $name] swapMaster $sram_gate_master
}
puts "cts: [dict size $sram_gates] SRAM gates sized to [$sram_gate_master getName]"

# clock pins of registers, clock gates, SRAMs and hardened blocks
proc clock_pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_pins {} {
    set pins [dict create register {} gate {} SRAM {} block {}]
    foreach pin [get_pins -hierarchical {*/CLK */clk */clk_char}] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set name [get_property $pin lib_pin_name]
        if {[regexp {^(SDF|DFF)} $master]} {
            dict lappend pins register $pin
        } elseif {[string match ICG* $master] && $name eq "CLK"} {
            dict lappend pins gate $pin
        } elseif {[string match fakeram* $master] && $name eq "clk"} {
            dict lappend pins SRAM $pin
        } elseif {$master in [hard_blocks] && $name eq "clk_char"} {
            dict lappend pins block $pin
        }
    }
    return $pins
}

proc report_clock_pins {label limit_ps} {
    dict for {kind pins} [clock_pins] {
        if {![llength $pins]} continue
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin $pins {
            set slew [clock_pin_slew $pin]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit_ps} {
                incr over
            }
        }
        puts [format "%s: %s clock pins, worst %.1f ps at %s, %d of %d over %.0f ps" \
            $label $kind $worst $worst_pin $over [llength $pins] $limit_ps]
    }
}

# A clock net with a pin over the limit has its buffer moved to the centre
# of its sinks when it drives only sinks and stands away from them.
# Otherwise the farther half of its sinks moves onto a new buffer halfway
# between the driver and them, so that neither wire is longer than about
# half the old one. A dummy load of the tree builder has no output net and
# counts as neither sink nor buffer.
proc is_dummy_load {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[llength [get_nets -quiet -of_objects $other]]} {
            return 0
        }
    }
    return 1
}

proc pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

proc repair_clock_pins {label limit_ps kinds} {
    global block clock_root_buffer
    set dbu [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set nets [dict create]
        dict for {kind pins} [clock_pins] {
            if {$kind ni $kinds} continue
            foreach pin $pins {
                if {[clock_pin_slew $pin] > $limit_ps} {
                    set net [get_nets -of_objects $pin]
                    dict set nets [get_full_name $net] $net
                }
            }
        }
        if {![dict size $nets]} break
        set moved 0
        set index 0
        dict for {name net} $nets {
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} continue
            set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            lassign [pin_xy $driver] driver_x driver_y
            set leaf 1
            set sinks {}
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                if {[regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                    if {![is_dummy_load $pin]} {
                        set leaf 0
                    }
                    continue
                }
                lassign [pin_xy $pin] x y
                lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
            }
            if {![llength $sinks]} continue
            set xs [lmap sink $sinks {lindex $sink 1}]
            set ys [lmap sink $sinks {lindex $sink 2}]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            if {$leaf && abs($x - $driver_x) + abs($y - $driver_y) > 10.0 * $dbu
                && [string match BUF* [[$buffer getMaster] getName]]} {
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                incr moved
                continue
            }
            set sinks [lsort -integer -decreasing -index 0 $sinks]
            set far [lrange $sinks 0 [expr {max(1, [llength $sinks] / 2) - 1}]]
            set sum_x 0
            set sum_y 0
            foreach sink $far {
                incr sum_x [lindex $sink 1]
                incr sum_y [lindex $sink 2]
            }
            set x [expr {($driver_x + double($sum_x) / [llength $far]) / 2.0 / $dbu}]
            set y [expr {($driver_y + double($sum_y) / [llength $far]) / 2.0 / $dbu}]
            set name clock_pin_${round}_${index}_
            insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap sink $far {lindex $sink 3}] \
                -location [list $x $y] -buffer_name $name -net_name $name
            incr index
        }
        puts "$label: pin slew round $round, [dict size $nets] clock nets over $limit_ps ps, $moved buffers moved to their sinks, $index inserted"
    }
    estimate_parasitics -placement
}

# tree, in the level's own way where it has one
configure_cts_characterization -max_slew $clock_max_slew_ps
if {[file exists flow/$::env(DESIGN)/cts.tcl]} {
    source flow/$::env(DESIGN)/cts.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -sink_clustering_enable -repair_clock_nets
}

foreach pair $sram_clocks {
    lassign $pair pin net
    $pin connect $net
}
detailed_placement

# budgets again, now against the tree
read_mode_sdc func 1
estimate_parasitics -placement
report_corners "cts before repair" $repair_corners
report_clock_skew

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "cts" $repair_corners
report_clock_skew
report_clock_pins cts $clock_max_slew_ps
report_design_area

save_stage cts
