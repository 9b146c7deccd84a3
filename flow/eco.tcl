source flow/common.tcl
source $::env(SETTINGS)
source flow/routing.tcl

load_stage routed $repair_corners
read_mode_sdc func 1
set_dont_use [concat $dont_use $resize_dont_use]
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
# The tree builder judges leaf wires by estimated parasitics on M5, and a
# leaf that is routed lower and longer can leave its far clock pins over
# the limit. The same goes for long nets from a block's output pins.
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc slow_clock_nets {limit_ps} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[pin_slew $pin] > $limit_ps} {
            set net [get_nets -of_objects $pin]
            dict set nets [get_full_name $net] $net
        }
    }
    return [dict values $nets]
}

set clock_slew_margin_ps 5
set clock_slew_target_ps [expr {$clock_max_slew_ps - $clock_slew_margin_ps}]
set slow_clocks [slow_clock_nets $clock_slew_target_ps]
set slow_pins [sta::max_slew_violation_count]
puts "eco: [llength $slow_clocks] clock nets with a pin over $clock_slew_target_ps ps, $slow_pins pins over their slew limit"
set slew_met [expr {![llength $slow_clocks] && $slow_pins == 0}]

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

# Each slow leaf net gets a buffer halfway from its driver to the far half
# of its loads, which move onto the new buffer, so that neither wire is
# longer than about half the old one.
proc repair_slew {} {
    global block slow_clocks slow_pins clock_root_buffer
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach net $slow_clocks {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "eco: clock net [get_full_name $net] has [llength $driver] drivers"
        }
        lassign [pin_location $driver] driver_x driver_y
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lassign [pin_location $pin] x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
        }
        set loads [lsort -integer -decreasing -index 0 $loads]
        set far [lrange $loads 0 [expr {max(1, [llength $loads] / 2) - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $far {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set x [expr {($driver_x + double($sum_x) / [llength $far]) / 2.0 / $dbu}]
        set y [expr {($driver_y + double($sum_y) / [llength $far]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $clock_root_buffer \
            -load_pins [lmap load $far {lindex $load 3}] -location [list $x $y] \
            -buffer_name clock_split_$split -net_name clock_split_$split
        incr split
    }
    puts "eco: $split clock leaf nets split"
    if {$slow_pins > 0} {
        repair_design
    }
}

# A round repairs on the extracted parasitics, legalizes the new cells and
# routes every signal net again from its guide.
proc eco_round {round} {
    global block signal_layers clock_layers route_adjustment reports
    global eco_setup_margin_ps eco_hold_margin_ps
    remove_fillers
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # repair on the extracted parasitics
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -start_incremental
    if {$round == 1} {
        repair_slew
    }
    repair_timing -setup -setup_margin $eco_setup_margin_ps
    repair_timing -hold -hold_margin $eco_hold_margin_ps

    # Only new and resized cells are legalized. Every other cell is locked
    # while the placer runs, so that its guides stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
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
    # is removed and the guides are kept.
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: [llength $locked] cells held, $rerouted nets to route again"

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

eco_round 1
stage_parasitics routed $repair_corners
report_corners "eco" $repair_corners

# The first round repairs hold against parasitics that are estimated for
# every net it changes, and a clock net split there can move its loads
# further than the estimate shows. A second round follows only where the
# first left a real violation, and it starts from the extracted layout.
set violated 0
foreach corner $repair_corners {
    if {[worst_slack $corner max] < 0 || [worst_slack $corner min] < 0} {
        set violated 1
    }
}
if {$violated} {
    eco_round 2
    extract_again
    report_corners "eco round 2" $repair_corners
}
report_design_area
