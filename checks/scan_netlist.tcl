source checks/netlist.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
apply_edits scan_netlist
write_logic_netlist $block $::env(NETLIST)
puts "scan_netlist: [$block getName] written to $::env(NETLIST)"
