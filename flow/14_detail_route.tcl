# Detailed routing

set stage 14_detail_route
set previous_stage 13_global_route
set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# Route on met1 to met4
# A router that cures antennas on its own is told not to in the first pass
# (ROUTE_OPTIONS), because its cure adds gates with an open output. Diodes mend
# the wires as routed, and the second pass joins them and cures what is left
# with jumpers.
set report_dir $out_dir/reports
file mkdir $report_dir
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer {*}$route_options
check_antennas
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report_dir/$stage.drc.rpt

# Check the result
check_antennas -report_file $report_dir/$stage.antenna.rpt

source $flow_dir/save.tcl
