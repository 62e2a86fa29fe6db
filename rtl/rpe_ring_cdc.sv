// Ring to core crossing
module rpe_ring_cdc (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,

    // Ring side
    input  logic        ring_req_push,
    input  logic [32:0] ring_req_data,
    output logic        ring_req_full,
    input  logic        ring_rsp_pop,
    output logic [31:0] ring_rsp_data,
    output logic        ring_rsp_empty,
    input  logic        ring_error,
    output logic        core_in_reset,

    // Core side
    input  logic        core_req_pop,
    output logic [32:0] core_req_data,
    output logic        core_req_empty,
    input  logic        core_rsp_push,
    input  logic [31:0] core_rsp_data,
    output logic        core_rsp_full,
    output logic        core_error,
    output logic        ring_in_reset
);

    // Bring each domain's reset into the other
    logic core_rst_in_ring_n;
    logic ring_rst_in_core_n;

    rpe_sync u_core_reset_to_ring (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_rst_n),
        .q     (core_rst_in_ring_n)
    );

    rpe_sync u_ring_reset_to_core (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (ring_rst_n),
        .q     (ring_rst_in_core_n)
    );

    assign core_in_reset = !core_rst_in_ring_n;
    assign ring_in_reset = !ring_rst_in_core_n;

    // Pass requests from the ring to the core
    rpe_async_fifo #(.WIDTH(33), .DEPTH_LOG2(2)) u_request_fifo (
        .wr_clk   (ring_clk),
        .wr_rst_n (ring_rst_n),
        .wr_clear (core_in_reset),
        .wr_en    (ring_req_push),
        .wr_data  (ring_req_data),
        .wr_full  (ring_req_full),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_n),
        .rd_clear (ring_in_reset),
        .rd_en    (core_req_pop),
        .rd_data  (core_req_data),
        .rd_empty (core_req_empty)
    );

    // Pass replies from the core to the ring
    rpe_async_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) u_reply_fifo (
        .wr_clk   (core_clk),
        .wr_rst_n (core_rst_n),
        .wr_clear (ring_in_reset),
        .wr_en    (core_rsp_push),
        .wr_data  (core_rsp_data),
        .wr_full  (core_rsp_full),
        .rd_clk   (ring_clk),
        .rd_rst_n (ring_rst_n),
        .rd_clear (core_in_reset),
        .rd_en    (ring_rsp_pop),
        .rd_data  (ring_rsp_data),
        .rd_empty (ring_rsp_empty)
    );

    // Carry malformed-packet events as a toggle
    // The ring side also clears the toggle while the core is in reset, so that the core
    // side comes out of its reset already agreeing with it.
    logic error_toggle;
    logic error_toggle_synced;
    logic error_toggle_seen;
    logic error_toggle_last;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            error_toggle <= 1'b0;
        end else if (core_in_reset) begin
            error_toggle <= 1'b0;
        end else if (ring_error) begin
            error_toggle <= !error_toggle;
        end
    end

    rpe_sync u_error_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (error_toggle),
        .q     (error_toggle_synced)
    );

    // Delay the toggle past the reset synchronizer, as for the FIFO pointers, so that a
    // ring reset clearing the toggle is never counted as an event.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            error_toggle_seen <= 1'b0;
            error_toggle_last <= 1'b0;
        end else begin
            error_toggle_seen <= error_toggle_synced;
            error_toggle_last <= error_toggle_seen;
        end
    end

    assign core_error = !ring_in_reset && (error_toggle_seen != error_toggle_last);

endmodule
