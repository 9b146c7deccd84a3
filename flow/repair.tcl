source flow/common.tcl
source $::env(SETTINGS)

source flow/checks.tcl

load_stage stitch
check_constraints constraints/$::env(DESIGN)_func.sdc
set_dont_use [concat $dont_use $resize_dont_use]
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell [primary_cell BUFx2]
repair_design

# setup, still against ideal clocks
repair_timing -setup
report_worst_slack -max
report_design_area

save_stage repair
