# On the compact top (T27) the buffer removal move of the setup repair
# stops the tool with RSZ-0074 on u_frame_map/_00241_, whose global route
# reaches one of its four pins, so setup is repaired by sizing, pin swaps
# and cloning only.
set eco_setup_options {-skip_buffering -skip_buffer_removal}

# T30's later rounds took u_frame_map/net1790 from 287 to 333 ps and net1848
# from 256 to 330 ps, as hold buffers and reroutes lengthened them, so every
# round splits any net over 80% of the 320 ps limit, and a fourth round is
# allowed.
set eco_split_slew_ps 256
set eco_max_rounds 4

# Port paths are repaired against the flat design's reference as well,
# measured on the extracted layout, since the gap between the two means
# grew from 10.2 ps at the tree's estimate to 20.5 ps on the routed T34.
source flow/frx_top/ports.tcl
stage_parasitics routed $repair_corners
read_sdc_against_flat_reference func
