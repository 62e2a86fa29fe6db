// Blanking check of the clock-gate enables
bind sylph_rpe rpe_gate_idle_check #(
    .GUARD (`GATE_IDLE_GUARD)
) u_gate_idle_check (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .stripe_valid   (stripe_valid),
    .stripe_column  (stripe_column),
    .wear_ready     (wear_ready),
    .lanes_enable   (lanes_enable),
    .refiner_enable (refiner_enable)
);
