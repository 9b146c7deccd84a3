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
# Extraction drops the router's patches from the database, so a layout
# that needs no repair is taken over as the file that the route stage saved.
if {$setup_met && $hold_met} {
    puts "eco: slack within margins, layout unchanged"
    file copy -force $::env(OUT)/routed.odb $::env(OUT)/eco.odb
    exit
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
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

stage_parasitics routed $repair_corners
report_corners "eco" $repair_corners
report_design_area
