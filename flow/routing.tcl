# decap and filler cells in every free site
proc place_fill {} {
    set fill {}
    foreach size {10 6 4 2 1} {
        lappend fill [primary_cell DECAPx$size]
    }
    lappend fill [primary_cell FILLER] [primary_cell FILLERxp5]
    filler_placement $fill
    check_placement -verbose
}

# Detailed route, which stops on an unrouted net or on any marker left by
# the router. The database with its markers is kept for a look.
proc route_clean {label} {
    set reports $::env(OUT)/reports
    detailed_route -output_drc $reports/${label}_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "$label: the design has unrouted nets"
    }
    set markers 0
    if {[file exists $reports/${label}_drc.rpt]} {
        set handle [open $reports/${label}_drc.rpt]
        set markers [regexp -all -line {violation type:} [read $handle]]
        close $handle
    }
    puts "$label: $markers DRC markers"
    if {$markers} {
        write_db $::env(OUT)/${label}_drc.odb
        error "$label: $markers DRC markers left, see $reports/${label}_drc.rpt"
    }
}
