source flow/common.tcl
source $::env(SETTINGS)

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
read_kit $corner
read_db $::env(OUT)/$::env(STAGE).odb
source $kit_dir/setRC.tcl
read_sdc constraints/$::env(DESIGN)_view.sdc
estimate_parasitics -placement

set views $::env(OUT)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
