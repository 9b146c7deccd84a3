source flow/common.tcl
source $::env(SETTINGS)

# one corner a session, so that each model keeps its own clock-to-output
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
load_stage final $corner
read_mode_sdc view 1
read_spef $::env(SPEF)

write_timing_model -library_name $::env(DESIGN)_$corner $handoff/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN).lef
}
