// Asynchronous FIFO with Gray pointers
module rpe_async_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 2
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_clear,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_clear,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty
);

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int PTR = DEPTH_LOG2 + 1;

    logic [WIDTH-1:0] storage [DEPTH];

    logic [PTR-1:0] wr_binary;
    logic [PTR-1:0] wr_gray;
    logic [PTR-1:0] rd_binary;
    logic [PTR-1:0] rd_gray;
    logic [PTR-1:0] wr_gray_synced;
    logic [PTR-1:0] rd_gray_synced;
    logic [PTR-1:0] wr_gray_seen;
    logic [PTR-1:0] rd_gray_seen;
    logic [PTR-1:0] wr_binary_next;
    logic [PTR-1:0] rd_binary_next;

    // Push on the write side
    assign wr_full = wr_clear ||
                     (wr_gray == {~rd_gray_seen[PTR-1:PTR-2], rd_gray_seen[PTR-3:0]});
    assign wr_binary_next = wr_binary + PTR'(1);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (wr_clear) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (wr_en && !wr_full) begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_en && !wr_full) begin
            storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
        end
    end

    // Pop on the read side
    assign rd_empty = rd_clear || (rd_gray == wr_gray_seen);
    assign rd_binary_next = rd_binary + PTR'(1);
    assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (rd_clear) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (rd_en && !rd_empty) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // Synchronize the pointers
    rpe_sync #(.WIDTH(PTR)) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_synced)
    );

    rpe_sync #(.WIDTH(PTR)) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_synced)
    );

    // Delay each pointer one stage more than the clears. The other side's reset moves its
    // pointer to zero at once, and this side must be clearing before that jump arrives.
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_seen <= '0;
        end else begin
            wr_gray_seen <= wr_gray_synced;
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_gray_seen <= '0;
        end else begin
            rd_gray_seen <= rd_gray_synced;
        end
    end

endmodule
