# fresh global route
# Once the incremental global route has started, the resizer estimates the
# nets that it changes from their global routes, and on T27 it stopped on a
# net whose route from the route stage reached one of its four pins (RSZ-0074
# on u_frame_map/_00241_). Every net is therefore routed globally again
# before a round, which costs nothing in wires, since the round routes
# every net again in detail.
proc level_before_round {} {
    global signal_layers clock_layers route_adjustment
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route
}
