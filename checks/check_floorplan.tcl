set level $::env(LEVEL)
set odb_file $::env(ODB)
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set sync_file [expr {[info exists ::env(SYNCHRONIZERS)] ? $::env(SYNCHRONIZERS) : "build/$level/synchronizers.txt"}]
if {$level ni {frx_lane frx_top}} {
    error "check_floorplan: LEVEL must be frx_lane or frx_top, not $level"
}
foreach file [list $odb_file $settings_file $sync_file] {
    if {![file readable $file]} {
        error "check_floorplan: cannot read $file"
    }
}

source $settings_file
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "check_floorplan: $odb_file holds [$block getName], not $level"
}
if {[info exists ::env(EDIT)]} {
    puts "check_floorplan: applying $::env(EDIT)"
    source $::env(EDIT)
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc fault {text} {
    global faults
    lappend faults $text
    puts "check_floorplan: FAIL $text"
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# utilization
# Standard cells grow through repair, clock tree and timing closure, and a
# lane that shrinks below the band leaves the top's fixed outline oversized.
# Taps and the decap and filler cells of a routed layout are not counted.
set bands {frx_lane {0.47 0.57} frx_top {0.59 0.69}}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign [dict get $bands $level] low high
puts [format "check_floorplan: utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), band %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
    fault [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# macro keep-outs
set halo [expr {round($macro_halo_um * $dbu)}]
proc overlaps_halo {box macro_box} {
    global halo
    return [expr {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo &&
                  [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo}]
}
set intruders 0
foreach macro $macros {
    set macro_box [$macro getBBox]
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        if {[overlaps_halo [$inst getBBox] $macro_box]} {
            incr intruders
            if {$intruders <= 10} {
                fault "[plain [$inst getName]] lies in the $macro_halo_um um halo of [plain [$macro getName]]"
            }
        }
    }
    set rows 0
    foreach row [$block getRows] {
        if {[overlaps_halo [$row getBBox] $macro_box] && [incr rows] == 1} {
            fault "row [$row getName] reaches into the halo of [plain [$macro getName]]"
        }
    }
    if {$rows > 1} {
        fault "$rows rows reach into the halo of [plain [$macro getName]]"
    }
}
puts "check_floorplan: [llength $macros] macros, [llength $cells] cells checked against a $macro_halo_um um halo, $intruders inside"

# macro orientation
if {$level eq "frx_top"} {
    foreach macro $macros {
        if {[$macro getOrient] ni {R0 MY}} {
            fault "[plain [$macro getName]] is in [$macro getOrient], not R0 or MY"
        }
    }
}

# lane order and channels
if {$level eq "frx_top"} {
    set lanes {}
    foreach index {0 1 2 3} {
        set lane [$block findInst u_lane$index]
        if {$lane eq "NULL"} {
            error "check_floorplan: no instance u_lane$index"
        }
        lappend lanes $lane
    }
    for {set index 1} {$index < 4} {incr index} {
        set west [[lindex $lanes [expr {$index - 1}]] getBBox]
        set east [[lindex $lanes $index] getBBox]
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        puts [format "check_floorplan: channel u_lane%d to u_lane%d %.3f um" [expr {$index - 1}] $index $channel]
        if {$channel < 0 || $channel > 10.0} {
            fault [format "channel between u_lane%d and u_lane%d is %.3f um, outside 0 to 10 um" [expr {$index - 1}] $index $channel]
        }
        if {[$east yMin] != [$west yMin]} {
            fault "u_lane$index does not stand in line with u_lane[expr {$index - 1}]"
        }
    }
}

# pin sides
proc side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc centre_x {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# side and x range, in dbu, that each port must keep
proc pin_rule {name} {
    global level die block capture_pin_span
    if {$level eq "frx_lane"} {
        if {[string match phy_* $name] || [string match scan_* $name]} {
            return [list south {}]
        }
        return [list north {}]
    }
    set width [$die dx]
    if {[regexp {^phy_lane([0-3])_} $name -> lane] ||
        ([regexp {^scan_(?:in|out)\[([0-9]+)\]$} $name -> chain] && $chain < 16 && [set lane [expr {$chain / 4}]] >= 0)} {
        set box [[$block findInst u_lane$lane] getBBox]
        return [list south [list [$box xMin] [$box xMax]]]
    }
    if {[string match cap_* $name] || [string match trig_out* $name]} {
        lassign $capture_pin_span low high
        return [list north [list [expr {$low * $width}] [expr {$high * $width}]]]
    }
    if {$name in {clk_char rst_char_n}} {
        return [list south [list [expr {0.4 * $width}] [expr {0.6 * $width}]]]
    }
    if {$name in {pclk preset_n scan_en} || [string match apb_* $name] ||
        [regexp {^scan_(?:in|out)\[(1[6-9]|20)\]$} $name]} {
        return [list west {}]
    }
    return {}
}

set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule [pin_rule $name]
    if {![llength $rule]} {
        fault "port $name has no placement rule"
        continue
    }
    lassign $rule wanted span
    set found [side $bterm]
    if {$found ne $wanted} {
        fault "port $name is on the $found side, not $wanted"
    } elseif {[llength $span] && ([centre_x $bterm] < [lindex $span 0] || [centre_x $bterm] > [lindex $span 1])} {
        fault [format "port %s at x %.3f um lies outside %.3f to %.3f um" $name [um [centre_x $bterm]] [um [lindex $span 0]] [um [lindex $span 1]]]
    }
    incr pin_count
}
puts "check_floorplan: $pin_count ports on their sides"

# lane outline and north pin grid
# The top gives every lane pin its own M5 track through the strip and puts
# its straps between them, so the north pins must share one position on the
# pin pitch and stand on the M5 tracks.
if {$level eq "frx_lane"} {
    set site [[lindex [$block getRows] 0] getSite]
    set sites [expr {double([$die dx]) / [$site getWidth]}]
    set rows [expr {double([$die dy]) / [$site getHeight]}]
    puts [format "check_floorplan: die %.3f x %.3f um, %.2f sites by %.2f rows, %.1f um2" \
        [um [$die dx]] [um [$die dy]] $sites $rows [expr {[um [$die dx]] * [um [$die dy]]}]]
    if {$sites != $die_sites || $rows != $die_rows} {
        fault [format "die is %.2f sites by %.2f rows, not %d by %d" $sites $rows $die_sites $die_rows]
    }

    set pitch [expr {round($pin_spacing_um * $dbu)}]
    set track_pitch [expr {round(0.048 * $dbu)}]
    set track_offset [expr {round(0.012 * $dbu)}]
    set phases {}
    set north_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [side $bterm] ne "north" || [$bterm getName] eq "clk_char"} continue
        incr north_pins
        set x [centre_x $bterm]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5"} {
                    fault "port [$bterm getName] is on [[$box getTechLayer] getName], not M5"
                }
            }
        }
        if {($x - $track_offset) % $track_pitch} {
            fault [format "port %s at x %.3f um is off the M5 tracks" [$bterm getName] [um $x]]
        }
        dict lappend phases [expr {$x % $pitch}] [$bterm getName]
    }
    set offsets {}
    foreach phase [dict keys $phases] {
        lappend offsets [format %.3f [um $phase]]
    }
    puts [format "check_floorplan: %d north pins at %s um on the %.3f um pitch" $north_pins [join $offsets ", "] $pin_spacing_um]
    if {[dict size $phases] != 1} {
        fault "north pins take [dict size $phases] positions on the pin pitch, not one"
    }
}

# scan chains
set synchronizers {}
set handle [open $sync_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^[A-Za-z_][A-Za-z0-9_/\[\].]*$} $line]} {
        error "check_floorplan: cannot parse '$line' in $sync_file"
    }
    lappend synchronizers $line
}
close $handle

proc is_first_stage {inst} {
    global synchronizers
    set name [plain [$inst getName]]
    foreach path $synchronizers {
        if {[string first $path/stage\[0\] $name] == 0} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# next stage of a chain, through buffers only: a scan input, a lane's scan
# input or the scan output
proc next_stage {net chain} {
    set frontier [list $net]
    for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                    return [list flop $inst]
                }
                if {[[$inst getMaster] getName] eq "frx_lane" && [regexp {^scan_in\[([0-9]+)\]$} $pin]} {
                    return [list lane $iterm]
                }
            }
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend following [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $following
    }
    return {}
}

set chains {}
foreach chain $scan_chains {
    lassign $chain index clock
    dict set chains $index $clock
}
if {$level eq "frx_lane"} {
    set expected {0 clk_char 1 clk_char 2 clk_char 3 clk_char}
} else {
    set expected {16 clk_char 17 clk_char 18 clk_char 19 clk_char 20 pclk}
}
if {$chains ne $expected} {
    fault "settings give chains {$chains}, not {$expected}"
}

set on_chain {}
dict for {index clock} $chains {
    set bterm [$block findBTerm scan_in\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "chain $index has no connected scan_in\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set foreign 0
    set last NULL
    while {1} {
        set step [next_stage $net $index]
        if {![llength $step]} {
            fault "chain $index breaks after $length flops at net [plain [$net getName]]"
            break
        }
        lassign $step kind object
        if {$kind eq "port"} break
        if {$kind eq "lane"} {
            fault "chain $index enters [[$object getInst] getName]"
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            fault "chain $index meets [plain [$object getName]] a second time"
            break
        }
        dict set on_chain [$object getName] $index
        set domain [clock_port $object]
        if {$domain ne $clock && [incr foreign] == 1} {
            fault "chain $index ($clock) holds [plain [$object getName]] clocked by '$domain'"
        }
        incr length
        set last $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            fault "chain $index stops at [plain [$object getName]], whose QN is open"
            break
        }
    }
    if {$foreign > 1} {
        fault "chain $index ($clock) holds $foreign flops of another clock"
    }
    if {$last ne "NULL" && [is_first_stage $last]} {
        fault "chain $index ends on the first synchronizer stage [plain [$last getName]]"
    }
    puts "check_floorplan: chain $index ($clock) $length flops, last [expr {$last eq "NULL" ? "none" : [plain [$last getName]]}]"
}

set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        incr unchained
        if {$unchained <= 5} {
            fault "[plain [$inst getName]] is on no chain"
        }
    }
}

# chains that run through the lanes
if {$level eq "frx_top"} {
    for {set index 0} {$index < 16} {incr index} {
        set lane [$block findInst u_lane[expr {$index / 4}]]
        set local [expr {$index % 4}]
        set step [next_stage [[$block findBTerm scan_in\[$index\]] getNet] $index]
        if {[lindex $step 0] ne "lane" || [[lindex $step 1] getInst] ne $lane ||
            [[[lindex $step 1] getMTerm] getName] ne "scan_in\[$local\]"} {
            fault "scan_in\[$index\] does not reach [$lane getName]/scan_in\[$local\]"
        }
        set step [next_stage [[$lane findITerm scan_out\[$local\]] getNet] $index]
        if {[lindex $step 0] ne "port"} {
            fault "[$lane getName]/scan_out\[$local\] does not reach scan_out\[$index\]"
        }
    }
    puts "check_floorplan: chains 0 to 15 pass through their lanes"
}

# routing layers
set layer_limits {frx_lane {M6 M6} frx_top {M7 M9}}
lassign [dict get $layer_limits $level] signal_top supply_top
if {$max_layer ne $signal_top} {
    fault "settings place against layers up to $max_layer, not $signal_top"
}
if {[info exists signal_layers]} {
    if {![regexp {^M[0-9]+-(M[0-9]+)$} $signal_layers -> routed_top]} {
        error "check_floorplan: cannot parse signal_layers '$signal_layers'"
    }
    if {$routed_top ne $signal_top} {
        fault "settings route signals up to $routed_top, not $signal_top"
    }
}
set tech [ord::get_db_tech]
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]

set wires 0
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wires
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $signal_level} {
                incr high_wires
                if {$high_wires <= 5} {
                    fault "net [plain [$net getName]] is routed on [$layer getName], above $signal_top"
                }
                break
            }
        }
    }
}

set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict incr supply_layers [[$box getTechLayer] getName]
        }
    }
}
foreach layer [dict keys $supply_layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $supply_level} {
        fault "supply straps on $layer, above $supply_top"
    }
}
if {$level eq "frx_top"} {
    foreach layer {M8 M9} {
        if {![dict exists $supply_layers $layer]} {
            fault "no supply mesh on $layer"
        }
    }
}
puts "check_floorplan: $wires routed signal nets up to $signal_top, supply on [lsort -dictionary [dict keys $supply_layers]]"

if {[llength $faults]} {
    puts "check_floorplan $level: FAIL, [llength $faults] faults"
    exit 1
}
puts "check_floorplan $level: PASS"
