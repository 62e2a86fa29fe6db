// Spacing reciprocal
module rpe_resampler_scale (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [15:0] spacing,
    output logic [4:0]  shift,
    output logic [8:0]  reciprocal
);

    logic [15:0] spacing_used;
    logic [4:0]  bit_length;
    logic [15:0] normalized;
    logic [16:0] remainder;
    logic [4:0]  steps_left;
    logic [17:0] doubled;
    logic [17:0] difference;

    // Normalize the spacing into [2^15, 2^16)
    assign spacing_used = (spacing == 16'd0) ? 16'd1 : spacing;

    always_comb begin
        bit_length = 5'd1;
        for (int b = 1; b < 16; b++) begin
            if (spacing_used[b]) begin
                bit_length = 5'(b + 1);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_left <= '0;
        end else if (start) begin
            steps_left <= 5'd9;
        end else if (steps_left != 5'd0) begin
            steps_left <= steps_left - 5'd1;
        end
    end

    // Divide 2^23 by the normalized spacing, one quotient bit per cycle
    assign doubled    = {remainder, 1'b0};
    assign difference = doubled - {2'b00, normalized};

    always_ff @(posedge clk) begin
        if (start) begin
            shift      <= bit_length + 5'd4;
            normalized <= spacing_used << (5'd16 - bit_length);
            remainder  <= 17'h04000;
            reciprocal <= '0;
        end else if (steps_left != 5'd0) begin
            remainder  <= difference[17] ? doubled[16:0] : difference[16:0];
            reciprocal <= {reciprocal[7:0], !difference[17]};
        end
    end

endmodule
