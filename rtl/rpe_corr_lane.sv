// Correlation lane
module rpe_corr_lane (
    input  logic        clk,
    input  logic        step_first,
    input  logic        step_valid,
    input  logic [15:0] measured_angle,
    input  logic [7:0]  measured_curvature,
    input  logic [15:0] signature_angle,
    input  logic [7:0]  signature_curvature,
    output logic [23:0] curvature_sum,
    output logic [23:0] angle_sum
);

    logic [15:0] product;
    logic [15:0] difference;
    logic        first;
    logic [23:0] curvature_accumulator;
    logic [23:0] angle_accumulator;

    // Multiply curvatures and take the wrapped angle difference
    // The measured curvature arrives zeroed past n_valid, so only the difference is masked here.
    always_ff @(posedge clk) begin
        product    <= $signed(measured_curvature) * $signed(signature_curvature);
        difference <= step_valid ? signature_angle - measured_angle : 16'd0;
        first      <= step_first;
    end

    // Accumulate, and hand the finished pass to the result registers
    always_ff @(posedge clk) begin
        if (first) begin
            curvature_sum         <= curvature_accumulator;
            angle_sum             <= angle_accumulator;
            curvature_accumulator <= {{8{product[15]}}, product};
            angle_accumulator     <= {{8{difference[15]}}, difference};
        end else begin
            curvature_accumulator <= curvature_accumulator + {{8{product[15]}}, product};
            angle_accumulator     <= angle_accumulator + {{8{difference[15]}}, difference};
        end
    end

endmodule
