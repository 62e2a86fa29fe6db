# Metal revision: final database, views and timing summary

set stage 15_finish
set previous_stage metal_splice
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/corners.tcl

# Check the antenna rule on every net
# No diode may be added, so a violation is mended by a change of layer near
# the gate, in the routing step.
set antenna_nets [check_antennas -report_file $out_dir/metal_antenna.rpt]
puts "Nets over the antenna rule: $antenna_nets"
if {$antenna_nets != 0} {
    error "$antenna_nets nets break the antenna rule"
}

# Write the final database, DEF, netlist and abstract
source $flow_dir/save.tcl
set views_dir $::env(VIEWS_OUT)
set view_name $design_top
source $flow_dir/write_views.tcl

source $flow_dir/report.tcl
