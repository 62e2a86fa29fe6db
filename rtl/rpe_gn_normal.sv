// Normal-equation accumulator
module rpe_gn_normal (
    input  logic               clk,
    input  logic signed [11:0] jacobian_y,
    input  logic signed [11:0] jacobian_z,
    input  logic signed [11:0] jacobian_theta,
    input  logic signed [11:0] residual,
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

    logic signed [11:0] diagonal [3];
    logic signed [11:0] left [6];
    logic signed [11:0] right [6];
    logic [22:0]        squares [3];
    logic signed [18:0] low_products [6];
    logic signed [17:0] high_products [6];
    logic signed [31:0] diagonal_sums [3];
    logic signed [31:0] sums [6];

    assign diagonal = '{jacobian_y, jacobian_z, jacobian_theta};

    // Operand pairs: matrix a01, a02, a12, then right side b0, b1, b2
    assign left  = '{jacobian_y, jacobian_y, jacobian_z, jacobian_y, jacobian_z, jacobian_theta};
    assign right = '{jacobian_z, jacobian_theta, jacobian_theta, residual, residual, residual};

    for (genvar i = 0; i < 3; i++) begin : g_diagonal
        // Square in one stage, because a squarer folds its partial products into seven rows
        always_ff @(posedge clk) begin
            squares[i] <= 23'(diagonal[i] * diagonal[i]);
        end

        // Add the square to the sum, or load it for the first target of a pass
        always_ff @(posedge clk) begin
            diagonal_sums[i] <= (first ? 32'sd0 : diagonal_sums[i]) + 32'(squares[i]);
        end
    end

    for (genvar i = 0; i < 6; i++) begin : g_term
        // Form the two half products, six partial-product rows each
        always_ff @(posedge clk) begin
            low_products[i]  <= left[i] * $signed({1'b0, right[i][5:0]});
            high_products[i] <= left[i] * $signed(right[i][11:6]);
        end

        // Add both halves to the sum, or load them for the first target of a pass.
        // The product's own last addition is folded into the accumulator, a
        // three-input add, so the accumulator still has a stage to itself.
        always_ff @(posedge clk) begin
            sums[i] <= (first ? 32'sd0 : sums[i]) + (32'(high_products[i]) <<< 6) + 32'(low_products[i]);
        end
    end

    assign a00 = diagonal_sums[0];
    assign a11 = diagonal_sums[1];
    assign a22 = diagonal_sums[2];
    assign a01 = sums[0];
    assign a02 = sums[1];
    assign a12 = sums[2];
    assign b0  = sums[3];
    assign b1  = sums[4];
    assign b2  = sums[5];

endmodule
