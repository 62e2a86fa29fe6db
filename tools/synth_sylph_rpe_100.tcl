# Clock gating of the 100 MHz grade

# Gate every bank of 8 bits or more that loads under one enable, with the cell
# of the RTL's own gates
# Port registers keep the free clock, so that their arrival stays with the
# clock's mean. The crossing FIFOs keep their structure, and banks that load in
# every active cycle gain nothing behind a gate.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 8 -except {
    u_stripe_rx.* u_wear_tx.* u_ring_node.* u_ring_cdc.*
}
