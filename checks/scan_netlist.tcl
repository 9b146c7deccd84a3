read_db $::env(ODB)
set block [ord::get_db_block]
if {[info exists ::env(EDIT)]} {
    foreach edit $::env(EDIT) {
        puts "scan_netlist: applying $edit"
        source $edit
    }
}

# cells without signal pins have no simulation model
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
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
puts "scan_netlist: [$block getName] written to $::env(NETLIST)"
