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
    logic [3:0]         count;

    logic [3:0]         even_step;
    logic [3:0]         odd_step;
    logic signed [20:0] x_mid;
    logic signed [20:0] y_mid;
    logic signed [19:0] z_mid;
    logic signed [20:0] x_next;
    logic signed [20:0] y_next;
    logic signed [19:0] z_next;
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

    // Two rotations per cycle
    assign even_step = {count[2:0], 1'b0};
    assign odd_step  = {count[2:0], 1'b1};

    always_comb begin
        if (!z[19]) begin
            x_mid = x - (y >>> even_step);
            y_mid = y + (x >>> even_step);
            z_mid = z - atan_step(even_step);
        end else begin
            x_mid = x + (y >>> even_step);
            y_mid = y - (x >>> even_step);
            z_mid = z + atan_step(even_step);
        end
        if (!z_mid[19]) begin
            x_next = x_mid - (y_mid >>> odd_step);
            y_next = y_mid + (x_mid >>> odd_step);
            z_next = z_mid - atan_step(odd_step);
        end else begin
            x_next = x_mid + (y_mid >>> odd_step);
            y_next = y_mid - (x_mid >>> odd_step);
            z_next = z_mid + atan_step(odd_step);
        end
    end

    // Fold the left half-plane onto the right one by adding half a turn, which leaves bit 15
    // equal to bit 14, and negate the results at the end
    always_ff @(posedge clk) begin
        if (start) begin
            flip  <= angle[15] ^ angle[14];
            x     <= START_X;
            y     <= '0;
            z     <= {angle[14], angle[14:0], 4'd0};
            count <= '0;
        end else if (!count[3]) begin
            x     <= x_next;
            y     <= y_next;
            z     <= z_next;
            count <= count + 4'd1;
        end
    end

    // Round to 14 fraction bits
    assign cos_round = (x + 21'sd8) >>> 4;
    assign sin_round = (y + 21'sd8) >>> 4;

    always_ff @(posedge clk) begin
        if (count == 4'd8) begin
            cos <= flip ? -cos_round[15:0] : cos_round[15:0];
            sin <= flip ? -sin_round[15:0] : sin_round[15:0];
        end
    end

endmodule
