# Sylph-RPE scan shift after the timing ECO

source constraints/sylph_rpe_shift.sdc

# ECO targets
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
