// Segment length CORDIC
module rpe_resampler_length_cordic #(
    parameter int ITERATIONS = 10,
    parameter int TAG_WIDTH  = 6
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 flush,
    input  logic                 in_valid,
    input  logic signed [16:0]   in_dy,
    input  logic signed [16:0]   in_dz,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [21:0]          out_x,
    output logic [TAG_WIDTH-1:0] out_tag
);

    localparam int WIDTH = 23;

    logic                    valid [ITERATIONS:0];
    logic signed [WIDTH-1:0] x     [ITERATIONS:0];
    logic signed [WIDTH-1:0] y     [ITERATIONS:0];
    logic [TAG_WIDTH-1:0]    tag   [ITERATIONS:0];

    // Fold into the right half plane and add four guard bits
    logic               negative;
    logic signed [17:0] fold_x;
    logic signed [17:0] fold_y;

    assign negative = in_dy[16];
    assign fold_x   = negative ? -18'(in_dy) : 18'(in_dy);
    assign fold_y   = negative ? -18'(in_dz) : 18'(in_dz);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid[0] <= 1'b0;
        end else begin
            valid[0] <= in_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        x[0]   <= {{(WIDTH - 22){fold_x[17]}}, fold_x, 4'b0000};
        y[0]   <= {{(WIDTH - 22){fold_y[17]}}, fold_y, 4'b0000};
        tag[0] <= in_tag;
    end

    // Rotate towards the x axis, rounding each shifted term
    for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
        logic                    below;
        logic signed [WIDTH-1:0] x_shift;
        logic signed [WIDTH-1:0] y_shift;
        logic                    x_round;
        logic                    y_round;

        assign below   = y[i][WIDTH-1];
        assign x_shift = x[i] >>> i;
        assign y_shift = y[i] >>> i;

        if (i == 0) begin : g_first
            assign x_round = 1'b0;
            assign y_round = 1'b0;
        end else begin : g_next
            assign x_round = x[i][i-1];
            assign y_round = y[i][i-1];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid[i+1] <= 1'b0;
            end else begin
                valid[i+1] <= valid[i] && !flush;
            end
        end

        always_ff @(posedge clk) begin
            x[i+1]   <= x[i] + (y_shift ^ {WIDTH{below}}) + WIDTH'(below ^ y_round);
            y[i+1]   <= y[i] + (x_shift ^ {WIDTH{!below}}) + WIDTH'(!below ^ x_round);
            tag[i+1] <= tag[i];
        end
    end

    assign out_valid = valid[ITERATIONS];
    assign out_x     = x[ITERATIONS][21:0];
    assign out_tag   = tag[ITERATIONS];

endmodule
