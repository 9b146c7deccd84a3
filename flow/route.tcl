source flow/common.tcl
source $::env(SETTINGS)

load_stage grouted
set reports $::env(OUT)/reports
file mkdir $reports

# Decap and filler cells go in ahead of the router, because decap cells
# carry M1 shapes that must never land on finished wires.
set fill {}
foreach size {10 6 4 2 1} {
    lappend fill [primary_cell DECAPx$size]
}
lappend fill [primary_cell FILLER] [primary_cell FILLERxp5]
filler_placement $fill
check_placement -verbose

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "route: the design has unrouted nets"
}

# no marker may remain from the router
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set handle [open $reports/route_drc.rpt]
    set markers [regexp -all -line {violation type:} [read $handle]]
    close $handle
}
puts "route: $markers DRC markers"
if {$markers} {
    write_db $::env(OUT)/routed_drc.odb
    error "route: $markers DRC markers left, see $reports/route_drc.rpt"
}

save_stage routed
