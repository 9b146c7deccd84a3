source flow/common.tcl
source $::env(SETTINGS)

load_stage repair
read_mode_sdc func
set_dont_use [concat $dont_use $resize_dont_use]

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage placed
