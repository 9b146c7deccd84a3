source flow/common.tcl
source $::env(SETTINGS)

set stage $::env(STAGE)
load_stage $stage
read_mode_sdc func
estimate_parasitics -placement
set reports $::env(OUT)/reports
file mkdir $reports

# timing at the slow corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]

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
puts $handle [format "%-16s %.1f" setup_wns_ps [sta::time_sta_ui $wns]]
puts $handle [format "%-16s %.1f" setup_tns_ps [sta::time_sta_ui $tns]]
puts $handle [format "%-16s %.1f" hold_wns_ps [sta::time_sta_ui $whs]]
foreach key {cells flops clock_gates taps macros vt_L vt_R vt_SL} {
    puts $handle [format "%-16s %s" $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}
puts $handle [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $handle [format "%-16s %.1f" macro_area_um2 $macro_area]
puts $handle [format "%-16s %.3f x %.3f" core_um [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $handle [format "%-16s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle
puts [exec cat $reports/${stage}_summary.txt]
