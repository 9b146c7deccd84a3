# constraints that name nothing, and endpoints that nothing constrains
proc check_constraints {sdc} {
    tee -variable text [list read_sdc $sdc]
    set misses [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $text]
    if {[llength $misses]} {
        error "checks: $sdc does not read cleanly:\n[join $misses \n]"
    }
    tee -variable text {check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks}
    if {[string trim $text] ne ""} {
        error "checks: check_setup is not clean:\n$text"
    }

    # scan inputs wait for the chains, which are stitched after global placement
    tee -variable text {check_setup -verbose -unconstrained_endpoints}
    set open {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $name]]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} continue
        lappend open $name
    }
    if {[llength $open]} {
        error "checks: [llength $open] unconstrained endpoints, first [lrange $open 0 9]"
    }
}

# macros inside the core, on the grid, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "[$inst getName] is off the manufacturing grid"
        }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "[$inst getName] is not placed"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "checks: illegal macros:\n[join $faults \n]"
    }
}

# every supply pin on its net
proc check_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "checks: [llength $faults] supply pins unconnected, first [lrange $faults 0 9]"
    }
}
