// Bilinear interpolation of one grid quantity
module rpe_gn_bilinear #(
    parameter int WIDTH       = 16,
    parameter int OUT_WIDTH   = 16,
    parameter int ROUND_SHIFT = 18
) (
    input  logic                        clk,
    input  logic signed [WIDTH-1:0]     low_left,
    input  logic signed [WIDTH-1:0]     low_right,
    input  logic signed [WIDTH-1:0]     high_left,
    input  logic signed [WIDTH-1:0]     high_right,
    input  logic [8:0]                  fraction_y,
    input  logic [8:0]                  fraction_z,
    output logic signed [OUT_WIDTH-1:0] value
);

    localparam int DIFF_WIDTH = WIDTH + 1;
    localparam int TOP_WIDTH  = WIDTH + 9;
    localparam int ROW_WIDTH  = WIDTH + 10;
    localparam int FULL_WIDTH = ROW_WIDTH + 10;

    logic signed [DIFF_WIDTH-1:0]  low_diff;
    logic signed [DIFF_WIDTH-1:0]  high_diff;
    logic signed [WIDTH-1:0]       low_base;
    logic signed [DIFF_WIDTH-1:0]  row_step;

    logic signed [DIFF_WIDTH+5:0]  low_part_low;
    logic signed [DIFF_WIDTH+4:0]  low_part_high;
    logic signed [DIFF_WIDTH+5:0]  high_part_low;
    logic signed [DIFF_WIDTH+4:0]  high_part_high;
    logic signed [WIDTH-1:0]       low_base_q;
    logic signed [DIFF_WIDTH-1:0]  row_step_q;

    logic signed [TOP_WIDTH-1:0]   top;
    logic signed [ROW_WIDTH-1:0]   delta;
    logic signed [ROW_WIDTH+5:0]   column_part_low;
    logic signed [ROW_WIDTH+4:0]   column_part_high;
    logic signed [TOP_WIDTH-1:0]   top_q;
    logic signed [FULL_WIDTH-1:0]  full;

    // Differences along y and between the rows
    always_ff @(posedge clk) begin
        low_diff  <= DIFF_WIDTH'(low_right) - DIFF_WIDTH'(low_left);
        high_diff <= DIFF_WIDTH'(high_right) - DIFF_WIDTH'(high_left);
        low_base  <= low_left;
        row_step  <= DIFF_WIDTH'(high_left) - DIFF_WIDTH'(low_left);
    end

    // Products along y, as half products on the five low and four high fraction bits
    always_ff @(posedge clk) begin
        low_part_low   <= low_diff * $signed({1'b0, fraction_y[4:0]});
        low_part_high  <= low_diff * $signed({1'b0, fraction_y[8:5]});
        high_part_low  <= high_diff * $signed({1'b0, fraction_y[4:0]});
        high_part_high <= high_diff * $signed({1'b0, fraction_y[8:5]});
        low_base_q     <= low_base;
        row_step_q     <= row_step;
    end

    // Top row and the step from top to bottom row, both times 512, adding the half products
    always_ff @(posedge clk) begin
        top   <= (TOP_WIDTH'(low_base_q) <<< 9) + (TOP_WIDTH'(low_part_high) <<< 5) + TOP_WIDTH'(low_part_low);
        delta <= (ROW_WIDTH'(row_step_q) <<< 9)
               + (ROW_WIDTH'(high_part_high) <<< 5) + ROW_WIDTH'(high_part_low)
               - (ROW_WIDTH'(low_part_high) <<< 5) - ROW_WIDTH'(low_part_low);
    end

    // Product along z, as half products
    always_ff @(posedge clk) begin
        column_part_low  <= delta * $signed({1'b0, fraction_z[4:0]});
        column_part_high <= delta * $signed({1'b0, fraction_z[8:5]});
        top_q            <= top;
    end

    // Sum and round
    assign full = (FULL_WIDTH'(top_q) <<< 9) + (FULL_WIDTH'(column_part_high) <<< 5) + FULL_WIDTH'(column_part_low)
                + (FULL_WIDTH'(1) <<< (ROUND_SHIFT - 1));

    always_ff @(posedge clk) begin
        value <= OUT_WIDTH'(full >>> ROUND_SHIFT);
    end

endmodule
