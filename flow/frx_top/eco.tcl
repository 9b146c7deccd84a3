# On the compact top (T27) the buffer removal move of the setup repair
# stops the tool with RSZ-0074 on u_frame_map/_00241_, whose global route
# reaches one of its four pins, so setup is repaired by sizing, pin swaps
# and cloning only.
set eco_setup_options {-skip_buffering -skip_buffer_removal}
