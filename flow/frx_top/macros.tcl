source flow/common.tcl
source $::env(SETTINGS)

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre [expr {($core_left + $core_right) / 2}]

proc put_macro {inst x y orient {x_grid 0.216} {x_residue 0.0}} {
    global dbu
    # macro pins sit on the M4 track grid, and the origin on the placement grid
    set x [expr {[snap [expr {$x - $x_residue}] $x_grid] + $x_residue}]
    set y [expr {floor($y / 0.048) * 0.048}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros: %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# lanes along the south edge in phy order, the eastern two mirrored so
# that every lane's north pins sit toward the die centre
set lanes [macro_instances frx_lane]
if {[llength $lanes] != 4} {
    error "macros: expected 4 instances of frx_lane, found [llength $lanes]"
}
lassign [macro_size [lindex $lanes 0]] lane_width lane_height

# The lanes' M5 pins must land on the top's M5 tracks (0.012 um offset,
# 0.048 um pitch). The pins of all four lanes must also share one position
# on their own pitch, mirrored lanes included, because the strip's M5
# straps have to stand between the pins of every lane: a strap over a pin
# closes the only track on which the pin leaves the lane. Each lane is
# therefore moved west, by less than one pin pitch, to that position.
set centres {}
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set centres [lsort -integer $centres]
set steps {}
for {set index 1} {$index < [llength $centres]} {incr index} {
    dict incr steps [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
}
set pin_pitch [expr {double([lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]) / $dbu}]
set residues {}
foreach pin_centre $centres {
    dict incr residues [format %.3f [expr {fmod(double($pin_centre) / $dbu, $pin_pitch)}]]
}
set pin_x [lindex [lsort -stride 2 -index 1 -integer -decreasing $residues] 0]
puts [format "macros: lane pins at %.3f um on a %.3f um pitch" $pin_x $pin_pitch]
set pin_phase 0.012
set x [expr {$core_left + $lane_side_um}]
set index 0
foreach inst $lanes {
    set orient [expr {$index < 2 ? "R0" : "MY"}]
    set offset [expr {$orient eq "R0" ? $pin_x : $lane_width - $pin_x}]
    set residue [expr {fmod(fmod($pin_phase - $offset, $pin_pitch) + $pin_pitch, $pin_pitch)}]
    set x [expr {$x - fmod(fmod($x - $residue, $pin_pitch) + $pin_pitch, $pin_pitch)}]
    put_macro $inst $x [expr {$core_bottom + $south_row_um}] $orient $pin_pitch $residue
    set x [expr {$x + $lane_width + $lane_channel_um}]
    incr index
}

# SRAMs in the north strip, flush with the north edge, on either side of
# the aligner: pattern tables west with pins east, toward the reference
# generator, and frame map banks east, in two pairs facing each other
set tables {}
set maps {}
foreach inst [macro_instances fakeram_256x64] {
    if {[string match $table_pattern [$inst getName]]} {
        lappend tables $inst
    } elseif {[string match $map_pattern [$inst getName]]} {
        lappend maps $inst
    } else {
        error "macros: [$inst getName] is neither a pattern table nor a frame map bank"
    }
}
if {[llength $tables] != 4 || [llength $maps] != 4} {
    error "macros: expected 4 table and 4 frame map macros, found [llength $tables] and [llength $maps]"
}
lassign [macro_size [lindex $tables 0]] sram_width sram_height
set y [expr {$core_top - $sram_height}]
set x [expr {$centre - $centre_width_um / 2 - $sram_width}]
foreach inst [lreverse $tables] {
    put_macro $inst $x $y MY
    set x [expr {$x - $sram_width - $sram_channel_um}]
}

# The frame map's own logic stands between its second and third banks,
# which face it, because its bank ports are 64 bits wide and its link to
# the comparator and the register bus is narrow. Each bank column then
# carries the ports of one other bank at most. With every bank facing west
# the logic split on both sides of the column, and about 560 nets crossed
# the innermost bank in the band under the macros; with every bank facing
# east the easternmost column carried three banks' ports, and the global
# route after the tree overflowed there.
# The east pair stands a whole number of M5 strap pitches from the west
# pair, so that the straps cut at its halos keep clear of the lane pins
# below, as they do at the west pair.
set x [expr {$centre + $centre_width_um / 2}]
set first_x $x
set index 0
foreach inst $maps {
    if {$index == 2} {
        set gap [expr {$x - $sram_channel_um + $map_logic_width_um - $first_x}]
        set x [expr {$first_x + ceil($gap / $strap_pitch_um) * $strap_pitch_um}]
    }
    put_macro $inst $x $y [expr {$index < 2 ? "MY" : "R0"}]
    set x [expr {$x + $sram_width + $sram_channel_um}]
    incr index
}

# rows and taps
# The halo is a little wider than half a lane channel, so that no row of a
# site or two is left in the channel to take overlapping endcaps.
cut_rows -halo_width_x [expr {max($macro_halo_um, $lane_channel_um / 2 + 0.216)}] -halo_width_y $macro_halo_um
tapcell -distance $tap_distance_um -tapcell_master [primary_cell TAPCELL] -endcap_master [primary_cell TAPCELL]

source flow/checks.tcl
check_macros

save_stage macros
