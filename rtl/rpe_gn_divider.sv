// Restoring mantissa divider
module rpe_gn_divider (
    input  logic        clk,
    input  logic        load,
    input  logic        step,
    input  logic [16:0] numerator,
    input  logic [15:0] divisor,
    output logic [17:0] quotient
);

    logic [15:0] remainder;
    logic [17:0] dividend_low;
    logic [15:0] divisor_q;
    logic [16:0] trial;
    logic [16:0] difference;

    // Bring down the next dividend bit and try the subtraction
    assign trial      = {remainder, dividend_low[17]};
    assign difference = trial - {1'b0, divisor_q};

    // Start from the dividend's top bits, whose quotient bits are known to be zero
    always_ff @(posedge clk) begin
        if (load) begin
            remainder    <= {1'b0, numerator[16:2]};
            dividend_low <= {numerator[1:0], 16'd0};
            divisor_q    <= divisor;
            quotient     <= '0;
        end else if (step) begin
            remainder    <= difference[16] ? trial[15:0] : difference[15:0];
            dividend_low <= dividend_low << 1;
            quotient     <= {quotient[16:0], !difference[16]};
        end
    end

endmodule
