# Sylph-RPE 100 MHz grade layout settings

# Repair
# The grade meets the qualification's 1.0 ns transition in its own closure, so
# repair aims 20% below it.
set slew_limit 1.0
set slew_margin 20

# Mend what repair on the global routes' estimate leaves, on the routed layout
# with the hand-off extraction, before the final database (flow/14_route_eco.tcl)
set route_eco 1

# Spare cells
# Groups stand on a 200 um lattice over the rows, and on a 100 um one where the
# refiner, the resampler or the register ring has at least 90 registers in the
# lattice cell, about three times the block's mean. A group that meets an SRAM
# or a keep-out moves up to spare_nudge, or is dropped.
set spare_pitch 200.0
set spare_dense_pitch 100.0
set spare_dense_units {
    refiner {u_gn_refiner}
    resampler {u_resampler}
    ring {u_ring_node u_ring_cdc u_regs}
}
set spare_dense_registers 90
set spare_nudge 20.0
set spare_dout_keepout 40.0
set spare_clock core_clk

# Each group's cells, by kind
# Two-input gates and inverters make most logic fixes, and the multiplexer, the
# xor and the and-or-invert pair each replace two or three of them in an enable
# or compare. The buf_8 drives a rerouted long net, and the two flip-flops add
# a state bit or a pipeline stage.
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
