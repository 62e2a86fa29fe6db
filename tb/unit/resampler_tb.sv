// Resampler unit testbench
`timescale 1ns / 1ps

module resampler_tb;
    import rpe_pkg::*;

    localparam int MAX_CYCLES = 200000;
    localparam int MAX_WRITES = 100000;
    localparam int MAX_CLOSES = 256;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    settings_t   settings;
    logic        mp_valid = 1'b0;
    logic [15:0] mp_y = '0;
    logic [15:0] mp_z = '0;
    logic        mp_bright = 1'b0;
    logic        mp_open = 1'b0;
    logic        mp_close = 1'b0;
    logic        mp_incomplete = 1'b0;
    logic        mp_order_err = 1'b0;
    logic        fill_open;
    logic        fill_grant = 1'b0;
    logic        fill_close;
    logic [8:0]  fill_n_valid;
    logic [2:0]  fill_flags;
    logic        wr_en;
    logic [8:0]  wr_addr;
    logic [31:0] wr_data;

    always #5.5555 clk = ~clk;

    rpe_resampler dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .settings      (settings),
        .mp_valid      (mp_valid),
        .mp_y          (mp_y),
        .mp_z          (mp_z),
        .mp_bright     (mp_bright),
        .mp_open       (mp_open),
        .mp_close      (mp_close),
        .mp_incomplete (mp_incomplete),
        .mp_order_err  (mp_order_err),
        .fill_open     (fill_open),
        .fill_grant    (fill_grant),
        .fill_buffer   (2'd0),
        .fill_close    (fill_close),
        .fill_n_valid  (fill_n_valid),
        .fill_flags    (fill_flags),
        .wr_en         (wr_en),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data)
    );

    logic [63:0] stimulus [MAX_CYCLES];
    logic [63:0] writes [MAX_WRITES];
    logic [31:0] closes [MAX_CLOSES];
    logic [31:0] counts [3];
    string       directory;
    int          cycle = -1;
    int          write_count = 0;
    int          close_count = 0;
    int          errors = 0;
    bit          started = 1'b0;
    bit          reset_next = 1'b0;

    // Assert and release the reset on clock edges, as the reset synchronizer does
    always @(posedge clk) begin
        if (started) begin
            rst_n <= !reset_next;
        end
    end

    // Check every output of the cycle, then drive its inputs
    always @(negedge clk) begin
        if (started) begin
            cycle++;
            if (cycle < counts[0]) begin
                check_outputs();
                settings.spacing <= stimulus[cycle][63:48];
                mp_valid         <= stimulus[cycle][47];
                mp_bright        <= stimulus[cycle][46];
                mp_open          <= stimulus[cycle][45];
                mp_close         <= stimulus[cycle][44];
                mp_incomplete    <= stimulus[cycle][43];
                mp_order_err     <= stimulus[cycle][42];
                mp_y             <= stimulus[cycle][31:16];
                mp_z             <= stimulus[cycle][15:0];
                fill_grant       <= cycle > 0 && stimulus[cycle - 1][41];
                reset_next       <= cycle + 1 < counts[0] && stimulus[cycle + 1][40];
            end else begin
                mp_valid   <= 1'b0;
                mp_open    <= 1'b0;
                mp_close   <= 1'b0;
                fill_grant <= 1'b0;
            end
        end
    end

    task automatic check_outputs();
        if (wr_en) begin
            if (write_count >= counts[1]) begin
                $error("cycle %0d: unexpected write %03x %08x", cycle, wr_addr, wr_data);
                errors++;
            end else if ({cycle[19:0], 3'd0, wr_addr, wr_data} !== writes[write_count]) begin
                $error("cycle %0d: write %03x %08x, expected cycle %0d write %03x %08x",
                       cycle, wr_addr, wr_data, writes[write_count][63:44],
                       writes[write_count][40:32], writes[write_count][31:0]);
                errors++;
            end
            write_count++;
        end else if (write_count < counts[1] && writes[write_count][63:44] <= cycle[19:0]) begin
            $error("cycle %0d: missing write %03x %08x", cycle, writes[write_count][40:32],
                   writes[write_count][31:0]);
            errors++;
            write_count++;
        end

        if (fill_close) begin
            if (close_count >= counts[2]) begin
                $error("cycle %0d: unexpected close", cycle);
                errors++;
            end else if ({cycle[19:0], fill_n_valid, fill_flags} !== closes[close_count]) begin
                $error("cycle %0d: close n_valid %0d flags %03b, expected cycle %0d n_valid %0d flags %03b",
                       cycle, fill_n_valid, fill_flags, closes[close_count][31:12],
                       closes[close_count][11:3], closes[close_count][2:0]);
                errors++;
            end else begin
                $display("cycle %0d: close %0d, n_valid %0d, flags %03b, %0d writes so far",
                         cycle, close_count, fill_n_valid, fill_flags, write_count);
            end
            close_count++;
        end

        if (fill_open !== (cycle > 0 && stimulus[cycle - 1][45] && !stimulus[cycle - 1][40]
                           && !stimulus[cycle][40])) begin
            $error("cycle %0d: fill_open %b", cycle, fill_open);
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("data=%s", directory)) begin
            directory = "build/unit/resampler";
        end
        $readmemh({directory, "/counts.hex"}, counts);
        $readmemh({directory, "/stimulus.hex"}, stimulus);
        $readmemh({directory, "/writes.hex"}, writes);
        $readmemh({directory, "/closes.hex"}, closes);
        if (counts[0] === 'x || counts[0] == 0 || counts[0] > MAX_CYCLES) begin
            $fatal(1, "no test vectors in %s", directory);
        end
        $display("%0d cycles, %0d writes, %0d closes expected", counts[0], counts[1], counts[2]);

        settings = '0;
        repeat (4) @(posedge clk);
        rst_n   <= 1'b1;
        started <= 1'b1;

        wait (cycle >= int'(counts[0]));
        @(negedge clk);
        if (write_count != counts[1]) begin
            $error("%0d writes seen, %0d expected", write_count, counts[1]);
            errors++;
        end
        if (close_count != counts[2]) begin
            $error("%0d closes seen, %0d expected", close_count, counts[2]);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS: %0d cycles, %0d writes, %0d closes", counts[0], write_count, close_count);
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
