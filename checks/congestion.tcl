set odb_file $::env(ODB)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : [file rootname [file tail $odb_file]]}]
set dump_file [expr {[info exists ::env(DUMP)] ? $::env(DUMP) : ""}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/frx_top.tcl"}]
foreach file [list $odb_file $settings_file] {
    if {![file readable $file]} {
        error "congestion: cannot read $file"
    }
}
source $settings_file
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne "frx_top"} {
    error "congestion: $odb_file holds [$block getName], not frx_top"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# global route, unless the database already holds one
# A placed database has no gcell usage, so it is routed here with the
# global route stage's layers and adjustment. Overflow is reported, not
# stopped on, so that both layouts can be compared.
set grid [$block getGCellGrid]
set routed 0
if {$grid ne "NULL" && ![info exists ::env(ROUTE)]} {
    set m2 [$tech findLayer M2]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    for {set i 0} {$i < [llength $xs] && !$routed} {incr i 7} {
        for {set j 0} {$j < [llength $ys]} {incr j 5} {
            if {[$grid getUsage $m2 $i $j] > 0} {
                set routed 1
                break
            }
        }
    }
}
if {$routed} {
    puts "congestion: $label reads the global route stored in $odb_file"
} else {
    puts "congestion: $label is routed globally here"
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    pin_access
    global_route -allow_congestion -verbose
    set grid [$block getGCellGrid]
}
if {$grid eq "NULL"} {
    error "congestion: $label has no gcell grid after global routing"
}

set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns_x [expr {[llength $xs] - 1}]
set rows_y [expr {[llength $ys] - 1}]

# macro obstructions, by layer
# The gcell grid counts blockages as usage, and the router takes a gcell
# that an obstruction only partly covers as blocked, so every gcell that an
# obstruction touches is left out on that layer.
set obstructions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        if {$mirrored} {
            set left [expr {[$box xMin] + [$master getWidth] - [$obstruction xMax]}]
            set right [expr {[$box xMin] + [$master getWidth] - [$obstruction xMin]}]
        } else {
            set left [expr {[$box xMin] + [$obstruction xMin]}]
            set right [expr {[$box xMin] + [$obstruction xMax]}]
        }
        lappend obstructions [list [$layer getName] $left [expr {[$box yMin] + [$obstruction yMin]}] \
            $right [expr {[$box yMin] + [$obstruction yMax]}]]
    }
}

# gcells whose centres lie in a range, or with touching set, every gcell
# that the range reaches into
proc index_range {edges low high {touching 0}} {
    set first -1
    set last -1
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set start [lindex $edges $index]
        set end [lindex $edges [expr {$index + 1}]]
        set centre [expr {($start + $end) / 2}]
        if {$touching ? ($end > $low && $start < $high) : ($centre >= $low && $centre < $high)} {
            if {$first < 0} {
                set first $index
            }
            set last $index
        }
    }
    return [list $first $last]
}

# blocked rows of every gcell column, by layer
array set blocked_rows {}
foreach obstruction $obstructions {
    lassign $obstruction name left bottom right top
    lassign [index_range $xs $left $right 1] first_x last_x
    lassign [index_range $ys $bottom $top 1] first_y last_y
    if {$first_x < 0 || $first_y < 0} continue
    for {set i $first_x} {$i <= $last_x} {incr i} {
        lappend blocked_rows($name,$i) [list $first_y $last_y]
    }
}

proc blocked {layer_name i j} {
    global blocked_rows
    if {![info exists blocked_rows($layer_name,$i)]} {
        return 0
    }
    foreach range $blocked_rows($layer_name,$i) {
        if {$j >= [lindex $range 0] && $j <= [lindex $range 1]} {
            return 1
        }
    }
    return 0
}

# innermost table and frame map bank, and the strip above the lanes
set tables {}
set maps {}
set lane_top 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "frx_lane"} {
        set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
    } elseif {$master_name eq "fakeram_256x64"} {
        if {[string match $table_pattern $name]} {
            lappend tables $inst
        } elseif {[string match $map_pattern $name]} {
            lappend maps $inst
        }
    }
}
if {![llength $tables] || ![llength $maps] || $lane_top == 0} {
    error "congestion: $label has no lanes, tables or frame map banks"
}
set table [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMax] - [[$b getBBox] xMax]}}}} $tables] end]
set map [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $maps] 0]
set core_top [[$block getCoreArea] yMax]
set side [expr {round($sram_channel_um * $dbu)}]

# signal nets whose pins, and whose route guides, reach both sides of an
# x range
proc crossing_nets {left right} {
    set by_pins 0
    set by_guides 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        foreach kind {pins guides} {
            set low Inf
            set high -Inf
            foreach box $boxes {
                set low [expr {min($low, [$box xMin])}]
                set high [expr {max($high, [$box xMax])}]
            }
            if {$low < $left && $high > $right} {
                incr by_$kind
            }
            set boxes [lmap guide [$net getGuides] {$guide getBox}]
        }
    }
    return [list $by_pins $by_guides]
}

# one band of one column: for each layer the worst cut across the column
# (used against free tracks summed over the band's gcells) and the worst gcell
proc report_region {column band left bottom right top} {
    global grid layers xs ys label
    lassign [index_range $xs $left $right] first_x last_x
    lassign [index_range $ys $bottom $top] first_y last_y
    if {$first_x < 0 || $first_y < 0} {
        error "congestion: $label $column $band is empty"
    }
    set cut_used 0
    set cut_free 0
    foreach layer $layers {
        set name [$layer getName]
        set worst_cut -1.0
        set worst_gcell 0.0
        set worst_used 0
        set worst_free 0
        for {set i $first_x} {$i <= $last_x} {incr i} {
            set used 0
            set free 0
            for {set j $first_y} {$j <= $last_y} {incr j} {
                if {[blocked $name $i $j]} continue
                set capacity [$grid getCapacity $layer $i $j]
                set usage [$grid getUsage $layer $i $j]
                set used [expr {$used + $usage}]
                set free [expr {$free + $capacity}]
                if {$capacity > 0} {
                    set worst_gcell [expr {max($worst_gcell, double($usage) / $capacity)}]
                }
            }
            if {$free > 0 && double($used) / $free > $worst_cut} {
                set worst_cut [expr {double($used) / $free}]
                set worst_used $used
                set worst_free $free
            }
        }
        if {$worst_cut < 0} {
            puts [format "congestion: %-8s %-12s %-6s %s blocked" $label $column $band $name]
            continue
        }
        puts [format "congestion: %-8s %-12s %-6s %s cut %4.0f of %4.0f tracks (%5.1f%%), worst gcell %5.1f%%" \
            $label $column $band $name $worst_used $worst_free [expr {100 * $worst_cut}] [expr {100 * $worst_gcell}]]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set cut_used [expr {$cut_used + $worst_used}]
            set cut_free [expr {$cut_free + $worst_free}]
        }
    }
    if {$cut_free > 0} {
        puts [format "congestion: %-8s %-12s %-6s horizontal layers %.0f of %.0f tracks (%.1f%%)" \
            $label $column $band $cut_used $cut_free [expr {100.0 * $cut_used / $cut_free}]]
    }
}

foreach {kind inst} [list table $table map $map] {
    set box [$inst getBBox]
    puts [format "congestion: %s innermost %s %s at x %.3f to %.3f um, y %.3f to %.3f um, strip from %.3f um" \
        $label $kind [string map {\\ ""} [$inst getName]] [um [$box xMin]] [um [$box xMax]] \
        [um [$box yMin]] [um [$box yMax]] [um $lane_top]]
    set column_ranges [list \
        ${kind}_west [expr {[$box xMin] - $side}] [$box xMin] \
        ${kind}_under [$box xMin] [$box xMax] \
        ${kind}_east [$box xMax] [expr {[$box xMax] + $side}]]
    foreach {column left right} $column_ranges {
        lassign [crossing_nets $left $right] by_pins by_guides
        puts [format "congestion: %-8s %-12s x %.3f to %.3f um, nets across it %d by pins, %d by route guides" \
            $label $column [um $left] [um $right] $by_pins $by_guides]
        report_region $column below $left $lane_top $right [$box yMin]
        report_region $column macro $left [$box yMin] $right $core_top
        report_region $column strip $left $lane_top $right $core_top
    }
}

# gcells over capacity, and a map for the picture with the usage of the
# free horizontal layers of each gcell, on which nets cross the columns
set overflow [dict create]
set map_rows {}
for {set j 0} {$j < $rows_y} {incr j} {
    set values {}
    for {set i 0} {$i < $columns_x} {incr i} {
        set used 0.0
        set free 0.0
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            if {$usage > $capacity} {
                dict incr overflow [$layer getName]
            }
            if {[$layer getDirection] ne "HORIZONTAL" || [blocked [$layer getName] $i $j]} continue
            set used [expr {$used + $usage}]
            set free [expr {$free + $capacity}]
        }
        lappend values [expr {$free > 0 ? [format %.2f [expr {$used / $free}]] : -1}]
    }
    lappend map_rows $values
}
foreach layer $layers {
    set count [expr {[dict exists $overflow [$layer getName]] ? [dict get $overflow [$layer getName]] : 0}]
    puts [format "congestion: %-8s die %s %d gcells over capacity" $label [$layer getName] $count]
}

if {$dump_file ne ""} {
    set handle [open $dump_file w]
    puts $handle [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $handle [format "macro %.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    foreach inst [list $table $map] {
        set box [$inst getBBox]
        puts $handle [format "column %.3f %.3f" [um [expr {[$box xMin] - $side}]] [um [expr {[$box xMax] + $side}]]]
    }
    puts $handle "x [lmap value $xs {format %.3f [um $value]}]"
    puts $handle "y [lmap value $ys {format %.3f [um $value]}]"
    foreach values $map_rows {
        puts $handle "row $values"
    }
    close $handle
    puts "congestion: $label gcell map written to $dump_file"
}
