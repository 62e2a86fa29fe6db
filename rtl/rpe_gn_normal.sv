// Normal-equation accumulator
module rpe_gn_normal (
    input  logic               clk,
    input  logic signed [11:0] jacobian_y,
    input  logic signed [11:0] jacobian_z,
    input  logic signed [11:0] jacobian_theta,
    input  logic signed [11:0] residual,
    input  logic               accumulate,
    input  logic               first,
    output logic signed [31:0] a00,
    output logic signed [31:0] a01,
    output logic signed [31:0] a02,
    output logic signed [31:0] a11,
    output logic signed [31:0] a12,
    output logic signed [31:0] a22,
    output logic signed [31:0] b0,
    output logic signed [31:0] b1,
    output logic signed [31:0] b2
);

    logic signed [11:0] left [9];
    logic signed [11:0] right [9];
    logic signed [18:0] low_products [9];
    logic signed [17:0] high_products [9];
    logic signed [31:0] sums [9];

    // Operand pairs: matrix a00, a01, a02, a11, a12, a22, then right side b0, b1, b2
    assign left  = '{jacobian_y, jacobian_y, jacobian_y, jacobian_z, jacobian_z, jacobian_theta,
                     jacobian_y, jacobian_z, jacobian_theta};
    assign right = '{jacobian_y, jacobian_z, jacobian_theta, jacobian_z, jacobian_theta, jacobian_theta,
                     residual, residual, residual};

    for (genvar i = 0; i < 9; i++) begin : g_term
        // Form the two half products, six partial-product rows each
        always_ff @(posedge clk) begin
            low_products[i]  <= left[i] * $signed({1'b0, right[i][5:0]});
            high_products[i] <= left[i] * $signed(right[i][11:6]);
        end

        // Add both halves to the sum, or load them for the first target of a pass.
        // The product's own last addition is folded into the accumulator, a
        // three-input add, so the accumulator still has a stage to itself.
        always_ff @(posedge clk) begin
            if (accumulate) begin
                sums[i] <= (first ? 32'sd0 : sums[i]) + (32'(high_products[i]) <<< 6) + 32'(low_products[i]);
            end
        end
    end

    assign a00 = sums[0];
    assign a01 = sums[1];
    assign a02 = sums[2];
    assign a11 = sums[3];
    assign a12 = sums[4];
    assign a22 = sums[5];
    assign b0  = sums[6];
    assign b1  = sums[7];
    assign b2  = sums[8];

endmodule
