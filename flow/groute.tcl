source flow/common.tcl
source $::env(SETTINGS)

load_stage cts $repair_corners
read_mode_sdc func 1
set_dont_use [concat $dont_use $resize_dont_use]
set reports $::env(OUT)/reports
file mkdir $reports

# global route, which stops on any overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route before repair" $repair_corners

# repair with global-route parasitics
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# The kit's technology LEF has no antenna rules and no diode cell, so
# repair_antennas has nothing to insert and only the check is run.
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_corners "global route" $repair_corners
report_clock_skew
report_design_area

save_stage grouted
