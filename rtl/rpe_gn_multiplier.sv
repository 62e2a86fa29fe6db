// Two-stage signed multiplier
module rpe_gn_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int LOW_WIDTH  = B_WIDTH / 2;
    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    logic signed [A_WIDTH+LOW_WIDTH:0]    low_product;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

    // Split b so that each half product has at most eight or nine partial-product rows
    always_ff @(posedge clk) begin
        low_product  <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
        high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    end

    // Add the halves
    always_ff @(posedge clk) begin
        product <= (PRODUCT_WIDTH'(high_product) <<< LOW_WIDTH) + PRODUCT_WIDTH'(low_product);
    end

endmodule
