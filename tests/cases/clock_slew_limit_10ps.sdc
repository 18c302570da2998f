# Clock-path slew bound far below what the tree gives
set_max_transition 10 -clock_path [all_clocks]
