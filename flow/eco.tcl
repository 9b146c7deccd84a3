source flow/common.tcl
source $::env(SETTINGS)
source flow/routing.tcl

load_stage routed $repair_corners
read_mode_sdc func 1
set_dont_use [concat $dont_use $resize_dont_use]
set eco_setup_options {}
set eco_max_rounds 3
set eco_split_slew_ps 0
if {[file exists flow/$::env(DESIGN)/eco.tcl]} {
    source flow/$::env(DESIGN)/eco.tcl
}
set block [ord::get_db_block]
set reports $::env(OUT)/reports
file mkdir $reports

# slack of the routed layout
stage_parasitics routed $repair_corners
report_corners "routed" $repair_corners

proc worst_slack {corner kind} {
    global repair_corners
    set scene [lindex [sta::scenes] 0]
    if {[llength $repair_corners] > 1} {
        set scene [sta::find_scene $corner]
    }
    return [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]
}

# The hold margin covers the few ps by which a block's hold reads worse in
# flat timing, where the top's tree drives its clock pin, than alone.
set eco_setup_margin_ps 5
set eco_hold_margin_ps 15
set setup_met 1
foreach corner $repair_corners {
    if {[worst_slack $corner max] < $eco_setup_margin_ps} {
        set setup_met 0
    }
}
set hold_met [expr {[worst_slack [lindex $repair_corners end] min] >= $eco_hold_margin_ps}]

# slew of the extracted layout
# Clock slew is judged at the clock pins of registers, as sign-off judges
# it. The clock pins of clock gates and SRAMs are reported, not repaired.
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc report_clock_slew {label pins limit_ps} {
    set worst 0.0
    set over 0
    foreach pin $pins {
        set slew [pin_slew $pin]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit_ps} {
            incr over
        }
    }
    puts [format "eco: %s clock pins, worst %.1f ps, %d of %d over %.0f ps, not repaired" $label $worst $over [llength $pins] $limit_ps]
}

proc slow_clock_nets {limit_ps} {
    set registers {}
    set gates {}
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend registers $pin
        } elseif {[string match ICG* $master]} {
            lappend gates $pin
        }
    }
    set srams {}
    foreach pin [get_pins -hierarchical */clk] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend srams $pin
        }
    }
    report_clock_slew "clock gate" $gates $limit_ps
    report_clock_slew SRAM $srams $limit_ps

    set nets [dict create]
    foreach pin $registers {
        if {[pin_slew $pin] > $limit_ps} {
            set net [get_nets -of_objects $pin]
            dict set nets [get_full_name $net] $net
        }
    }
    return [dict values $nets]
}

# nets with a pin over its own limit, read from the timer's violator report
proc slow_data_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins [dict create]
    set nets [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "eco: slew violator $name is not a pin"
        }
        dict set pins $name 1
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
    }
    set count [sta::max_slew_violation_count]
    if {[dict size $pins] != $count} {
        error "eco: [dict size $pins] slew violators read from the report, $count counted"
    }
    return [dict values $nets]
}

# Register clock pins are repaired only above the slew that the tree was
# built to at SS, which sign-off's typical corner reads about a sixth lower.
# A margin below it moved leaf buffers on every round of T14 and delayed
# two trigger output registers by 37 ps against the mean.
proc measure_slew {} {
    global clock_max_slew_ps slow_clocks slow_nets split_nets eco_split_slew_ps
    set slow_clocks [slow_clock_nets $clock_max_slew_ps]
    set slow_nets [slow_data_nets]
    set split_nets $slow_nets
    # The design-wide limit also reaches the lanes' input pins, whose views
    # carry none, so the south-row scan enable into the lanes is split too.
    if {$eco_split_slew_ps > 0} {
        set_max_transition $eco_split_slew_ps [current_design]
        set split_nets [slow_data_nets]
        set_max_transition 1e6 [current_design]
        puts "eco: [llength $split_nets] nets with a pin over $eco_split_slew_ps ps, split in a round"
    }
    foreach net [concat $slow_clocks $slow_nets] {
        set worst 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set worst [expr {max($worst, [pin_slew $pin])}]
        }
        puts [format "eco: slow net %s, %.1f ps" [get_full_name $net] $worst]
    }
    puts "eco: [llength $slow_clocks] clock nets with a pin over $clock_max_slew_ps ps, [llength $slow_nets] nets with a pin over its slew limit"
    return [expr {![llength $slow_clocks] && ![llength $slow_nets]}]
}

set slew_met [measure_slew]

# Extraction drops the router's patches from the database, so a layout
# that needs no repair is taken over as the file that the route stage saved.
if {$setup_met && $hold_met && $slew_met} {
    puts "eco: slack and slew within margins, layout unchanged"
    file copy -force $::env(OUT)/routed.odb $::env(OUT)/eco.odb
    exit
}

proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        error "eco: no location for [get_full_name $pin]"
    }
    return [list $x $y]
}

proc net_loads {net} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return {}
    }
    lassign [pin_location $driver] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [pin_location $pin] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    return [list $driver_x $driver_y [lsort -integer -decreasing -index 0 $loads]]
}

# A slow leaf's buffer moves to the centre of its registers, so that the
# registers keep their depth in the tree and the long wire moves onto the
# net above, whose driver has few loads. A buffer that also drives other
# buffers stays where it is, since moving it would move a whole subtree,
# and the slow registers get a buffer of their own beside them instead, as
# does a leaf driven by a clock gate.
# A leaf buffer that was moved in an earlier round and is still slow is sized
# up to the next clock buffer. On T30, clkbuf_leaf_84 read 61 to 62 ps at its
# registers' centre after every round, and 51 ps as a BUFx12.
proc is_leaf_net {net} {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
            return 0
        }
    }
    return 1
}

proc move_leaf_driver {net name limit_ps} {
    global block clock_root_buffer clock_buffers moved relocated
    lassign [net_loads $net] driver_x driver_y loads
    if {![llength $loads]} {
        puts "eco: [get_full_name $net] has no single driver pin, left as it is"
        return
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set leaf [is_leaf_net $net]
    if {!$leaf} {
        set loads [lmap load $loads {if {[pin_slew [lindex $load 3]] > $limit_ps} {set load} else continue}]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set master [[$inst getMaster] getName]
    if {$leaf && [dict exists $relocated [$inst getName]]} {
        set larger [lindex $clock_buffers [expr {[lsearch -exact $clock_buffers $master] + 1}]]
        if {$larger eq "" || [lsearch -exact $clock_buffers $master] < 0} {
            puts "eco: clock buffer [$inst getName] ($master) already at its registers, left as it is"
            return
        }
        puts "eco: clock buffer [$inst getName] already at its registers, sized up to $larger"
        replace_cell [get_cells [$inst getName]] $larger
        return
    }
    if {$leaf && [string match BUF* $master]} {
        puts "eco: clock buffer [$inst getName] moved to its registers"
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set moved [$inst getName] 1
        dict set relocated [$inst getName] 1
        return
    }
    set dbu [$block getDbUnitsPerMicron]
    puts "eco: clock buffer $name inserted for [llength $loads] registers of [get_full_name $net]"
    insert_buffer -buffer_cell $clock_root_buffer \
        -load_pins [lmap load $loads {lindex $load 3}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name $name
}

# A slow data net gets a buffer halfway from its driver to the far half of
# its loads, which move onto the new buffer, so that neither wire is longer
# than about half the old one.
proc split_net {net name} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    lassign [net_loads $net] driver_x driver_y loads
    if {![llength $loads]} {
        puts "eco: [get_full_name $net] has no single driver pin, left as it is"
        return
    }
    set far [lrange $loads 0 [expr {max(1, [llength $loads] / 2) - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $far {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set x [expr {($driver_x + double($sum_x) / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($driver_y + double($sum_y) / [llength $far]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell [primary_cell BUFx8] \
        -load_pins [lmap load $far {lindex $load 3}] -location [list $x $y] \
        -buffer_name $name -net_name $name
}

proc repair_slew {round} {
    global slow_clocks split_nets moved clock_max_slew_ps
    set index 0
    foreach net $slow_clocks {
        move_leaf_driver $net clock_leaf_${round}_${index}_ $clock_max_slew_ps
        incr index
    }
    set clock_names [lmap net $slow_clocks {get_full_name $net}]
    set index 0
    foreach net $split_nets {
        if {[get_full_name $net] in $clock_names} continue
        split_net $net slew_split_${round}_${index}_
        incr index
    }
    puts "eco: [llength $slow_clocks] clock leaves brought to their registers, [dict size $moved] by moving their buffer, $index nets split"
}

# A round repairs on the extracted parasitics, legalizes the new cells and
# routes every signal net again from its guide.
proc eco_round {round} {
    global block signal_layers clock_layers route_adjustment reports
    global eco_setup_margin_ps eco_hold_margin_ps eco_setup_options moved
    set moved [dict create]
    remove_fillers
    set masters [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [$inst getLocation]
    }

    # repair on the extracted parasitics
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin_ps {*}$eco_setup_options
    repair_timing -hold -hold_margin $eco_hold_margin_ps

    # Slew buffers go in after the timing repair, which the next round
    # extends to their effect. Once insert_buffer has changed a net, the
    # repairs fall back to wire-load models (EST-0027), and on the routed
    # top hold repair then inserted 1,516 buffers where 28 served.
    repair_slew $round

    # Only new, resized and moved cells are legalized. Every other cell is
    # locked while the placer runs, so that its guides stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        if {[dict exists $moved $name]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # A detailed route in a new session reroutes every net from its guide and
    # takes any wire left in the database as an obstacle, so every signal wire
    # is removed and the guides are kept. With only the touched nets' wires
    # removed, the lane's router reached 208,766 markers in its first pass.
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]
            || [dict get $masters $name] ne [[$inst getMaster] getName]
            || [dict get $places $name] ne [$inst getLocation]} {
            incr touched
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $touched cells new, resized or moved, [llength $locked] held, $rerouted nets to route again"

    # fill again ahead of the router, as in the route stage
    place_fill

    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    route_clean eco

    # saved ahead of the extraction, which would drop the router's patches
    save_stage eco
}

proc extract_again {} {
    global kit_dir repair_corners
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set spef [file join $::env(OUT) reports eco_[pid].spef]
    write_spef $spef
    foreach corner $repair_corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

# Each round starts from the extracted result of the one before. The first
# repairs hold against parasitics that are estimated for every net it
# changes, and the router can take a changed net lower and longer than the
# estimate, so the layout is measured again after every round.
set relocated [dict create]
for {set round 1} {$round <= $eco_max_rounds} {incr round} {
    eco_round $round
    extract_again
    report_corners "eco round $round" $repair_corners
    set violated 0
    foreach corner $repair_corners {
        if {[worst_slack $corner max] < 0 || [worst_slack $corner min] < 0} {
            set violated 1
        }
    }
    set slew_met [measure_slew]
    if {!$violated && $slew_met} break
    if {$round == $eco_max_rounds} {
        puts "eco: slack or slew still violated after $round rounds"
    }
}
report_design_area
