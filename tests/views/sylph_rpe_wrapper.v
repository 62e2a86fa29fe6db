// Sylph-RPE timing view wrapper

module sylph_rpe_wrapper (
    input         core_clk,
    input         core_rst_n,
    input         ring_clk,
    input         ring_rst_n,
    input         scan_en,
    input         scan_mode,
    input  [23:0] scan_in,
    output [23:0] scan_out,
    input         stripe_valid,
    input  [10:0] stripe_column,
    input  [15:0] stripe_row,
    input  [7:0]  stripe_intensity,
    output        stripe_credit,
    output        wear_valid,
    output [31:0] wear_data,
    input         wear_ready,
    input         ring_in_valid,
    input  [15:0] ring_in_data,
    output        ring_out_valid,
    output [15:0] ring_out_data
);

    sylph_rpe u_rpe (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .stripe_valid     (stripe_valid),
        .stripe_column    (stripe_column),
        .stripe_row       (stripe_row),
        .stripe_intensity (stripe_intensity),
        .stripe_credit    (stripe_credit),
        .wear_valid       (wear_valid),
        .wear_data        (wear_data),
        .wear_ready       (wear_ready),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data)
    );

endmodule
