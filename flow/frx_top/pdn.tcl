source flow/common.tcl
source $::env(SETTINGS)

load_stage pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies, the lanes' pins included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops every drop analysis
# (PSM-0021). The resistances are the extraction rules', and M7's
# capacitance stands in, since no signal is routed above M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# M5 strap position
# Every lane pin on M5 leaves its lane on its own track through the strip,
# so each VSS and VDD pair of M5 straps stands midway between two pins. The
# lanes are placed with their pins in one position on the pin pitch, and the
# strap pitch is a whole number of pin pitches. Of those positions, the one
# is taken that also keeps every lane's clock pin, which sits off the pitch,
# out from under a strap.
set m5_width 0.12
set m5_spacing 0.072
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m5_clearance 0.048
set lane_pins {}
foreach inst [macro_instances frx_lane] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend lane_pins [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set steps {}
set centres [lsort -real [lmap pin $lane_pins {expr {([lindex $pin 0] + [lindex $pin 1]) / 2}}]]
for {set index 1} {$index < [llength $centres]} {incr index} {
    dict incr steps [format %.3f [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]]
}
set pin_pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
set per_strap [expr {$strap_pitch_um / $pin_pitch}]
if {abs($per_strap - round($per_strap)) > 1e-6} {
    error "pdn: strap pitch $strap_pitch_um um is not a whole number of lane pin pitches ($pin_pitch um)"
}
set phases {}
foreach centre $centres {
    dict incr phases [format %.3f [expr {fmod($centre, $pin_pitch)}]]
}
set pin_phase [lindex [lsort -stride 2 -index 1 -integer -decreasing $phases] 0]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m5_offset {}
for {set step 0} {$step < round($per_strap)} {incr step} {
    set left [expr {fmod($pin_phase + $pin_pitch / 2 - $m5_pair / 2 + $step * $pin_pitch - $core_left, $strap_pitch_um)}]
    set left [expr {$left < 0 ? $left + $strap_pitch_um : $left}]
    set clear 1
    foreach pin $lane_pins {
        lassign $pin low high
        set start [expr {$core_left + $left + floor(($low - $core_left - $left) / $strap_pitch_um) * $strap_pitch_um}]
        if {$low < $start + $m5_pair + $m5_clearance || $high > $start + $strap_pitch_um - $m5_clearance} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set m5_offset [expr {$left + $m5_width / 2}]
        break
    }
}
if {$m5_offset eq ""} {
    error "pdn: no M5 strap position clears every lane pin"
}
puts [format "pdn: lane pins at %.3f um on a %.3f um pitch, M5 straps at offset %.3f um" $pin_phase $pin_pitch $m5_offset]

# rails, M5 and M6 straps in the strip and the south row, M7 straps over
# the whole die, and the M8 and M9 mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch_um -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_um -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch_um -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width_um -spacing $mesh_spacing_um -pitch $mesh_pitch_um -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width_um -spacing $mesh_spacing_um -pitch $mesh_pitch_um -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays between these straps break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes join from M7 onto their M6 pins
# Sign-off draws each lane's current at the middle of every M6 pin, so a
# dense M7 pair is centred on the lane there, VDD and VSS either side.
set lane_master [[lindex [macro_instances frx_lane] 0] getMaster]
set lane_centre [expr {double([$lane_master getWidth]) / $dbu / 2}]
set lane_offset [expr {fmod($lane_centre - (0.544 + 0.256) / 2, $lane_m7_pitch_um)}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells frx_lane -halo [lrepeat 4 0]
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.256 -pitch $lane_m7_pitch_um -offset $lane_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# SRAM supply pins are on M4 under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# no M5 strap over a lane pin's track
set m5 [[ord::get_db_tech] findLayer M5]
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} continue
            set low [expr {double([$box xMin]) / $dbu - $m5_clearance}]
            set high [expr {double([$box xMax]) / $dbu + $m5_clearance}]
            foreach pin $lane_pins {
                if {[lindex $pin 1] > $low && [lindex $pin 0] < $high} {
                    error [format "pdn: %s M5 strap at %.3f um stands over a lane pin at %.3f um" $name [expr {double([$box xMin]) / $dbu}] [lindex $pin 0]]
                }
            }
        }
    }
}

# bumps
# Bumps stand on a square grid centred on the die, VDD and VSS in a
# checkerboard, each moved in x onto the nearest M9 strap of its own net.
# The pin of a bump is the part of that strap under its pad, so no metal
# is added and the two nets never meet under a pad.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set half_pad [expr {$bump_pad_um / 2}]

proc m9_straps {net} {
    global dbu
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    return [lsort -unique $straps]
}

set columns [expr {int(floor(($die_width - $bump_pad_um) / $bump_pitch_um)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad_um) / $bump_pitch_um)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch_um) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch_um) / 2}]
set sources [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $name]
    }
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    $port setSpecial
    set straps [m9_straps $net]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {(($row + $column) % 2 == 0) != ($name eq "VDD")} continue
            set x [expr {$first_x + $column * $bump_pitch_um}]
            set y [expr {$first_y + $row * $bump_pitch_um}]
            set nearest {}
            set distance Inf
            foreach strap $straps {
                lassign $strap left right bottom top
                set centre [expr {($left + $right) / 2.0 / $dbu}]
                if {abs($centre - $x) < $distance && $bottom <= round($y * $dbu) && $top >= round($y * $dbu)} {
                    set distance [expr {abs($centre - $x)}]
                    set nearest $strap
                }
            }
            if {$nearest eq "" || $distance > $half_pad} {
                error [format "pdn: no M9 strap of %s under the bump at %.1f %.1f" $name $x $y]
            }

            # the pin ends where the strap ends, under pads of the outer rows
            lassign $nearest left right bottom top
            set x [expr {($left + $right) / 2.0 / $dbu}]
            set low [expr {max($bottom, round(($y - $half_pad) * $dbu))}]
            set high [expr {min($top, round(($y + $half_pad) * $dbu))}]
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] $left $low $right $high
            $pin setPlacementStatus FIRM

            # source points along the pin, for sign-off
            for {set point [expr {$y - $half_pad + $bump_point_um / 2}]} {$point < $y + $half_pad} {set point [expr {$point + $bump_point_um}]} {
                if {round($point * $dbu) < $low || round($point * $dbu) > $high} continue
                dict lappend sources $name [format {["M9", %.3f, %.3f]} $x $point]
            }
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
source flow/checks.tcl
check_supplies
puts [format "pdn: %d x %d bumps at %.1f um, %d VDD and %d VSS source points" $columns $rows $bump_pitch_um \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

# The source points of signoff/frx_top.toml must be those of these bumps.
# They are written out here and compared with the committed configuration.
set handle [open $::env(OUT)/bumps.toml w]
foreach name {VDD VSS} {
    puts $handle "sources.$name = \[\n    [join [dict get $sources $name] ",\n    "]\n\]"
}
close $handle
set handle [open signoff/$::env(DESIGN).toml]
set committed [read $handle]
close $handle
foreach name {VDD VSS} {
    set start [string first "sources.$name = \[" $committed]
    if {$start < 0} {
        error "pdn: signoff/$::env(DESIGN).toml gives no sources.$name"
    }
    set listed [string range $committed $start [string first "\n\]" $committed $start]]
    if {[regexp -all -inline {\["M9", [0-9.]+, [0-9.]+\]} $listed] ne [dict get $sources $name]} {
        error "pdn: the sources.$name of signoff/$::env(DESIGN).toml are not these bumps, see $::env(OUT)/bumps.toml"
    }
}

save_stage pdn
