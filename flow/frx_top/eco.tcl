# repair estimates
# The resizer estimates the nets that it changes from their global routes
# once the incremental global route has started, and on T27 it stopped on
# a net whose route reached one of its four pins (RSZ-0074 on
# u_frame_map/_00241_). The extracted parasitics are read again over
# placement estimates, so that every unchanged net keeps its extracted
# values and a changed one is estimated from its placement.
proc level_before_repair {} {
    global repair_corners
    set spef [file join $::env(OUT) reports repair_[pid].spef]
    write_spef $spef
    estimate_parasitics -placement
    foreach corner $repair_corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
}
