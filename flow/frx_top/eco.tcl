# no repair
# On the compact top (T27) the resizer stops this stage's first repair with
# RSZ-0074 on u_frame_map/_00241_, whose global route reaches one of its
# four pins, and the tool exits. Reading the extracted parasitics over
# placement estimates, routing every net globally again, and holding the
# net dont_touch all stopped the same way, and with every wire removed
# first the tool ended without a message in the clock slew repair. The
# stage therefore takes the routed layout over unchanged.
puts "eco: no repair on this level, the resizer stops with RSZ-0074; layout unchanged"
file copy -force $::env(OUT)/routed.odb $::env(OUT)/eco.odb
exit
