# Tap cells

set stage 3_taps
set previous_stage 2_pins
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

# Cut the rows around the SRAMs and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/save.tcl
