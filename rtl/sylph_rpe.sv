// Sylph-RPE rail-profile engine
module sylph_rpe
    import rpe_pkg::*;
#(
    parameter int LANES = 8
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,
    input  logic                   scan_en,
    input  logic                   scan_mode,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out,

    // West: stripe link
    input  logic                   stripe_valid,
    input  logic [10:0]            stripe_column,
    input  logic [15:0]            stripe_row,
    input  logic [7:0]             stripe_intensity,
    output logic                   stripe_credit,

    // East: wear stream
    output logic                   wear_valid,
    output logic [31:0]            wear_data,
    input  logic                   wear_ready,

    // South: register ring
    input  logic                   ring_in_valid,
    input  logic [15:0]            ring_in_data,
    output logic                   ring_out_valid,
    output logic [15:0]            ring_out_data
);

    // Chains are stitched after placement
    assign scan_out = '0;

endmodule
