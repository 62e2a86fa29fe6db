# Repair behind the clock trees

set stage 12_cts_repair
set previous_stage 11_cts
set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fan-out below the ECO's limit
# scan_mode is freed for this step, because repair leaves the net of a port
# under case analysis unbuffered, and its fan-out to every reset bypass then
# breaks the slew limit.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_mode]

# Repair setup, then hold at both corners
# Hold is padded to 60 ps, the ECO's uncertainty, so that the ECO finds few
# endpoints left to mend.
set hold_margin 0.02
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $flow_dir/report.tcl
source $flow_dir/save.tcl
