source flow/common.tcl
source $::env(SETTINGS)
source flow/routing.tcl

load_stage grouted
set reports $::env(OUT)/reports
file mkdir $reports

# Decap and filler cells go in ahead of the router, because decap cells
# carry M1 shapes that must never land on finished wires.
place_fill

# detailed route, with no marker left
set_routing_layers -signal $signal_layers -clock $clock_layers
route_clean route

save_stage routed
