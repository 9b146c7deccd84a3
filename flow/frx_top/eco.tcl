# On the compact top (T27) the buffer removal move of the setup repair
# stops the tool with RSZ-0074 on u_frame_map/_00241_, whose global route
# reaches one of its four pins, so setup is repaired by sizing, pin swaps
# and cloning only.
set eco_setup_options {-skip_buffering -skip_buffer_removal}

# T30's later rounds took u_frame_map/net1790 from 287 to 333 ps and net1848
# from 256 to 330 ps, as hold buffers and reroutes lengthened them, so every
# round splits any net over 80% of the 320 ps limit, and a fourth round is
# allowed.
set eco_split_slew_ps 256
set eco_max_rounds 4

source flow/frx_top/balance.tcl
stage_parasitics routed $repair_corners

# lanes against their facing registers, once extracted
# The tree stage balances them on placement estimates, which put each stage
# of the top's register tree about 10% slower than routed, while the
# lanes' long branch wires keep their delay. On T35's routed layout the
# lanes' registers stood about 20 ps after the top registers that face
# them, and the flat design's mean 20.8 ps after the top's own. The top's
# roots get one more BUFx2 while the lanes stand more than 10 ps late, and
# the lanes' branch one while they stand that far early.
set delay_buffer [primary_cell BUFx2]
set lanes [macro_instances frx_lane]
lassign [lane_view_latency SS] lane_registers insertion
set facing [lsort -unique [concat {*}[lmap inst $lanes {facing_clock_pins $inst}]]]
set port_net [[[ord::get_db_block] findBTerm clk_char] getNet]
set lanes_root [[[[lindex $lanes 0] findITerm clk_char] getNet] getFirstDriverInst]
while {[[[$lanes_root findITerm A] getNet] getName] ne [$port_net getName]} {
    set lanes_root [[[$lanes_root findITerm A] getNet] getFirstDriverInst]
    if {$lanes_root eq "NULL"} {
        error "eco: the lanes' clock branch does not start on the port's net"
    }
}
set roots {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $lanes_root} {
        lappend roots [[$iterm getInst] getName]/A
    }
}
for {set round 0} {$round < 3} {incr round} {
    set lane_mean 0.0
    foreach inst $lanes {
        set arrival [expr {[clock_arrival [get_pins [$inst getName]/clk_char]] + $insertion}]
        set lane_mean [expr {$lane_mean + $arrival / [llength $lanes]}]
    }
    set top_mean [mean_arrival $facing]
    set gap [expr {$lane_mean - $top_mean}]
    puts [format "eco: lanes round %d, lane registers at %.1f ps, %d facing registers at %.1f ps" \
        $round $lane_mean [llength $facing] $top_mean]
    if {abs($gap) <= 10.0} break
    if {$gap > 0} {
        delay_pins [get_pins $roots] clk_char_roots_eco_$round
    } else {
        delay_pins [get_pins [$lanes_root getName]/A] clk_char_lanes_eco_$round
    }
}

# Port paths are repaired against the flat design's reference as well,
# since the two means lie apart by about 10 ps even with the lanes balanced.
read_sdc_against_flat_reference func
