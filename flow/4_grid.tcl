# Power grid

set stage 4_grid
set previous_stage 3_taps
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Met1 rails, met4 straps and the met5 supply pins
# The met5 straps run out to the west and east die edges, where the chip's
# straps join them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $chip_strap_width -pitch $chip_grid_pitch \
    -offset [expr {$chip_grid_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the SRAMs' met4 supply pins to the met5 straps that cross them
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source $flow_dir/save.tcl
