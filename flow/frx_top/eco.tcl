# no repair
# On the compact top the resizer stops every repair of this stage with
# RSZ-0074 ("Failed to build tree from global routes for pin
# u_frame_map/g_bank[1].index[5]/QN and net u_frame_map/_00241_: found route
# to 1 pins, expected 4"): with the routed wires kept, with every wire
# removed and every net routed globally again, and with the net and its
# cells held dont_touch (T27). The tool then exits, so the stage takes the
# routed layout over unchanged and its setup and hold misses stay open.
puts "eco: no repair on this level, the resizer stops with RSZ-0074; layout unchanged"
file copy -force $::env(OUT)/routed.odb $::env(OUT)/eco.odb
exit
