# edits named in EDIT, applied to the database in memory before a check
proc apply_edits {tag} {
    if {[info exists ::env(EDIT)]} {
        foreach edit $::env(EDIT) {
            puts "$tag: applying $edit"
            uplevel #0 [list source $edit]
        }
    }
}

# netlist without the cells that have no signal pin (taps, fill, decap)
proc write_logic_netlist {block path} {
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $path
}
