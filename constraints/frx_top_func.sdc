set char_period 900
set apb_period 10000

# clk_char and pclk
create_clock -name clk_char -period $char_period [get_ports clk_char]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM view is typical only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# port electricals
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set char_outside [at_mean_arrival clk_char]
set apb_outside [at_mean_arrival pclk]
set char_budget [expr {0.30 * $char_period}]
set apb_budget [expr {0.30 * $apb_period}]

# phy lanes
set phy_inputs [get_ports {phy_lane*_char[*] phy_lane*_valid}]
set_input_delay {*}$char_outside -max 315 $phy_inputs
set_input_delay {*}$char_outside -min 0 $phy_inputs

# capture and trigger
set_input_delay {*}$char_outside -max 405 [get_ports cap_ready]
set_input_delay {*}$char_outside -min 0 [get_ports cap_ready]
set capture_outputs [get_ports {cap_data[*] cap_valid trig_out[*]}]
set_output_delay {*}$char_outside -max 405 $capture_outputs
set_output_delay {*}$char_outside -min 0 $capture_outputs

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan, chains 0 to 19 on clk_char and chain 20 on pclk
set char_scan_inputs [get_ports scan_en]
set char_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend char_scan_inputs [get_ports scan_in[$chain]]
    lappend char_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$char_outside -max $char_budget $char_scan_inputs
set_input_delay {*}$char_outside -min 0 $char_scan_inputs
set_output_delay {*}$char_outside -max $char_budget $char_scan_outputs
set_output_delay {*}$char_outside -min 0 $char_scan_outputs
set_input_delay {*}$apb_outside -max $apb_budget [get_ports scan_in[20]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in[20]]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports scan_out[20]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out[20]]

# board resets
set_input_delay {*}$char_outside 0 [get_ports rst_char_n]
set_input_delay {*}$apb_outside 0 [get_ports preset_n]
# rst_char_n is asynchronous and enters a three-stage synchronizer, so only its delay is bounded
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_char_n]
# no hold check on the asynchronous rst_char_n
set_false_path -hold -from [get_ports rst_char_n]
# preset_n is asynchronous and enters a two-stage synchronizer, so only its delay is bounded
set_max_delay 900 -ignore_clock_latency -from [get_ports preset_n]
# no hold check on the asynchronous preset_n
set_false_path -hold -from [get_ports preset_n]

# clock crossings
# the APB handshake crosses through synchronizers and held data, so its paths are bounded to one clk_char cycle
set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_char]
# no hold check across the asynchronous APB handshake
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_char]
# the acknowledge and the read data return through synchronizers and held data, bounded alike
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_char] -to [get_clocks pclk]
# no hold check across the asynchronous return path
set_false_path -hold -from [get_clocks clk_char] -to [get_clocks pclk]
