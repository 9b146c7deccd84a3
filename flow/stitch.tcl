source flow/common.tcl
source $::env(SETTINGS)

load_stage global
set block [ord::get_db_block]

# clock port behind a flop, through clock gates and buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# first clock gate above a flop, or "" for a flop on the free tree
proc clock_gate {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
    return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}

proc by_y {a b} {
    return [expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}]
}

# synchronizer instances from synthesis
set synchronizers {}
set handle [open $::env(OUT)/synchronizers.txt]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
        lappend synchronizers [string trim $line]/
    }
}
close $handle

proc in_synchronizer {inst} {
    global synchronizers
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $synchronizers {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "stitch: no clock port found behind [$inst getName]"
    }
    dict lappend domains $clock $inst
}

set chain_count {}
foreach chain $scan_chains {
    lassign $chain index clock
    dict incr chain_count $clock
}
dict for {clock flops} $domains {
    if {![dict exists $chain_count $clock]} {
        error "stitch: [llength $flops] scan flops on $clock, which has no chain"
    }
}

# A link between registers of two clock gates sees the skew between the
# gates' branches, which at FF costs a hold buffer on nearly every such
# link. Ordered by gate, a chain takes the registers of one gate at a
# time, the gates from west to east by their registers' mean position and
# each gate's registers nearest first.
proc gate_order {members} {
    set groups [dict create]
    foreach inst $members {
        dict lappend groups [clock_gate [[$inst findITerm CLK] getNet]] $inst
    }
    set placed {}
    dict for {gate flops} $groups {
        set sum 0
        foreach inst $flops {
            incr sum [lindex [centre $inst] 0]
        }
        lappend placed [list [expr {$sum / [llength $flops]}] $gate]
    }
    set order {}
    set here [centre [lindex $members 0]]
    foreach entry [lsort -integer -index 0 $placed] {
        set left [dict get $groups [lindex $entry 1]]
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set index 0
            foreach inst $left {
                lassign [centre $inst] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $left $best]
            lappend order $inst
            set here [centre $inst]
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# Without the gate order, each chain runs north up the west half of its
# band and back down the east half.
set chains {}
dict for {clock count} $chain_count {
    set flops [lsort -command by_x [dict get $domains $clock]]
    set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
    set band 0
    foreach chain $scan_chains {
        lassign $chain index chain_clock
        if {$chain_clock ne $clock} continue
        set members [lrange $flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
        if {[info exists scan_order_by_gate] && $scan_order_by_gate} {
            set order [gate_order $members]
        } else {
            set half [expr {[llength $members] / 2}]
            set order [concat \
                [lsort -command by_y [lrange $members 0 [expr {$half - 1}]]] \
                [lreverse [lsort -command by_y [lrange $members $half end]]]]
        }
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![in_synchronizer [lindex $order $last]]} break
        }
        if {$last < 0} {
            error "stitch: chain $index holds only synchronizer flops"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        dict set chains $index $order
        incr band
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    return $bterm
}

# stitching, output to scan input
set report [open $::env(OUT)/scan_chains.txt w]
dict for {index order} $chains {
    set scan_input [[port_net scan_in\[$index\]] getNet]
    set previous $scan_input
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $previous
        }
        puts $report "$index [$inst getName]"
    }

    # scan output leaves its tie cell, and any buffer that synthesis put
    # after it, for the chain's last flop
    set scan_output [port_net scan_out\[$index\]]
    set old [$scan_output getNet]
    $scan_output disconnect
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} break
        set next NULL
        if {[string match BUF* $master]} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
    $scan_output connect $previous
    puts "stitch: chain $index has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report

save_stage stitch
