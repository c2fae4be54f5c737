# A clock-path slew limit that no clock tree meets.
set_max_transition -clock_path 0.001 [all_clocks]
