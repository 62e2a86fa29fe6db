# Sylph-RPE 100 MHz grade, scan shift mode

set shift_period 40.0
set setup_uncertainty 0.33
set hold_uncertainty 0.06

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Test mode
# scan_mode bypasses the reset synchronizers and deselects the SRAMs.
set_case_analysis 1 [get_ports scan_mode]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Drivers, loads and transition
set_max_transition 1.0 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester budget of half the period on every port
set tester_budget [expr {0.5 * $shift_period}]

# Scan chains 0 to 21 shift on core_clk and chains 22 and 23 on ring_clk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21}
set ring_chains {22 23}

# Scan enable
# scan_en is timed as a tester input on both clocks rather than held at 1, so
# that its buffer tree to every scan flop and both clock gates gets a delay and
# transition check. The functional D paths are then timed at the shift period too.
set_input_delay -max $tester_budget {*}[at_mean_arrival core_clk] [get_ports scan_en]
set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] -add_delay [get_ports scan_en]
set_input_delay -max $tester_budget {*}[at_mean_arrival ring_clk] -add_delay [get_ports scan_en]
set_input_delay -min 0.0 {*}[at_mean_arrival ring_clk] -add_delay [get_ports scan_en]

# Ports on core_clk
set core_inputs [concat [get_ports {core_rst_n stripe_valid stripe_column* stripe_row* stripe_intensity* wear_ready}] \
    [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]]
set core_outputs [concat [get_ports {stripe_credit wear_valid wear_data*}] \
    [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]]
set_input_delay -max $tester_budget {*}[at_mean_arrival core_clk] $core_inputs
set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] $core_inputs
set_output_delay -max $tester_budget {*}[at_mean_arrival core_clk] $core_outputs
set_output_delay -min 0.0 {*}[at_mean_arrival core_clk] $core_outputs

# Ports on ring_clk
set ring_inputs [concat [get_ports {ring_rst_n ring_in_valid ring_in_data*}] \
    [get_ports [lmap chain $ring_chains { string cat "scan_in\[$chain\]" }]]]
set ring_outputs [concat [get_ports {ring_out_valid ring_out_data*}] \
    [get_ports [lmap chain $ring_chains { string cat "scan_out\[$chain\]" }]]]
set_input_delay -max $tester_budget {*}[at_mean_arrival ring_clk] $ring_inputs
set_input_delay -min 0.0 {*}[at_mean_arrival ring_clk] $ring_inputs
set_output_delay -max $tester_budget {*}[at_mean_arrival ring_clk] $ring_outputs
set_output_delay -min 0.0 {*}[at_mean_arrival ring_clk] $ring_outputs

# Clock domain crossings
# Each chain stays in one domain, but the functional data inputs of registers
# across the crossing are still timed while scan_en selects the scan input.
# They are bounded to one shift period and have no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
