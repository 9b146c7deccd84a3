source flow/common.tcl
source $::env(SETTINGS)

source flow/checks.tcl

load_stage stitch
check_constraints constraints/$::env(DESIGN)_func.sdc
set_dont_use [concat $dont_use $resize_dont_use]
estimate_parasitics -placement

# Port buffers, then slew, capacitance and fanout. scan_en is released
# from its case analysis meanwhile, because the resizer leaves a constant
# net unbuffered and scan_en fans out to every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell [primary_cell BUFx2]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup, still against ideal clocks
repair_timing -setup
report_worst_slack -max
report_design_area

save_stage repair
