# First placement for scan stitching

set stage 6_place_initial
set previous_stage 5_scan_swap
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

# Place for wire length alone, since only the register locations are used
global_placement -density $place_density

source $flow_dir/save.tcl
