# Sylph-RPE compact derivative, scan shift mode

source constraints/sylph_rpe_shift.sdc

# Qualification's hold margin and transition
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
