set period 900
set port_budget [expr {0.30 * $period}]
set phy_budget [expr {0.45 * $period}]

# clk_char
create_clock -name clk_char -period $period [get_ports clk_char]
set_clock_uncertainty -setup 27 [get_clocks clk_char]
set_clock_uncertainty -hold 8 [get_clocks clk_char]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM views are typical only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# port electricals
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n phy_* align_* reg_valid reg_write reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_char]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_char]

# phy inputs pass the top's input buffers before they reach the lane
set_input_delay {*}$outside -max $phy_budget [get_ports {phy_char[*] phy_valid}]
set_input_delay {*}$outside -min 0 [get_ports {phy_char[*] phy_valid}]

# top pipe and distribution registers
set top_inputs [get_ports {rst_n align_read align_clear reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $port_budget $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {lane_* reg_ready reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lane_* reg_ready reg_rdata[*]}]

# scan
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
