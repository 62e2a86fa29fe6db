# Sylph-RPE 100 MHz grade, functional mode

set core_period 10.0
set ring_period 40.0
set setup_uncertainty 0.33
set hold_uncertainty 0.06

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Test mode off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# West stripe link on core_clk
# The outside delays are the 90 MHz grade's in ns, because the route across the
# die and the neighbours' logic do not shorten with this block's clock.
set stripe_inputs [get_ports {stripe_valid stripe_column* stripe_row* stripe_intensity*}]
set stripe_budget 7.222
set_input_delay -max $stripe_budget {*}[at_mean_arrival core_clk] $stripe_inputs
set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] $stripe_inputs
set_output_delay -max $stripe_budget {*}[at_mean_arrival core_clk] [get_ports stripe_credit]
set_output_delay -min 0.0 {*}[at_mean_arrival core_clk] [get_ports stripe_credit]

# East wear stream on core_clk
set_input_delay -max 5.0 {*}[at_mean_arrival core_clk] [get_ports wear_ready]
set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] [get_ports wear_ready]
set_output_delay -max 5.0 {*}[at_mean_arrival core_clk] [get_ports {wear_valid wear_data*}]
set_output_delay -min 0.0 {*}[at_mean_arrival core_clk] [get_ports {wear_valid wear_data*}]

# South register ring on ring_clk
set_input_delay -max 20.0 {*}[at_mean_arrival ring_clk] [get_ports {ring_in_valid ring_in_data*}]
set_input_delay -min 0.0 {*}[at_mean_arrival ring_clk] [get_ports {ring_in_valid ring_in_data*}]
set_output_delay -max 20.0 {*}[at_mean_arrival ring_clk] [get_ports {ring_out_valid ring_out_data*}]
set_output_delay -min 0.0 {*}[at_mean_arrival ring_clk] [get_ports {ring_out_valid ring_out_data*}]

# Scan ports
# No functional data passes the scan ports, and shift mode times them against
# the tester, so here they are bounded to one core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Asynchronous resets
# Both resets assert without a clock and release through their synchronizers, so
# they get a bound of one core period instead of a clocked budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock domain crossings
# core_clk and ring_clk are asynchronous. Every crossing goes through a
# synchronizer or a FIFO word that a synchronized pointer qualifies, so each path
# is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
