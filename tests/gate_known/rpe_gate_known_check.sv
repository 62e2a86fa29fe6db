// Known clock-gate enable and output after reset
`timescale 1ns / 1ps

module rpe_gate_known_check #(
    parameter realtime SETTLE = 1ns
) (
    input logic core_clk,
    input logic core_rst_n,
    input logic enable,
    input logic gated_clk
);

    import rpe_gate_known_pkg::*;

    bit reset_seen = 1'b0;
    bit armed = 1'b0;

    initial begin
        gates++;
    end

    // Arm at the first rising edge after the reset pin is released
    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0) begin
            reset_seen = 1'b1;
        end else if (reset_seen) begin
            armed = 1'b1;
        end

        if (armed) begin
            enable_samples++;
            if ($isunknown(enable)) begin
                report($sformatf("%m: enable %b at a rising edge of core_clk", enable));
            end
        end
    end

    // Sample the gated clock once the edge has passed the latch
    always @(posedge core_clk) begin
        #(SETTLE);
        if (armed) begin
            clock_samples++;
            if ($isunknown(gated_clk)) begin
                report($sformatf("%m: gated clock %b after a rising edge of core_clk", gated_clk));
            end
        end
    end

    // Catch an unknown pulse between samples
    always @(gated_clk) begin
        if (armed && $isunknown(gated_clk)) begin
            report($sformatf("%m: gated clock goes to %b", gated_clk));
        end
    end

endmodule
