source flow/common.tcl
source $::env(SETTINGS)

source flow/checks.tcl

load_stage pdn
check_constraints constraints/$::env(DESIGN)_func.sdc
set_dont_use [concat $dont_use $resize_dont_use]

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

save_stage global
