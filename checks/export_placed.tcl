source checks/netlist.tcl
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
apply_edits export_placed

file mkdir $out/layout $out/parasitics
write_logic_netlist $block $out/layout/final.v
foreach corner $corners {
    estimate_parasitics -placement -spef_file $out/parasitics/$corner.spef
}
puts "export_placed: [$block getName] to $out"
