# kit
set vt_flavours {LVT RVT SLVT}

# synthesis
set map_flavours {LVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set abc_delay_ps 900
set synth_blackboxes {}

# floorplan
set die_sites 2592
set die_rows 219
set core_margin_um 1.08
set core_utilization 0.52
set utilization_tolerance 0.005
set tap_distance_um 25

# macros
set macro_halo_um 2.16
set map_channel_um 8.64

# pins
set pin_layers {M4 M5}
set pin_spacing_um 0.576
set north_pin_span {0.50 0.98}
set south_pin_span {0.30 0.80}
set scan_pin_span {0.15 0.28}

# power grid
set grid_top_layer M6
set strap_pitch_um 5.4
set rail_strap_pitch_um 2.7

# scan
set scan_chains {{0 clk_char} {1 clk_char} {2 clk_char} {3 clk_char}}

# placement
set resize_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set place_density 0.62
set max_layer M6

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_slew_ps 60
set sram_gate_cell ICGx5
set repair_corners {SS FF}
set setup_margin_ps 10
set hold_margin_ps 10

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25
