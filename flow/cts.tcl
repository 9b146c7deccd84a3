source flow/common.tcl
source $::env(SETTINGS)

load_stage placed $repair_corners
read_mode_sdc func
set_dont_use [concat $dont_use $resize_dont_use]

# The SRAM clock pins leave their gate's net while the tree is built and
# return to it afterwards, so that the gate hangs on the register tree and
# the tree builder never gives the macros a tree of their own.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName] has no clock"
    }
    lappend sram_clocks [list $pin $net]
    $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# tree, in the level's own way where it has one
configure_cts_characterization -max_slew $clock_max_slew_ps
if {[file exists flow/$::env(DESIGN)/cts.tcl]} {
    source flow/$::env(DESIGN)/cts.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -sink_clustering_enable -repair_clock_nets
}

foreach pair $sram_clocks {
    lassign $pair pin net
    $pin connect $net
}
detailed_placement

# budgets again, now against the tree
read_mode_sdc func 1
estimate_parasitics -placement
report_corners "cts before repair" $repair_corners
report_clock_skew

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "cts" $repair_corners
report_clock_skew
report_design_area

save_stage cts
