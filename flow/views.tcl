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
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
