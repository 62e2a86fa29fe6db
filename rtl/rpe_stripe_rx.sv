// Stripe receiver
module rpe_stripe_rx
    import rpe_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_port_n,
    input  logic        run,

    input  logic        stripe_valid,
    input  logic [10:0] stripe_column,
    input  logic [15:0] stripe_row,
    input  logic [7:0]  stripe_intensity,
    output logic        stripe_credit,

    output logic        pt_valid,
    output logic [10:0] pt_column,
    output logic [15:0] pt_row,
    output logic [7:0]  pt_intensity,
    output logic        pt_open,
    output logic        pt_close,
    output logic        pt_incomplete,
    output logic        pt_order_err,
    output logic        order_drop
);

    // Capture the pins
    logic        port_valid;
    logic [10:0] port_column;
    logic [15:0] port_row;
    logic [7:0]  port_intensity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= stripe_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_column    <= stripe_column;
        port_row       <= stripe_row;
        port_intensity <= stripe_intensity;
    end

    // Return point credits first and initial credits in free cycles
    // The credit register clears on the port reset, which asserts two edges before rst_n.
    logic       initial_ready;
    logic [3:0] initial_left;
    logic       initial_credit;

    assign initial_credit = !port_valid && initial_ready && initial_left != 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            initial_ready <= 1'b0;
            initial_left  <= 4'(INITIAL_CREDITS);
        end else begin
            initial_ready <= 1'b1;
            if (initial_credit) begin
                initial_left <= initial_left - 4'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            stripe_credit <= 1'b0;
        end else begin
            stripe_credit <= port_valid || initial_credit;
        end
    end

    // Check column order
    logic       profile_open;
    logic [10:0] last_column;
    logic [7:0] idle_cycles;
    logic       order_flag;
    logic       offered;
    logic       accept;
    logic       drop;
    logic       new_profile;
    logic       timeout;

    assign offered     = port_valid && run;
    assign accept      = offered && (port_column == 11'd0 || (profile_open && port_column > last_column));
    assign drop        = offered && !accept;
    assign new_profile = accept && port_column == 11'd0;
    assign timeout     = profile_open && !accept && idle_cycles == 8'(CLOSE_TIMEOUT - 1);

    // Track the open profile
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_open <= 1'b0;
            order_flag   <= 1'b0;
        end else if (new_profile) begin
            profile_open <= 1'b1;
            order_flag   <= 1'b0;
        end else if (timeout) begin
            profile_open <= 1'b0;
        end else if (drop && profile_open) begin
            order_flag <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            last_column <= port_column;
            idle_cycles <= 8'd0;
        end else if (profile_open) begin
            idle_cycles <= idle_cycles + 8'd1;
        end
    end

    // Register the outputs
    // A point dropped in the closing cycle still flags the profile being closed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pt_valid      <= 1'b0;
            pt_open       <= 1'b0;
            pt_close      <= 1'b0;
            pt_incomplete <= 1'b0;
            pt_order_err  <= 1'b0;
            order_drop    <= 1'b0;
        end else begin
            pt_valid      <= accept;
            pt_open       <= new_profile;
            pt_close      <= (new_profile && profile_open) || timeout;
            pt_incomplete <= ((new_profile && profile_open) || timeout) && last_column != 11'd2047;
            pt_order_err  <= ((new_profile && profile_open) || timeout) && (order_flag || drop);
            order_drop    <= drop;
        end
    end

    always_ff @(posedge clk) begin
        pt_column    <= port_column;
        pt_row       <= port_row;
        pt_intensity <= port_intensity;
    end

endmodule
