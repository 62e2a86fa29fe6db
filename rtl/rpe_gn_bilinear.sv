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

    localparam int DIFF_WIDTH  = WIDTH + 1;
    localparam int ROW_WIDTH   = WIDTH + 11;
    localparam int FULL_WIDTH  = ROW_WIDTH + 10;

    logic signed [DIFF_WIDTH-1:0]   low_diff;
    logic signed [DIFF_WIDTH-1:0]   high_diff;
    logic signed [WIDTH-1:0]        low_base;
    logic signed [DIFF_WIDTH-1:0]   row_step;
    logic [8:0]                     fraction_y_q;
    logic [8:0]                     fraction_z_q [4];

    logic signed [DIFF_WIDTH+9:0]   low_product;
    logic signed [DIFF_WIDTH+9:0]   high_product;
    logic signed [WIDTH-1:0]        low_base_q [2];
    logic signed [DIFF_WIDTH-1:0]   row_step_q [2];

    logic signed [ROW_WIDTH-1:0]    top;
    logic signed [ROW_WIDTH-1:0]    delta;
    logic signed [ROW_WIDTH+9:0]    column_product;
    logic signed [ROW_WIDTH-1:0]    top_q [2];
    logic signed [FULL_WIDTH-1:0]   full;

    // Differences along y and between the rows
    always_ff @(posedge clk) begin
        low_diff        <= DIFF_WIDTH'(low_right) - DIFF_WIDTH'(low_left);
        high_diff       <= DIFF_WIDTH'(high_right) - DIFF_WIDTH'(high_left);
        low_base        <= low_left;
        row_step        <= DIFF_WIDTH'(high_left) - DIFF_WIDTH'(low_left);
        fraction_y_q    <= fraction_y;
        fraction_z_q[0] <= fraction_z;
    end

    // Products along y
    rpe_gn_multiplier #(.A_WIDTH(DIFF_WIDTH), .B_WIDTH(10)) u_low_mult (
        .clk     (clk),
        .a       (low_diff),
        .b       ({1'b0, fraction_y_q}),
        .product (low_product)
    );

    rpe_gn_multiplier #(.A_WIDTH(DIFF_WIDTH), .B_WIDTH(10)) u_high_mult (
        .clk     (clk),
        .a       (high_diff),
        .b       ({1'b0, fraction_y_q}),
        .product (high_product)
    );

    always_ff @(posedge clk) begin
        low_base_q[0]   <= low_base;
        low_base_q[1]   <= low_base_q[0];
        row_step_q[0]   <= row_step;
        row_step_q[1]   <= row_step_q[0];
        fraction_z_q[1] <= fraction_z_q[0];
        fraction_z_q[2] <= fraction_z_q[1];
        fraction_z_q[3] <= fraction_z_q[2];
    end

    // Top row and the step from top to bottom row, both times 512
    always_ff @(posedge clk) begin
        top   <= (ROW_WIDTH'(low_base_q[1]) <<< 9) + ROW_WIDTH'(low_product);
        delta <= (ROW_WIDTH'(row_step_q[1]) <<< 9) + ROW_WIDTH'(high_product) - ROW_WIDTH'(low_product);
    end

    // Product along z
    rpe_gn_multiplier #(.A_WIDTH(ROW_WIDTH), .B_WIDTH(10)) u_column_mult (
        .clk     (clk),
        .a       (delta),
        .b       ({1'b0, fraction_z_q[3]}),
        .product (column_product)
    );

    always_ff @(posedge clk) begin
        top_q[0] <= top;
        top_q[1] <= top_q[0];
    end

    // Sum and round
    assign full = (FULL_WIDTH'(top_q[1]) <<< 9) + FULL_WIDTH'(column_product) + (FULL_WIDTH'(1) <<< (ROUND_SHIFT - 1));

    always_ff @(posedge clk) begin
        value <= OUT_WIDTH'(full >>> ROUND_SHIFT);
    end

endmodule
