// Profile, table and grid memory with gated port clocks
module rpe_sram_512x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic        p0_en,
    input  logic        p0_we,
    input  logic [3:0]  p0_wmask,
    input  logic [8:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,
    input  logic        p1_en,
    input  logic [8:0]  p1_addr,
    output logic [31:0] p1_rdata
);

    logic        p0_select;
    logic        p1_select;
    logic        p0_clk;
    logic        p1_clk;
    logic [31:0] dout0;
    logic [31:0] dout1;
    logic        p0_read_q;
    logic        p1_read_q;

    // Hold the macro deselected in scan mode
    assign p0_select = p0_en & ~scan_mode;
    assign p1_select = p1_en & ~scan_mode;

    // Clock each port only in a cycle that selects it
    // The macro takes clock-pin energy on every edge, selected or not. The gate
    // passes whole cycles, so the read data still follows the falling edge of
    // the read cycle and then holds until the next access.
    rpe_clock_gate u_cg_port0 (
        .clk       (clk),
        .enable    (p0_select),
        .scan_en   (scan_en),
        .gated_clk (p0_clk)
    );

    rpe_clock_gate u_cg_port1 (
        .clk       (clk),
        .enable    (p1_select),
        .scan_en   (scan_en),
        .gated_clk (p1_clk)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (p0_clk),
        .csb0   (~p0_select),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (dout0),
        .clk1   (p1_clk),
        .csb1   (~p1_select),
        .addr1  (p1_addr),
        .dout1  (dout1)
    );

    // Capture read data beside the macro
    always_ff @(posedge clk) begin
        p0_read_q <= p0_select & ~p0_we;
        p1_read_q <= p1_select;
    end

    always_ff @(posedge clk) begin
        if (p0_read_q) begin
            p0_rdata <= dout0;
        end
    end

    always_ff @(posedge clk) begin
        if (p1_read_q) begin
            p1_rdata <= dout1;
        end
    end

endmodule
