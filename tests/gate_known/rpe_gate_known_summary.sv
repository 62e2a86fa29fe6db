// Known-clock check summary
`timescale 1ns / 1ps

module rpe_gate_known_summary #(
    parameter int GATES  = 50,
    parameter int MACROS = 8
) (
    input logic core_clk,
    input logic core_rst_n,
    input logic rst_n
);

    import rpe_gate_known_pkg::*;

    bit          reset_seen = 1'b0;
    bit          armed = 1'b0;
    int unsigned armed_edges = 0;
    int unsigned reset_edges = 0;

    // Count the edges checked, and those inside the reset
    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0) begin
            reset_seen = 1'b1;
        end else if (reset_seen) begin
            armed = 1'b1;
        end
        armed_edges += armed;
        reset_edges += (rst_n === 1'b0);
    end

    // Fail a run that bound fewer checks than the design holds, or never armed
    final begin
        $display("gate_known: %0d clock gates and %0d SRAM macros checked, %0d core edges from the first release",
                 gates, macros, armed_edges);
        $display("gate_known: %0d enable and %0d clock samples, %0d edges in core reset, %0d port 0 writes outside it",
                 enable_samples, clock_samples, reset_edges, writes_outside_reset);
        if (gates != GATES || macros != MACROS) begin
            report($sformatf("%0d clock gates and %0d macros bound, the design holds %0d and %0d", gates, macros,
                             GATES, MACROS));
        end
        if (armed_edges == 0 || reset_edges == 0) begin
            report("no core edge after a reset release, or none in reset, was seen");
        end
        if (faults == 0) begin
            $display("GATE KNOWN PASS");
        end else begin
            $display("gate_known: %0d faults", faults);
            $display("GATE KNOWN FAIL");
        end
    end

endmodule
