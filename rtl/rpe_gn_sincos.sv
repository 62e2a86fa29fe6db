// CORDIC sine and cosine
module rpe_gn_sincos (
    input  logic               clk,
    input  logic               start,
    input  logic [15:0]        angle,
    output logic signed [15:0] cos,
    output logic signed [15:0] sin
);

    localparam logic signed [20:0] START_X = 21'sd159188;

    logic signed [20:0] x;
    logic signed [20:0] y;
    logic signed [19:0] z;
    logic               flip;
    logic [4:0]         count;

    logic [3:0]         rotation;
    logic signed [20:0] x_shifted;
    logic signed [20:0] y_shifted;
    logic signed [19:0] atan;
    logic signed [20:0] cos_round;
    logic signed [20:0] sin_round;

    function automatic logic signed [19:0] atan_step(input logic [3:0] step);
        case (step)
            4'd0:    atan_step = 20'sd131072;
            4'd1:    atan_step = 20'sd77376;
            4'd2:    atan_step = 20'sd40884;
            4'd3:    atan_step = 20'sd20753;
            4'd4:    atan_step = 20'sd10417;
            4'd5:    atan_step = 20'sd5213;
            4'd6:    atan_step = 20'sd2607;
            4'd7:    atan_step = 20'sd1304;
            4'd8:    atan_step = 20'sd652;
            4'd9:    atan_step = 20'sd326;
            4'd10:   atan_step = 20'sd163;
            4'd11:   atan_step = 20'sd81;
            4'd12:   atan_step = 20'sd41;
            4'd13:   atan_step = 20'sd20;
            4'd14:   atan_step = 20'sd10;
            default: atan_step = 20'sd5;
        endcase
    endfunction

    // One rotation per cycle
    assign rotation  = count[3:0];
    assign x_shifted = x >>> rotation;
    assign y_shifted = y >>> rotation;
    assign atan      = atan_step(rotation);

    // Fold the left half-plane onto the right one by adding half a turn, which leaves bit 15
    // equal to bit 14, and negate the results at the end
    always_ff @(posedge clk) begin
        if (start) begin
            flip  <= angle[15] ^ angle[14];
            x     <= START_X;
            y     <= '0;
            z     <= {angle[14], angle[14:0], 4'd0};
            count <= '0;
        end else if (!count[4]) begin
            if (!z[19]) begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                z <= z - atan;
            end else begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                z <= z + atan;
            end
            count <= count + 5'd1;
        end
    end

    // Round to 14 fraction bits.
    // The results follow the rotations without a load enable. They are wrong only while the
    // rotations run, before a pass, when the pose multipliers are idle.
    assign cos_round = (x + 21'sd8) >>> 4;
    assign sin_round = (y + 21'sd8) >>> 4;

    always_ff @(posedge clk) begin
        cos <= flip ? -cos_round[15:0] : cos_round[15:0];
        sin <= flip ? -sin_round[15:0] : sin_round[15:0];
    end

endmodule
