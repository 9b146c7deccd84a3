set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes [macro_instances frx_lane]

# register tree
# The lanes' clock pins are held off like the SRAMs', because the tree
# builder would put them on one macro tree with the clock gates and delay
# every register to the lanes' insertion.
set lane_pins {}
foreach inst $lanes {
    set pin [$inst findITerm clk_char]
    lappend lane_pins $pin
    $pin disconnect
}

# SRAM gates
# A gate whose SRAM is held off drives nothing, which is how these gates
# are found here and again once the tree is built.
set idle_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
        dict set idle_gates [$inst getName] 1
    }
}

# The SRAM gates are sized up to ICGx4 before the tree is built. An ICGx1
# drives the macro's 25 fF clock pin with 235 ps of slew at SS and clocks
# the SRAM about 190 ps after its address registers, and hold repair then
# puts its buffers on nets that are critical for setup.
set sram_gate [[ord::get_db] findMaster [primary_cell ICGx4]]
dict for {name unused} $idle_gates {
    [$block findInst $name] swapMaster $sram_gate
}
puts "cts: [dict size $idle_gates] SRAM gates sized to [$sram_gate getName]"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable

# SRAM gate padding
# A gate whose SRAM is held off looks to the tree builder like a sink with
# no latency below it, and it pads the gate's branch with delay buffers to
# the other gates' subtrees, about 450 ps at SS. Every delay buffer that
# feeds only such gates is bypassed again, so that the SRAM clock leaves
# its gate at the register tree's depth.
proc feeds_idle_gates {inst} {
    global idle_gates
    set net [[$inst findITerm Y] getNet]
    # a dummy load of the tree builder has no output net
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $idle_gates [$load getName]]} continue
        if {[string match BUF* [[$load getMaster] getName]] && [feeds_idle_gates $load]} continue
        return 0
    }
    return 1
}

set padding {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]] && [feeds_idle_gates $inst]} {
        lappend padding $inst
    }
}
foreach inst $padding {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set removed [llength $padding]
puts "cts: $removed padding buffers taken off the SRAM gates"

# root at the strip centre
# The port sits at the south edge between two lanes, and the channel there
# has no rows, so the root buffers are moved up into the strip and the trunk
# from the port crosses the channel as a plain wire.
set lane_top 0
foreach inst $lanes {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
}
set core [$block getCoreArea]
set root_x [expr {round(([$core xMin] + [$core xMax]) / 2.0)}]
set root_y [expr {round(($lane_top + [$core yMax]) / 2.0)}]
set port_net [[$block findBTerm clk_char] getNet]
# The clock gates get a tree of their own beside the registers', so the
# port may drive more than one root.
set top_roots {}
foreach iterm [$port_net getITerms] {
    set root [$iterm getInst]
    lappend top_roots [$root getName]
    puts [format "cts: root %s moved from %.1f %.1f to %.1f %.1f" [$root getName] \
        {*}[lmap value [$root getLocation] {expr {double($value) / $dbu}}] \
        [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
}

# lane branch
# The lanes hang on a buffer of their own off the port's net, so that
# their clock pins never load the register tree's roots.
foreach pin $lane_pins {
    $pin connect $port_net
}
set lane_clock_pins [get_pins [lmap inst $lanes {string cat [$inst getName] /clk_char}]]
insert_buffer -buffer_cell $clock_root_buffer -load_pins $lane_clock_pins \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($lane_top) / $dbu + 2.0}]] \
    -buffer_name clk_char_lanes_root -net_name clk_char_lanes
set lanes_root [[[[lindex $lanes 0] findITerm clk_char] getNet] getFirstDriverInst]
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lane insertion delay at the slow corner
set handle [open [block_views frx_lane]/frx_lane_SS.lib]
set liberty [read $handle]
close $handle
if {![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $liberty -> insertion]} {
    error "cts: the lane's SS view gives no max_clock_tree_path on clk_char"
}

# top registers that face each lane
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc facing_clock_pins {inst} {
    set lane [get_cells [$inst getName]]
    set outputs [get_pins -of_objects $lane -filter "direction == output"]
    set inputs {}
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk_char" && ![string match scan_* [get_property $pin lib_pin_name]]} {
            lappend inputs $pin
        }
    }
    set registers {}
    foreach pin [concat [get_fanout -from $outputs -flat -endpoints_only] [get_fanin -to $inputs -flat -startpoints_only]] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match SDF* $master] && ![string match DFF* $master]} continue
        foreach clock [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $clock lib_pin_name] eq "CLK"} {
                lappend registers $clock
            }
        }
    }
    return [lsort -unique $registers]
}

# Every lane's registers see the pin arrival plus the insertion delay, and
# the top registers that face it must see the same. The lanes are first
# evened out by buffers on the pins of the early ones. Then the top's own
# roots are delayed as a whole, by buffers between the port and the roots,
# so that balancing the facing registers moves no top path apart.
set delay_buffer [primary_cell BUFx2]
set tolerance_ps 10.0
set facing {}
foreach inst $lanes {
    set facing [concat $facing [facing_clock_pins $inst]]
}
set facing [lsort -unique $facing]
if {![llength $facing]} {
    error "cts: no top register faces a lane"
}

proc lane_arrival {name} {
    global insertion
    return [expr {[clock_arrival [get_pins $name/clk_char]] + $insertion}]
}

for {set round 0} {$round < 12} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap inst $lanes {lane_arrival [$inst getName]}]]
    set early {}
    foreach inst $lanes {
        set name [$inst getName]
        set arrival [lane_arrival $name]
        puts [format "cts: lanes round %d, %s registers at %.1f ps" $round $name $arrival]
        if {$latest - $arrival > $tolerance_ps} {
            lappend early $name
        }
    }
    if {![llength $early]} break
    # insert_buffer crashes when it has to make up the names itself
    foreach name $early {
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/clk_char] \
            -buffer_name ${name}_clock_delay_$round -net_name ${name}_clock_$round
    }
    estimate_parasitics -placement
}

set roots [get_pins [lmap name $top_roots {string cat $name /A}]]

# insert_buffer appends a number to the names it is given, so the new
# buffer is never looked up by name, and a net whose every load moves is
# split after its driver instead
proc delay_pins {pins name} {
    global delay_buffer
    set net [get_nets -of_objects [lindex $pins 0]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == [llength $pins]} {
        insert_buffer -buffer_cell $delay_buffer -net $net -buffer_name ${name}_delay -net_name $name
    } else {
        insert_buffer -buffer_cell $delay_buffer -load_pins $pins -buffer_name ${name}_delay -net_name $name
    }
}

for {set round 0} {$round < 16} {incr round} {
    set lane_mean 0.0
    foreach inst $lanes {
        set lane_mean [expr {$lane_mean + [lane_arrival [$inst getName]] / [llength $lanes]}]
    }
    set sum 0.0
    foreach pin $facing {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    set top_mean [expr {$sum / [llength $facing]}]
    set gap [expr {$lane_mean - $top_mean}]
    puts [format "cts: roots round %d, lane registers at %.1f ps, %d facing registers at %.1f ps" \
        $round $lane_mean [llength $facing] $top_mean]
    if {abs($gap) <= $tolerance_ps} break
    if {$round == 15} {
        puts [format "cts: the lanes are left %.1f ps apart from their facing registers" $gap]
        break
    }
    if {$gap > 0} {
        delay_pins $roots clk_char_roots_$round
    } else {
        delay_pins [get_pins [$lanes_root getName]/A] clk_char_lanes_$round
    }
    estimate_parasitics -placement
}
