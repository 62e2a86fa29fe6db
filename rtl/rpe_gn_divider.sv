// Restoring mantissa divider, two quotient bits a cycle
module rpe_gn_divider (
    input  logic        clk,
    input  logic        load,
    input  logic        step,
    input  logic [16:0] numerator,
    input  logic [15:0] divisor,
    output logic [17:0] quotient
);

    logic [15:0] remainder;
    logic [16:0] trial_high;
    logic [16:0] difference_high;
    logic [15:0] remainder_mid;
    logic [16:0] trial_low;
    logic [16:0] difference_low;

    // Bring down two dividend bits and try a subtraction after each
    assign trial_high      = {remainder, quotient[17]};
    assign difference_high = trial_high - {1'b0, divisor};
    assign remainder_mid   = difference_high[16] ? trial_high[15:0] : difference_high[15:0];
    assign trial_low       = {remainder_mid, quotient[16]};
    assign difference_low  = trial_low - {1'b0, divisor};

    // Start from the dividend's top bits, whose quotient bits are known to be zero.
    // The quotient register also holds the two remaining dividend bits, which shift out as
    // the quotient bits shift in.
    always_ff @(posedge clk) begin
        if (load) begin
            remainder <= {1'b0, numerator[16:2]};
            quotient  <= {numerator[1:0], 16'd0};
        end else if (step) begin
            remainder <= difference_low[16] ? trial_low[15:0] : difference_low[15:0];
            quotient  <= {quotient[15:0], !difference_high[16], !difference_low[16]};
        end
    end

endmodule
