# Clock trees

set stage 11_cts
set previous_stage 10_detail_place
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
estimate_parasitics -placement

# Build the core_clk and ring_clk trees
# The leaves aim at 200 ps at the slow corner, which keeps the clock pins under
# sign-off's 150 ps at the typical one and far below the ECO's 1.0 ns, since a
# clock net cannot be mended once the tree is frozen. The tree takes no
# non-default rules, which the router and later repairs handle badly at this size.
set clock_slew_aim 0.20
set clock_skew_aim 0.20
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
clock_tree_synthesis -max_slew $clock_slew_aim -max_skew $clock_skew_aim -apply_ndr none
file mkdir $out_dir/reports
report_cts -out_file $out_dir/reports/$stage.cts.rpt
detailed_placement
check_placement -verbose

# Count port budgets from the mean arrival of the built tree
set clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $flow_dir/report.tcl
source $flow_dir/save.tcl
