// Calibration mapper unit testbench
`timescale 1ns / 1ps

module cal_mapper_tb
    import rpe_pkg::*;
;

    localparam int MAX_CYCLES = 20000;
    localparam logic [7:0] THRESHOLD = 8'd100;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    settings_t   settings;
    logic        pt_valid = 1'b0;
    logic [10:0] pt_column = '0;
    logic [15:0] pt_row = '0;
    logic [7:0]  pt_intensity = '0;
    logic        pt_open = 1'b0;
    logic        pt_close = 1'b0;
    logic        pt_incomplete = 1'b0;
    logic        pt_order_err = 1'b0;
    logic        even_p0_en;
    logic [8:0]  even_p0_addr;
    logic [31:0] even_p0_rdata;
    logic        even_p1_en;
    logic [8:0]  even_p1_addr;
    logic [31:0] even_p1_rdata;
    logic        odd_p0_en;
    logic [8:0]  odd_p0_addr;
    logic [31:0] odd_p0_rdata;
    logic        odd_p1_en;
    logic [8:0]  odd_p1_addr;
    logic [31:0] odd_p1_rdata;
    logic        mp_valid;
    logic [15:0] mp_y;
    logic [15:0] mp_z;
    logic        mp_bright;
    logic        mp_open;
    logic        mp_close;
    logic        mp_incomplete;
    logic        mp_order_err;

    always #5.5555 clk = ~clk;

    rpe_cal_mapper dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .settings          (settings),
        .pt_valid          (pt_valid),
        .pt_column         (pt_column),
        .pt_row            (pt_row),
        .pt_intensity      (pt_intensity),
        .pt_open           (pt_open),
        .pt_close          (pt_close),
        .pt_incomplete     (pt_incomplete),
        .pt_order_err      (pt_order_err),
        .cal_even_p0_en    (even_p0_en),
        .cal_even_p0_addr  (even_p0_addr),
        .cal_even_p0_rdata (even_p0_rdata),
        .cal_even_p1_en    (even_p1_en),
        .cal_even_p1_addr  (even_p1_addr),
        .cal_even_p1_rdata (even_p1_rdata),
        .cal_odd_p0_en     (odd_p0_en),
        .cal_odd_p0_addr   (odd_p0_addr),
        .cal_odd_p0_rdata  (odd_p0_rdata),
        .cal_odd_p1_en     (odd_p1_en),
        .cal_odd_p1_addr   (odd_p1_addr),
        .cal_odd_p1_rdata  (odd_p1_rdata),
        .mp_valid          (mp_valid),
        .mp_y              (mp_y),
        .mp_z              (mp_z),
        .mp_bright         (mp_bright),
        .mp_open           (mp_open),
        .mp_close          (mp_close),
        .mp_incomplete     (mp_incomplete),
        .mp_order_err      (mp_order_err)
    );

    // Model the calibration banks, which hold their data between reads
    logic [31:0] even_bank [512];
    logic [31:0] odd_bank [512];
    logic [3:0]  read_q;
    logic [8:0]  address_q [4];

    always @(posedge clk) begin
        read_q       <= {odd_p1_en, odd_p0_en, even_p1_en, even_p0_en};
        address_q[0] <= even_p0_addr;
        address_q[1] <= even_p1_addr;
        address_q[2] <= odd_p0_addr;
        address_q[3] <= odd_p1_addr;
        if (read_q[0]) begin
            even_p0_rdata <= even_bank[address_q[0]];
        end
        if (read_q[1]) begin
            even_p1_rdata <= even_bank[address_q[1]];
        end
        if (read_q[2]) begin
            odd_p0_rdata <= odd_bank[address_q[2]];
        end
        if (read_q[3]) begin
            odd_p1_rdata <= odd_bank[address_q[3]];
        end
    end

    logic [63:0] stimulus [MAX_CYCLES + 1];
    logic [63:0] expected [MAX_CYCLES];
    int          cycles;
    int          edge_index = -1000000;
    int          errors = 0;
    int          points = 0;
    int          reads = 0;

    // Compare every output at every edge
    logic [63:0] observed;

    always @(posedge clk) begin
        if (edge_index >= 0 && edge_index < cycles) begin
            observed = {26'd0, mp_open, mp_close, mp_incomplete, mp_order_err, mp_valid, 33'd0};
            if (mp_valid) begin
                observed[32:0] = {mp_bright, mp_y, mp_z};
            end
            if (observed !== expected[edge_index]) begin
                $error("edge %0d: outputs %010x, expected %010x", edge_index, observed,
                       expected[edge_index]);
                errors++;
            end
            points += int'(mp_valid);
            if (edge_index % 2000 == 0) begin
                $display("edge %0d: %0d points", edge_index, points);
            end
        end
        if (rst_n && $isunknown({even_p0_en, even_p1_en, odd_p0_en, odd_p1_en})) begin
            $error("edge %0d: read enable unknown", edge_index);
            errors++;
        end
        if (rst_n && even_p0_en) begin
            reads++;
            if (!(even_p1_en && odd_p0_en && odd_p1_en)) begin
                $error("edge %0d: the four node reads are not together", edge_index);
                errors++;
            end
        end
        edge_index++;
    end

    // Drive one stimulus word before each edge
    initial begin
        settings = '0;
        settings.threshold = THRESHOLD;
        $readmemh("build/unit/cal_mapper/bank_even.hex", even_bank);
        $readmemh("build/unit/cal_mapper/bank_odd.hex", odd_bank);
        $readmemh("build/unit/cal_mapper/stimulus.hex", stimulus);
        $readmemh("build/unit/cal_mapper/expected.hex", expected);
        cycles = int'(stimulus[0]);
        $display("cal_mapper_tb: %0d cycles", cycles);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        for (int edge_number = 0; edge_number < cycles; edge_number++) begin
            pt_valid      = stimulus[edge_number + 1][40];
            pt_open       = stimulus[edge_number + 1][39];
            pt_close      = stimulus[edge_number + 1][38];
            pt_incomplete = stimulus[edge_number + 1][37];
            pt_order_err  = stimulus[edge_number + 1][36];
            pt_column     = stimulus[edge_number + 1][34:24];
            pt_row        = stimulus[edge_number + 1][23:8];
            pt_intensity  = stimulus[edge_number + 1][7:0];
            if (edge_number == 0) begin
                edge_index = 0;
            end
            @(negedge clk);
        end

        if (reads != points) begin
            $error("%0d node reads for %0d points", reads, points);
            errors++;
        end
        $display("%0d points checked", points);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
