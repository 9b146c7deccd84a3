set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes [macro_instances frx_lane]

# lane scan enables
# The lanes take scan_en on their south edge. Repair had buffered them with
# the strip's scan flops, so each enable net left the strip across a lane,
# where M7 is the only free layer, and the compact top's global route ran
# a column of overflowing gcells over u_lane2 and u_lane3. They are fed
# from the port's input buffer along the south row instead.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$port_buffer findITerm Y] getNet]
set enable_pins {}
foreach inst $lanes {
    set pin [$inst findITerm scan_en]
    $pin disconnect
    $pin connect $enable_net
    lappend enable_pins [$inst getName]/scan_en
}
set core [$block getCoreArea]
insert_buffer -buffer_cell [primary_cell BUFx12] -load_pins [get_pins $enable_pins] \
    -location [list [expr {double([$core xMin]) / $dbu + 1.0}] [expr {double([$core yMin]) / $dbu + 1.0}]] \
    -buffer_name lane_scan_enable -net_name lane_scan_enable
puts "cts: scan_en of [llength $enable_pins] lanes fed along the south row from [$port_buffer getName]"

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

# The tree builder judges a leaf's wire at the M5 estimate, while the router
# reaches the registers on M2 and M3, so leaf clusters are kept small enough
# that no leaf wire is long on any layer. Within 20 um alone the builder
# chose leaves of 30 registers, several of which reached 62 ps of slew at
# SS once routed, so the register count of a leaf is bounded too. The clock
# gates' own tree is clustered within 60 um, where the default of 300 um
# left a gate's clock pin at 114 ps.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_max_diameter $clock_cluster_diameter_um -sink_clustering_size $clock_cluster_size \
    -macro_clustering_max_diameter $gate_cluster_diameter_um

# SRAM gate padding
# A gate whose SRAM is held off looks to the tree builder like a sink with
# no latency below it, and it pads the gate's branch with delay buffers to
# the other gates' subtrees, about 450 ps at SS. Every delay buffer that
# feeds only such gates is bypassed again, so that the SRAM clock leaves
# its gate at the register tree's depth.
proc feeds_sram_gates {inst} {
    global sram_gates
    set net [[$inst findITerm Y] getNet]
    # a dummy load of the tree builder has no output net
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $sram_gates [$load getName]]} continue
        if {[string match BUF* [[$load getMaster] getName]] && [feeds_sram_gates $load]} continue
        return 0
    }
    return 1
}

set padding {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]] && [feeds_sram_gates $inst]} {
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

# leaf buffers at their registers
# The tree builder puts a leaf buffer at its branch point, which on the
# small gated trees of the frame map and the rebuild stage lies up to 65 um
# from the leaf's registers, and the router reaches them on M2 and M3. Such
# a buffer moves to the centre of its registers, so that the long wire lies
# on the net above, whose driver has few loads.
set leaf_distance_um 10.0
set leaf_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set xs {}
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_distance_um * $dbu} continue
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_moves
}
puts "cts: $leaf_moves leaf buffers moved to their registers"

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

# lane branches
# The lanes hang on a buffer of their own off the port's net, so that
# their clock pins never load the register tree's roots. Below it the
# branches are built alike, with the same cells and about the same wire to
# every lane: a buffer halfway to each pair of lanes, one midway between
# the pair's clock pins and one at each pin, no wire longer than about
# 80 um. Left to repair_clock_nets, the outer lanes got wire buffers and the
# inner ones delay buffers, and u_lane3 arrived 10 to 18 ps after the other
# lanes at FF while SS was nearly even.
foreach pin $lane_pins {
    $pin connect $port_net
}
set lane_clock_pins [get_pins [lmap inst $lanes {string cat [$inst getName] /clk_char}]]
set root_um [expr {double($root_x) / $dbu}]
set branch_y [expr {double($lane_top) / $dbu + 2.0}]
insert_buffer -buffer_cell $clock_root_buffer -load_pins $lane_clock_pins -location [list $root_um $branch_y] \
    -buffer_name clk_char_lanes_root -net_name clk_char_lanes
set lanes_root [[[[lindex $lanes 0] findITerm clk_char] getNet] getFirstDriverInst]

set ordered [lsort -real -index 1 [lmap inst $lanes {
    lassign [[$inst findITerm clk_char] getAvgXY] found x y
    list [$inst getName] [expr {double($x) / $dbu}]
}]]
foreach {first second} $ordered side {west east} {
    set pins [get_pins [list [lindex $first 0]/clk_char [lindex $second 0]/clk_char]]
    set middle [expr {([lindex $first 1] + [lindex $second 1]) / 2.0}]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -location [list [expr {($root_um + $middle) / 2.0}] $branch_y] \
        -buffer_name clk_char_lanes_${side}_trunk -net_name clk_char_lanes_${side}_trunk
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -location [list $middle $branch_y] \
        -buffer_name clk_char_lanes_${side} -net_name clk_char_lanes_${side}
}
foreach pair $ordered {
    lassign $pair name x
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $name/clk_char] -location [list $x $branch_y] \
        -buffer_name ${name}_clock -net_name ${name}_clock
}
repair_clock_nets

# gate leaves
# Clock gate pins are brought to 50 ps here, because the balancing and
# repair that follow took one from under 60 to 61.3 ps at SS. Register leaves
# are left to the eco stage, since splitting them here left a port
# register 39.1 ps from the mean. The repair must come after the lanes'
# pins are connected, as a raw connect after an estimate stops the next
# insert_buffer (EST-0104).
repair_clock_pins cts $gate_slew_target_ps {gate SRAM}

# lane insertion delay at the slow corner
# The lane's registers are balanced against their mean clock latency, which
# the lane's views stage writes beside the SS view. The middle of the view's
# shortest and longest clock tree paths (188.7 ps on R15) lies 21 ps ahead
# of that mean (209.9 ps), and the facing registers balanced to it ended
# 47 to 48 ps ahead of the lanes' registers in flat timing on T27.
source flow/frx_top/ports.tcl
lassign [lane_view_latency SS] count insertion
puts [format "cts: lane registers balanced at their mean clock latency of %.1f ps over %d registers" $insertion $count]

# top registers that face each lane
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# clock pins of the registers that drive or capture a net through buffers
# and inverters only, forward from an input port or a lane output and back
# from the rest
proc register_clock_pins {net forward} {
    set wanted [expr {$forward ? {D} : {QN Q}}]
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach other [get_pins -of_objects $net] {
            set cell [get_cells -of_objects $other]
            set master [get_property $cell ref_name]
            set name [get_property $other lib_pin_name]
            if {[regexp {^(SDF|DFF)} $master] && $name in $wanted} {
                lappend found [get_pins [get_full_name $cell]/CLK]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $name eq ($forward ? "A" : "Y")} {
                lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/[expr {$forward ? "Y" : "A"}]]]
            }
        }
    }
    return $found
}

proc facing_clock_pins {inst} {
    set registers {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk_char" || [string match scan_* $name]} continue
        lappend registers {*}[register_clock_pins [get_nets -of_objects $pin] [expr {[get_property $pin direction] eq "output"}]]
    }
    return [lsort -unique $registers]
}

# port registers
# Sign-off holds every clk_char register on a path from or to a port,
# through logic too, within 45 ps of the mean arrival over all clk_char
# registers, so that mean is the target here. scan_en is held constant in
# each mode and starts no path.
proc is_char_register {pin} {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        return 0
    }
    set clocks [get_property $pin clocks]
    return [expr {[llength $clocks] == 1 && [get_property [lindex $clocks 0] full_name] eq "clk_char"}]
}

# clock pins of the registers that a port's paths start or end at, traced
# through any logic up to registers, clock gates and lanes
proc port_path_registers {bterm} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set side [expr {$forward ? "INPUT" : "OUTPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne $side} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                set clock [sta::find_pin [$inst getName]/CLK]
                if {[is_char_register $clock]} {
                    lappend found $clock
                }
                continue
            }
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other getSigType] ne "SIGNAL" || [$other getIoType] eq $side} continue
                lappend nets [$other getNet]
            }
        }
    }
    return $found
}

set char_registers [lmap pin [get_pins -hierarchical */CLK] {
    if {![is_char_register $pin]} continue
    set pin
}]
set port_names [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_char pclk scan_en}} continue
    foreach clock [port_path_registers $bterm] {
        dict set port_names [get_full_name $clock] $clock
    }
}
set port_registers [dict values $port_names]
if {![llength $port_registers]} {
    error "cts: no register found behind the clk_char ports"
}
puts "cts: [llength $port_registers] of [llength $char_registers] clk_char registers on port paths"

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
    set top_mean [mean_arrival $facing]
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

# A port register far ahead of the mean gets a delay buffer on its own
# clock pin. A late one can only be reported. The mean is the flat
# design's, with the lanes' registers, since flat timing counts the port
# budgets from it.
set port_tolerance_ps 15.0
for {set round 0} {$round < 4} {incr round} {
    set mean [expr {[mean_arrival $char_registers] + [dict get [flat_reference_gaps] [lindex $repair_corners 0]]}]
    set early {}
    set late 0
    set spread 0.0
    foreach pin $port_registers {
        set offset [expr {[clock_arrival $pin] - $mean}]
        set spread [expr {max($spread, abs($offset))}]
        if {$offset < -$port_tolerance_ps} {
            lappend early $pin
        } elseif {$offset > $port_tolerance_ps} {
            incr late
        }
    }
    puts [format "cts: port round %d, flat clk_char reference at %.1f ps, %d port registers at most %.1f ps from it, %d early, %d late" \
        $round $mean [llength $port_registers] $spread [llength $early] $late]
    if {![llength $early]} break
    set index 0
    foreach pin $early {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set name clk_char_port_${round}_${index}_
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
            insert_buffer -buffer_cell $delay_buffer -net $net -location $location -buffer_name ${name}delay -net_name $name
        } else {
            insert_buffer -buffer_cell $delay_buffer -load_pins $pin -location $location -buffer_name ${name}delay -net_name $name
        }
        incr index
    }
    estimate_parasitics -placement
}

# hold cells
# The SRAM inputs need about 50 ps of hold at every corner behind their
# clock gates, and the repair strung three or four buffers on each into the
# macro channels (3,230 on the compact top). The kit's delay cells give
# that delay in one cell each.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
