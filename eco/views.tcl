# Timing view of the ECO layout at one corner

set view_corner $::env(VIEW_CORNER)
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_dir $::env(ECO_OUT)

# Load only this corner, so that the other's delays cannot leak into the view
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty [dict get [list slow $::env(SLOW_LIB) typical $::env(TYPICAL_LIB) fast $::env(FAST_LIB)] $view_corner]
read_liberty $::env(SRAM_LIB)
read_db $eco_dir/${design_top}_eco.odb

# Time with the routed parasitics and constraints without drivers
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $eco_dir/${design_top}_eco_$view_corner.spef

write_timing_model -library_name ${design_top}_eco_$view_corner $eco_dir/${design_top}_eco_$view_corner.lib
