# Timing view of one corner

set view_corner $::env(VIEW_CORNER)
set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
set views_dir $::env(VIEWS_OUT)

# Load only this corner, so that the other's delays cannot leak into the view
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty [dict get [list slow $::env(SLOW_LIB) typical $::env(TYPICAL_LIB) fast $::env(FAST_LIB)] $view_corner]
read_liberty $::env(SRAM_LIB)
read_db $out_dir/15_finish.odb

# Time with the routed parasitics and constraints without drivers
# A driving cell on the clock port would be counted into every arc of the view.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views_dir/${design_top}_$view_corner.spef

write_timing_model -library_name ${design_top}_$view_corner $views_dir/${design_top}_$view_corner.lib
