# Timing view of one corner

set corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] settings.tcl]
set views_dir $::env(VIEWS_OUT)
set view_name $::env(VIEW_NAME)
set layout $::env(VIEW_LAYOUT)

# Load only this corner, so that the other's delays cannot leak into the view
source $flow_dir/load_corner.tcl

# Time with the routed parasitics and constraints without drivers
# A driving cell on the clock port would be counted into every arc of the view.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views_dir/${view_name}_$corner.spef

write_timing_model -library_name ${view_name}_$corner $views_dir/${view_name}_$corner.lib
