# a clock-path slew limit far below what any clock tree meets
set_max_transition 5 -clock_path [all_clocks]
