# Sylph-RPE compact derivative, functional mode

source constraints/sylph_rpe_func.sdc

# Qualification's hold margin and transition
# The derivative keeps the base's clocks, budgets and exceptions, and meets the
# hold uncertainty and transition limit of the timing ECO in its own layout.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
