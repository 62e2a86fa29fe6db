// Profile, table and grid memory
module rpe_sram_512x32 (
    input  logic        clk,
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

    logic [31:0] dout0;
    logic [31:0] dout1;
    logic        p0_read_q;
    logic        p1_read_q;

    // Hold the macro deselected in scan mode
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~(p0_en & ~scan_mode)),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (~(p1_en & ~scan_mode)),
        .addr1  (p1_addr),
        .dout1  (dout1)
    );

    // Capture read data beside the macro
    // The macro drives dout after the falling edge and only in the cycle after a read,
    // so the capture registers load only then and hold their word otherwise.
    always_ff @(posedge clk) begin
        p0_read_q <= p0_en & ~p0_we & ~scan_mode;
        p1_read_q <= p1_en & ~scan_mode;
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
