# clock-path slew limit for the test of the clock slew check
set_max_transition -clock_path 40 [all_clocks]
