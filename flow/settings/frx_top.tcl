# kit
set vt_flavours {LVT RVT SLVT}

# synthesis
set map_flavours {LVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set abc_delay_ps 900
set synth_blackboxes {frx_lane}

# floorplan
set outline_aspect 5.0
set lane_channel_um 4.32
set lane_side_um 2.16
set south_row_um 4.32
set strip_min_um 48.0
set strip_extra_um 0.27
set core_margin_um 1.08
set tap_distance_um 25

# macros
set macro_halo_um 2.16
set sram_channel_um 8.64
set centre_width_um 150.0
set map_logic_width_um 48.0
set table_pattern *table*
set map_pattern *map*

# pins
set pin_layers {M4 M5}
set pin_spacing_um 0.192
set capture_pin_span {0.40 0.60}
set west_pin_span {0.05 0.95}

# power grid
# nine lane pin pitches, so that the M5 straps can stand between lane pins
set strap_pitch_um 5.184
set m7_pitch_um 10.8
set lane_m7_pitch_um 2.16
set mesh_pitch_um 5.4
set mesh_width_um 1.6
set mesh_spacing_um 0.8
set bump_pitch_um 30.0
set bump_pad_um 16.0
set bump_point_um 4.0

# scan
set scan_chains {{16 clk_char} {17 clk_char} {18 clk_char} {19 clk_char} {20 pclk}}
set scan_order_by_gate 1

# placement
set resize_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set place_density 0.55
set max_layer M7

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_slew_ps 60
set sram_gate_cell ICGx5
set clock_cluster_diameter_um 20
set clock_cluster_size 20
set gate_cluster_diameter_um 60
set gate_slew_target_ps 50
set repair_corners {SS FF}
set setup_margin_ps 10
set hold_margin_ps 10

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
