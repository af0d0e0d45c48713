# A clock-path limit of 5 ps, which no clock pin meets
set_max_transition -clock_path 5 [all_clocks]
