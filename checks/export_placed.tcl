set kit $::env(KIT)
set out $::env(OUT)
set corners {SS FF}

# liberty at the slow corner is enough to link, and every corner shares one RC set
foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
    read_liberty $lib
}
foreach lib [glob $kit/lib/NLDM/fakeram*.lib] {
    read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
}
read_db $::env(ODB)
source $kit/setRC.tcl
set block [ord::get_db_block]
if {[info exists ::env(EDIT)]} {
    foreach edit $::env(EDIT) {
        puts "export_placed: applying $edit"
        source $edit
    }
}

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
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells [lsort -unique $physical] $out/layout/final.v
foreach corner $corners {
    estimate_parasitics -placement -spef_file $out/parasitics/$corner.spef
}
puts "export_placed: [$block getName] to $out"
