# Sylph-RPE compact derivative layout settings

# Outline
# The slot of the lower-cost chip is 3,040 x 1,680 um. The core keeps the base's
# 10 um margin, and its width holds a row of four SRAMs.
set core_width 3020.0
set core_height 1660.0

# Macro rows
# The base's rows, order and orientations in less height. The three gaps take
# what a row of four leaves of the width, beside side channels of about 46 um.
# Edge channels of 70 um leave less logic outside the band than 100 um, whose
# nets then crowd the gaps (run record "Compact derivative: floorplan trial").
set macro_edge_channel 70.0
set macro_gap 65.0
set macro_side_channel_min 45.0
set macro_side_channel_max 60.0

# Keep logic out of the gaps, which carry every net between the band and the
# edge channels
set channel_blockages 1

# Pins
# The base's sides and order on each edge, in the derivative's own table
if {![info exists ::env(PIN_TABLE)]} {
    set pin_table [file join $flow_dir sylph_rpe_compact_pins.csv]
}

# Placement
# Cells swell where the global routes crowd, which spreads them away from the
# mouths of the gaps.
set place_routability 1

# Repair
# The derivative meets the qualification's 1.0 ns transition in its own
# closure, so repair aims 20% below it.
set slew_limit 1.0
set slew_margin 20

# Mend what repair on the global routes' estimate leaves, on the routed layout
# with the hand-off extraction, before the final database (flow/14_route_eco.tcl)
set route_eco 1

# Floorplan targets of the derivative's own outline
# The floorplan check holds these in place of the base's 1.5:1 core and 45%.
set outline_max {3040.0 1680.0}
set utilization_range {58.0 66.0}
set edge_channel_range [list [expr {$macro_edge_channel - 10.0}] [expr {$macro_edge_channel + 10.0}]]
set macro_orientations {R0 MX MY R180}

# Spare cells
# The grade's mix and method: groups on a 200 um lattice over the rows, and on
# a 100 um one where the refiner, the resampler or the register ring has at
# least spare_dense_registers registers in the lattice cell.
set spare_pitch 200.0
set spare_dense_pitch 100.0
set spare_dense_units {
    refiner {u_gn_refiner}
    resampler {u_resampler}
    ring {u_ring_node u_ring_cdc u_regs}
}
set spare_dense_registers 60
set spare_nudge 20.0
set spare_dout_keepout 40.0
set spare_clock core_clk

# Each group's cells, by kind
set spare_mix {
    tie {conb_1}
    nand {nand2_1 nand2_1}
    nor {nor2_1 nor2_1}
    and {and2_1}
    or {or2_1}
    xor {xor2_1}
    inv {inv_2 inv_2}
    buf {buf_2 buf_8}
    mux {mux2_1}
    aoi {a21oi_1}
    oai {o21ai_1}
    flop {dfrtp_1 dfrtp_1}
}

# Floorplan trial
# A trial run gives another edge channel through the environment, in a build
# folder of its own.
if {[info exists ::env(TRIAL_EDGE_CHANNEL)]} {
    set macro_edge_channel $::env(TRIAL_EDGE_CHANNEL)
    set edge_channel_range [list [expr {$macro_edge_channel - 10.0}] [expr {$macro_edge_channel + 10.0}]]
}
