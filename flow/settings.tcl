# Sylph-RPE layout settings

set design_top sylph_rpe
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(FLOW_OUT)
set_thread_count 8

# Outline
# The frozen RTL's floorplan netlist fills 45% of this core (flow/outline.tcl).
set core_width 3227.0
set core_height 2152.0
set core_margin 10.0
set site_name unithd

# Macro rows, west to east, each SRAM turned so that the port of its stage's
# critical read faces the band between the rows
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set north_row {u_cal_even R0 u_prof0 MX u_prof1 MX u_dist_even R0}
set south_row {u_cal_odd MX u_prof2 R0 u_sig R0 u_dist_odd MX}
set macro_edge_channel 100.0
# The core outgrew the plan's estimate, so the gaps between SRAMs take up the
# extra width and the side channels stay inside their range.
set macro_gap 127.5
set macro_side_channel_min 45.0
set macro_side_channel_max 60.0
set macro_halo 5.0

# Put each macro's top edge 0.8 um above a multiple of 6.9 um to route its pins
set macro_top_grid 6.9
set macro_top_offset 0.8

# Pins
# Each port's edge, layer and position come from the pin table, written from
# the routed base of release 1.0. The shapes are those that the pin placer drew
# there, {width height} in um.
set pin_table [file join $flow_dir pins.csv]
if {[info exists ::env(PIN_TABLE)]} {
    set pin_table $::env(PIN_TABLE)
}
set pin_sizes {west {0.8 0.3} east {0.8 0.3} south {0.14 0.485}}
set west_ports {stripe_valid stripe_column* stripe_row* stripe_intensity* stripe_credit}
set east_ports {wear_valid wear_data* wear_ready}

# Routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid
# Met5 straps are the block's supply pins and repeat at the chip grid's pitch.
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.2
set chip_strap_width 3.2
set chip_grid_pitch 54.4

# Placement
# A target near the band's own fill spreads the logic along the data flow
# instead of packing it round the profile buffers.
set place_density 0.45
set channel_blockages 0

# Refiner region between the distance banks
# It is sized at the block's own density. Lower densities (0.40, 0.35) gave
# about the same global-route overflow and no more setup slack.
set refiner_unit u_gn_refiner
set refiner_density 0.45

# Scan
set scan_chains {
    core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21}
    ring_clk {22 23}
}
set scan_chain_limit 1000
# The brackets of the reset synchronizers' stage[0] are escaped for string match.
set scan_first_stage_patterns {*.stage1* {*.stage\[0\]*}}

# Repair
# The base is signed off at 1.5 ns, but repair aims below 1.0 ns so that the
# ECO's tighter limit leaves few nets to mend.
set slew_limit 1.5
set slew_margin 34
set cap_margin 20
set setup_margin 0.0

# Speed grade
# A grade's own settings file, which the build names, changes the values above.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
