// Register file with a packed table read port
module rpe_regs_unit
    import rpe_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,

    output logic            req_pop,
    input  logic [32:0]     req_data,
    input  logic            req_empty,
    output logic            rsp_push,
    output logic [31:0]     rsp_data,
    input  logic            rsp_full,
    input  logic            ring_in_reset,
    input  logic            ring_error,

    output settings_t       settings,
    output logic            run,
    input  logic [3:0]      status,

    input  logic            count_profile,
    input  logic            count_record,
    input  logic            count_dropped,
    input  logic            count_order,
    input  logic            count_incomplete,
    input  logic            count_overrun,

    output logic [4:0]      table_en,
    output logic            table_we,
    output logic [8:0]      table_addr,
    output logic [31:0]     table_wdata,
    input  logic [4:0][31:0] table_rdata
);

    // Unpack the table read port, which a top of its own can only have packed
    logic [31:0] table_words [5];

    assign table_words[0] = table_rdata[0];
    assign table_words[1] = table_rdata[1];
    assign table_words[2] = table_rdata[2];
    assign table_words[3] = table_rdata[3];
    assign table_words[4] = table_rdata[4];

    rpe_regs u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .req_pop          (req_pop),
        .req_data         (req_data),
        .req_empty        (req_empty),
        .rsp_push         (rsp_push),
        .rsp_data         (rsp_data),
        .rsp_full         (rsp_full),
        .ring_in_reset    (ring_in_reset),
        .ring_error       (ring_error),
        .settings         (settings),
        .run              (run),
        .status           (status),
        .count_profile    (count_profile),
        .count_record     (count_record),
        .count_dropped    (count_dropped),
        .count_order      (count_order),
        .count_incomplete (count_incomplete),
        .count_overrun    (count_overrun),
        .table_en         (table_en),
        .table_we         (table_we),
        .table_addr       (table_addr),
        .table_wdata      (table_wdata),
        .table_rdata      (table_words)
    );

endmodule
