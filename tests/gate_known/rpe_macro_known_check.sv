// Known SRAM clocks and no write in core reset
`timescale 1ns / 1ps

module rpe_macro_known_check #(
    parameter realtime SETTLE = 1ns
) (
    input logic core_clk,
    input logic core_rst_n,
    input logic rst_n,
    input logic clk0,
    input logic csb0,
    input logic web0,
    input logic clk1
);

    import rpe_gate_known_pkg::*;

    bit         reset_seen = 1'b0;
    bit         armed = 1'b0;
    logic [1:0] pin_stage = 2'bxx;
    logic       in_reset;

    initial begin
        macros++;
    end

    // Model the core reset from its pin
    // The core logic clears on the second core_clk edge after the pin falls and
    // leaves reset after the second edge that samples it high. A write on the
    // first two edges is allowed, since the logic still runs then.
    always @(posedge core_clk) begin
        pin_stage <= {pin_stage[0], core_rst_n};
    end

    assign in_reset = pin_stage[1] === 1'b0 || rst_n === 1'b0;

    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0) begin
            reset_seen = 1'b1;
        end else if (reset_seen) begin
            armed = 1'b1;
        end
    end

    // Check every port 0 edge for a write
    always @(posedge clk0) begin
        if (in_reset && csb0 !== 1'b1 && web0 !== 1'b1) begin
            report($sformatf("%m: port 0 written in core reset (csb0 %b, web0 %b)", csb0, web0));
        end else if (!in_reset && csb0 === 1'b0 && web0 === 1'b0) begin
            writes_outside_reset++;
        end
    end

    // Sample both macro clocks once the edge has passed the gates
    always @(posedge core_clk) begin
        #(SETTLE);
        if (armed) begin
            clock_samples++;
            if ($isunknown(clk0) || $isunknown(clk1)) begin
                report($sformatf("%m: clk0 %b, clk1 %b after a rising edge of core_clk", clk0, clk1));
            end
        end
    end

    always @(clk0 or clk1) begin
        if (armed && ($isunknown(clk0) || $isunknown(clk1))) begin
            report($sformatf("%m: clock pin goes unknown (clk0 %b, clk1 %b)", clk0, clk1));
        end
    end

endmodule
