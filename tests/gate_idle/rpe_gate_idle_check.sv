// Clock-gate idle check for blanking
module rpe_gate_idle_check #(
    parameter int LINE_CYCLES = 2250,
    parameter int LAST_COLUMN = 2047,
    parameter int GUARD       = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stripe_valid,
    input  logic [10:0] stripe_column,
    input  logic        wear_ready,
    input  logic        lanes_enable,
    input  logic        refiner_enable
);

    logic [31:0] cycle;
    logic [31:0] line_start;
    logic [31:0] line_end;
    logic [31:0] first_enable;
    logic [2:0]  steady_lines;
    logic        line_complete;
    logic        ready_held;

    wire column_first = stripe_valid && stripe_column == 11'd0;
    wire column_last  = stripe_valid && stripe_column == 11'(LAST_COLUMN);
    wire enabled      = lanes_enable || refiner_enable;

    // Follow the line cadence and the first enable after each line's guard
    // The check is armed only after three whole lines at the cadence with wear_ready high,
    // because only then do the search and the refine both run inside the active columns.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle         <= '0;
            line_start    <= '0;
            line_end      <= '0;
            first_enable  <= '1;
            steady_lines  <= '0;
            line_complete <= 1'b0;
            ready_held    <= 1'b0;
        end else begin
            cycle <= cycle + 32'd1;

            if (column_last) begin
                line_end      <= cycle;
                line_complete <= (cycle - line_start == 32'(LAST_COLUMN));
                first_enable  <= '1;
            end else if (enabled && first_enable == '1 && cycle >= line_end + 32'(GUARD)) begin
                first_enable <= cycle;
            end

            if (column_first) begin
                if (cycle - line_start == 32'(LINE_CYCLES) && line_complete && ready_held) begin
                    if (steady_lines != 3'd7) begin
                        steady_lines <= steady_lines + 3'd1;
                    end
                end else begin
                    steady_lines <= '0;
                end
                line_start    <= cycle;
                line_complete <= 1'b0;
                ready_held    <= wear_ready;
            end else if (!wear_ready) begin
                ready_held <= 1'b0;
            end
        end
    end

    // Check the blanking that this column 0 ends
    always_ff @(posedge clk) begin
        if (rst_n && column_first && steady_lines >= 3'd3 && cycle - line_start == 32'(LINE_CYCLES)
            && line_complete) begin
            assert (first_enable == '1 || first_enable + 32'(GUARD) > cycle)
            else $error("lane or refiner clock enabled at cycle %0d, inside the blanking from %0d to %0d",
                        first_enable, line_end + 32'(GUARD), cycle - 32'(GUARD));
        end
    end

endmodule
