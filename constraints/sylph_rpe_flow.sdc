# Sylph-RPE layout additions to the functional mode

# Free scan_en so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Repair the reset release at the synchronizers
# The functional mode takes the reset inputs out of hold, but the shift mode
# times them as tester inputs, with a removal check at every register that
# they clear directly. Lifting the exception here lets repair pad those paths.
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]

source /opt/signoff/sdc.tcl

# Scan chains 0 to 21 shift on core_clk and chains 22 and 23 on ring_clk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21}
set ring_chains {22 23}

# Clock the test ports and resets at the edge
# The functional mode only bounds them, which leaves their endpoints without a
# required time in the layout tools. A delay of 0 on their own clock keeps the
# functional bounds and lets repair see every endpoint.
set core_inputs [concat [get_ports {scan_en core_rst_n}] \
    [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]]
set core_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay 0.0 {*}[at_mean_arrival core_clk] $core_inputs
set_output_delay 0.0 {*}[at_mean_arrival core_clk] $core_outputs

set ring_inputs [concat [get_ports ring_rst_n] \
    [get_ports [lmap chain $ring_chains { string cat "scan_in\[$chain\]" }]]]
set ring_outputs [get_ports [lmap chain $ring_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay 0.0 {*}[at_mean_arrival ring_clk] $ring_inputs
set_output_delay 0.0 {*}[at_mean_arrival ring_clk] $ring_outputs
