// Known-clock checks bound into the design
// The checks reach the top's clock and reset through upward names, because the
// gate and the macro have neither as a port. The macro check is bound into the
// kit's model, so that it sees the pins of every instance whatever wraps it.
bind rpe_clock_gate rpe_gate_known_check u_gate_known_check (
    .core_clk   (sylph_rpe.core_clk),
    .core_rst_n (sylph_rpe.core_rst_n),
    .enable     (enable),
    .gated_clk  (gated_clk)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 rpe_macro_known_check u_macro_known_check (
    .core_clk   (sylph_rpe.core_clk),
    .core_rst_n (sylph_rpe.core_rst_n),
    .rst_n      (sylph_rpe.rst_n),
    .clk0       (clk0),
    .csb0       (csb0),
    .web0       (web0),
    .clk1       (clk1)
);

bind sylph_rpe rpe_gate_known_summary #(
    .GATES  (`GATE_KNOWN_GATES),
    .MACROS (`GATE_KNOWN_MACROS)
) u_gate_known_summary (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rst_n      (rst_n)
);
