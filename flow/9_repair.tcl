# Electrical and timing repair

set stage 9_repair
set previous_stage 8_place
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
estimate_parasitics -placement

# Buffer every switching port
buffer_ports

# Repair slew, capacitance and fan-out, then setup
# The functional constraints hold scan_mode at 0, and repair leaves the net of a
# port under case analysis as it is. Free it for the electrical repair, since it
# reaches every reset bypass and switches in test.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin

source $flow_dir/save.tcl
