source flow/common.tcl
source $::env(SETTINGS)

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
set stage $::env(STAGE)
load_stage $stage $corner
read_mode_sdc view [tree_built $stage]
stage_parasitics $stage $corner

set views $::env(OUT)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib

# mean clock latency of the registers, which the top balances its facing
# registers against, since the view gives only the shortest and longest
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend latencies [get_property $pin arrival_max_rise]
    }
}
if {![llength $latencies]} {
    error "views: no register clock pin found"
}
set handle [open $views/$::env(DESIGN)_${corner}_clock.txt w]
puts $handle [format "clk_char %d registers mean %.1f min %.1f max %.1f ps" [llength $latencies] \
    [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$latencies]] / [llength $latencies]}] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
close $handle

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
