source flow/common.tcl
source $::env(SETTINGS)

set stage $::env(STAGE)
set corners {SS FF}
load_stage $stage $corners
read_mode_sdc func [tree_built $stage]
stage_parasitics $stage $corners
set reports $::env(OUT)/reports
file mkdir $reports

# setup at the slow corner and hold at the fast one
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
if {[tree_built $stage]} {
    report_clock_skew > $reports/${stage}_skew.txt
}
set slack {}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set slack $corner setup [sta::worst_slack_scene $scene max]
    dict set slack $corner total [sta::total_negative_slack_scene_cmd $scene max]
    dict set slack $corner hold [sta::worst_slack_scene $scene min]
}

# area and cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macros
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    if {[string match DECAP* $name] || [string match FILLER* $name]} {
        dict incr counts fill
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    if {[string match SDF* $name] || [string match DFF* $name]} {
        dict incr counts flops
    }
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr counts vt_$flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set handle [open $reports/${stage}_summary.txt w]
puts $handle [format "%-16s %s" stage $stage]
foreach corner $corners {
    puts $handle [format "%-16s %.1f" setup_wns_${corner}_ps [sta::time_sta_ui [dict get $slack $corner setup]]]
    puts $handle [format "%-16s %.1f" setup_tns_${corner}_ps [sta::time_sta_ui [dict get $slack $corner total]]]
    puts $handle [format "%-16s %.1f" hold_wns_${corner}_ps [sta::time_sta_ui [dict get $slack $corner hold]]]
}
foreach key {cells flops clock_gates taps fill macros vt_L vt_R vt_SL} {
    puts $handle [format "%-16s %s" $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}
puts $handle [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $handle [format "%-16s %.1f" macro_area_um2 $macro_area]
puts $handle [format "%-16s %.3f x %.3f" core_um [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $handle [format "%-16s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle
puts [exec cat $reports/${stage}_summary.txt]
