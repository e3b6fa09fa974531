# Revision B0 aging rules

# Hold margin and data transition
# Read after a mode's own constraints, so these replace A0's hold uncertainty and data limit.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
set_max_transition -clock_path 90 [all_clocks]
