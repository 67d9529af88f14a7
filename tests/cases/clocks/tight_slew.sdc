# a clock-path slew limit that no tree meets
set_max_transition -clock_path 0.01 [all_clocks]
