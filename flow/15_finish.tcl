# Filler, final database and parasitics

set stage 15_finish
set previous_stage 14_detail_route
set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]

# A level with a repair on the routed layout finishes that database
if {[info exists route_eco] && $route_eco} {
    set previous_stage 14_route_eco
}
source $flow_dir/corners.tcl

# Fill the free sites
# Plain fill cells only, since decap cells placed after routing can break the
# spacing to wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Write the final database, DEF, netlist and abstract
# Extraction drops the router's patches, so these come first.
source $flow_dir/save.tcl
set views_dir $::env(VIEWS_OUT)
set view_name $design_top
source $flow_dir/write_views.tcl

source $flow_dir/report.tcl
