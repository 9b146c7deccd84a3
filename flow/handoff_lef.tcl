source flow/netlist_ports.tcl

set handoff $::env(HANDOFF)
set faults 0
proc fault {text} {
    incr ::faults
    puts "handoff_lef: FAIL $text"
}

read_lef $::env(KIT)/lef/asap7_tech_1x_201209.lef
read_lef $handoff/frx_lane.lef
read_lef $handoff/frx_top.lef
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# supply pins on their layer, signal pins on their edges, pins as in the netlist
foreach {level supply_layer edges} {frx_lane M6 {north south} frx_top M9 {north south west}} {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fault "$level.lef holds no macro $level"
        continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set pins {}
    set sides {}
    set supply_shapes 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        lappend pins $name
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
                    puts [format "handoff_lef: %s pin %s stands out of the die on %s (%.3f %.3f %.3f %.3f um)" \
                        $level $name $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
                }
                if {$supply} {
                    incr supply_shapes
                    if {$layer ne $supply_layer} {
                        fault "$level supply pin $name has a shape on $layer, not $supply_layer"
                    }
                    continue
                }
                if {$y1 >= $height} {
                    set side north
                } elseif {$y0 <= 0} {
                    set side south
                } elseif {$x0 <= 0} {
                    set side west
                } elseif {$x1 >= $width} {
                    set side east
                } else {
                    set side inside
                }
                dict incr sides $side
                if {$side ni $edges} {
                    fault "$level pin $name lies $side on $layer"
                }
            }
        }
    }
    foreach {name type} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
            fault "$level has no $type pin $name"
        }
    }
    set expected [concat [netlist_ports $handoff/$level.v $level] VDD VSS]
    foreach name $expected {
        if {$name ni $pins} {
            fault "$level.lef lacks the netlist's port $name"
        }
    }
    foreach name $pins {
        if {$name ni $expected} {
            fault "$level.lef has pin $name, which the netlist lacks"
        }
    }
    puts [format "handoff_lef: %s %.3f x %.3f um, %d pins, signal shapes %s, %d supply shapes on %s" \
        $level [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $pins] $sides $supply_shapes $supply_layer]
}

if {$faults} {
    puts "handoff_lef: FAIL, $faults faults"
    exit 1
}
puts "handoff_lef: PASS"
