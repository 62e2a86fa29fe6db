// Gauss-Newton refiner unit testbench
`timescale 1ns / 1ps

module gn_refiner_tb;

    import rpe_pkg::*;

    localparam int HEADER_WORDS = 8;
    localparam int CASE_WORDS = HEADER_WORDS + TARGETS + 1024 + RECORD_WORDS;
    localparam int MAX_CASES = 32;
    localparam int PASS_READS = 6 * TARGETS;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    settings_t   settings;
    logic        refine_start = 1'b0;
    logic [8:0]  refine_n_valid = '0;
    logic [8:0]  refine_o_star = '0;
    logic [15:0] refine_theta0 = '0;
    logic [5:0]  refine_seq = '0;
    logic [5:0]  refine_flags = '0;
    logic        prof_rd_en;
    logic [8:0]  prof_rd_addr;
    logic [31:0] prof_rd_data;
    logic        dist_even_p0_en;
    logic [8:0]  dist_even_p0_addr;
    logic [31:0] dist_even_p0_rdata;
    logic        dist_even_p1_en;
    logic [8:0]  dist_even_p1_addr;
    logic [31:0] dist_even_p1_rdata;
    logic        dist_odd_p0_en;
    logic [8:0]  dist_odd_p0_addr;
    logic [31:0] dist_odd_p0_rdata;
    logic        dist_odd_p1_en;
    logic [8:0]  dist_odd_p1_addr;
    logic [31:0] dist_odd_p1_rdata;
    logic        rec_valid;
    logic [31:0] rec_data;
    logic        rec_ready = 1'b1;
    logic        refiner_enable;
    logic        refiner_clk;

    always #5.5555 clk = ~clk;

    rpe_gn_refiner dut (
        .clk                (clk),
        .refiner_clk        (refiner_clk),
        .rst_n              (rst_n),
        .settings           (settings),
        .refine_start       (refine_start),
        .refine_n_valid     (refine_n_valid),
        .refine_o_star      (refine_o_star),
        .refine_theta0      (refine_theta0),
        .refine_seq         (refine_seq),
        .refine_flags       (refine_flags),
        .prof_rd_en         (prof_rd_en),
        .prof_rd_addr       (prof_rd_addr),
        .prof_rd_data       (prof_rd_data),
        .dist_even_p0_en    (dist_even_p0_en),
        .dist_even_p0_addr  (dist_even_p0_addr),
        .dist_even_p0_rdata (dist_even_p0_rdata),
        .dist_even_p1_en    (dist_even_p1_en),
        .dist_even_p1_addr  (dist_even_p1_addr),
        .dist_even_p1_rdata (dist_even_p1_rdata),
        .dist_odd_p0_en     (dist_odd_p0_en),
        .dist_odd_p0_addr   (dist_odd_p0_addr),
        .dist_odd_p0_rdata  (dist_odd_p0_rdata),
        .dist_odd_p1_en     (dist_odd_p1_en),
        .dist_odd_p1_addr   (dist_odd_p1_addr),
        .dist_odd_p1_rdata  (dist_odd_p1_rdata),
        .rec_valid          (rec_valid),
        .rec_data           (rec_data),
        .rec_ready          (rec_ready),
        .refiner_enable     (refiner_enable)
    );

    // Gate the datapath clock as the latch-based clock gate does
    logic gate_open = 1'b0;

    always @(negedge clk) begin
        gate_open <= refiner_enable;
    end

    assign refiner_clk = clk & gate_open;

    // Profile buffer: three cycles with the select register, data held between reads
    logic [31:0] prof_mem [512];
    logic        prof_en_q;
    logic [8:0]  prof_addr_q;
    logic [31:0] prof_capture;

    always @(posedge clk) begin
        prof_en_q   <= prof_rd_en;
        prof_addr_q <= prof_rd_addr;
        if (prof_en_q) begin
            prof_capture <= prof_mem[prof_addr_q];
        end
        prof_rd_data <= prof_capture;
    end

    // Distance banks: two cycles on each port, data held between reads
    logic [31:0] even_mem [512];
    logic [31:0] odd_mem [512];
    logic [3:0]  dist_en_q;
    logic [8:0]  dist_addr_q [4];

    always @(posedge clk) begin
        dist_en_q      <= {dist_odd_p1_en, dist_odd_p0_en, dist_even_p1_en, dist_even_p0_en};
        dist_addr_q[0] <= dist_even_p0_addr;
        dist_addr_q[1] <= dist_even_p1_addr;
        dist_addr_q[2] <= dist_odd_p0_addr;
        dist_addr_q[3] <= dist_odd_p1_addr;
        if (dist_en_q[0]) begin
            dist_even_p0_rdata <= even_mem[dist_addr_q[0]];
        end
        if (dist_en_q[1]) begin
            dist_even_p1_rdata <= even_mem[dist_addr_q[1]];
        end
        if (dist_en_q[2]) begin
            dist_odd_p0_rdata <= odd_mem[dist_addr_q[2]];
        end
        if (dist_en_q[3]) begin
            dist_odd_p1_rdata <= odd_mem[dist_addr_q[3]];
        end
    end

    // Receiver: random stalls when asked for
    int stall_percent = 0;

    always @(negedge clk) begin
        if (stall_percent != 0) begin
            rec_ready <= ($urandom_range(99) >= stall_percent);
        end else begin
            rec_ready <= 1'b1;
        end
    end

    // Monitor every edge
    logic [31:0] cases [1 + MAX_CASES * CASE_WORDS];
    int          case_first;
    int          edge_index = 0;
    int          start_edge = 0;
    int          last_edge = -1;
    int          last_count = 0;
    int          word_index = 0;
    int          prof_reads = 0;
    int          dist_reads = 0;
    int          errors = 0;
    bit          running = 1'b0;
    logic        held_valid = 1'b0;
    logic [31:0] held_data;
    bit          last_word;

    always @(posedge clk) begin
        last_word = rst_n && rec_valid && rec_ready && word_index == RECORD_WORDS - 1;
        if (rst_n && refine_start && !running) begin
            start_edge = edge_index;
            running = 1'b1;
        end

        // End the refine at the handover of word 258
        if (last_word) begin
            last_edge = edge_index;
            last_count++;
            running = 1'b0;
        end
        if (prof_rd_en) begin
            prof_reads++;
            if (prof_rd_addr[8] !== 1'b0) begin
                $error("profile read outside words 0 to 255: %0d", prof_rd_addr);
                errors++;
            end
        end
        if (dist_even_p0_en) begin
            dist_reads++;
            if ({dist_even_p0_en, dist_even_p1_en, dist_odd_p0_en, dist_odd_p1_en} !== 4'hF
                || dist_even_p1_addr[4:0] != dist_even_p0_addr[4:0] + 5'd1
                || dist_odd_p1_addr[4:0] != dist_odd_p0_addr[4:0] + 5'd1) begin
                $error("distance reads not paired on both banks and ports");
                errors++;
            end
        end
        if (held_valid && rst_n && (!rec_valid || rec_data !== held_data)) begin
            $error("record word withdrawn or changed before it was taken");
            errors++;
        end
        if (rec_valid && rec_ready && rst_n) begin
            if (word_index >= RECORD_WORDS) begin
                $error("extra record word %08x", rec_data);
                errors++;
            end else if (rec_data !== cases[case_first + HEADER_WORDS + TARGETS + 1024 + word_index]) begin
                $error("record word %0d is %08x, expected %08x", word_index, rec_data,
                       cases[case_first + HEADER_WORDS + TARGETS + 1024 + word_index]);
                errors++;
            end
            word_index++;
        end
        if (rst_n && !running && !last_word && refiner_enable && edge_index > start_edge + 1) begin
            $error("refiner_enable high while idle");
            errors++;
        end
        if (rst_n && running && edge_index > start_edge + 1 && !refiner_enable) begin
            $error("refiner_enable low during a refine");
            errors++;
        end
        held_valid = rec_valid && !rec_ready && rst_n;
        held_data = rec_data;
        edge_index++;
    end

    // Load one case into the memories
    task automatic load_case(input int index);
        case_first = 1 + index * CASE_WORDS;
        for (int word = 0; word < 512; word++) begin
            prof_mem[word] = word < TARGETS ? cases[case_first + HEADER_WORDS + word] : $urandom;
        end
        for (int node = 0; node < 1024; node++) begin
            int row;
            int column;
            row = node / 32;
            column = node % 32;
            if (row % 2 == 0) begin
                even_mem[(row / 2) * 32 + column] = cases[case_first + HEADER_WORDS + TARGETS + node];
            end else begin
                odd_mem[(row / 2) * 32 + column] = cases[case_first + HEADER_WORDS + TARGETS + node];
            end
        end
        settings = '0;
        settings.nominal_ty = cases[case_first + 2][31:16];
        settings.nominal_tz = cases[case_first + 2][15:0];
        settings.dist_origin_y = cases[case_first + 3][31:16];
        settings.dist_origin_z = cases[case_first + 3][15:0];
        settings.pivot_min = cases[case_first + 4][15:0];
        settings.n_min = 9'($urandom);
        settings.threshold = 8'($urandom);
    endtask

    // Start a refine with the case's inputs, then scramble them
    task automatic start_case();
        refine_n_valid = cases[case_first][24:16];
        refine_o_star = cases[case_first][15:7];
        refine_seq = cases[case_first][6:1];
        refine_theta0 = cases[case_first + 1][31:16];
        refine_flags = {2'($urandom), cases[case_first + 1][3:0]};
        refine_start = 1'b1;
        @(negedge clk);
        refine_start = 1'b0;
        refine_n_valid = 9'($urandom);
        refine_o_star = 9'($urandom);
        refine_seq = 6'($urandom);
        refine_theta0 = 16'($urandom);
        refine_flags = 6'($urandom);
    endtask

    // Run one refine and check the record and its timing
    task automatic run_case(input int index, input bit restart_inside, input int lead_gap);
        bit few;
        int expected_cycle;
        int timeout;

        load_case(index);
        few = cases[case_first][0];
        expected_cycle = cases[case_first + 5];
        repeat (lead_gap) @(negedge clk);
        last_count = 0;
        last_edge = -1;
        word_index = 0;
        prof_reads = 0;
        dist_reads = 0;
        start_case();

        // A start while busy must be ignored
        if (restart_inside) begin
            repeat (900) @(negedge clk);
            refine_start = 1'b1;
            @(negedge clk);
            refine_start = 1'b0;
        end

        timeout = 0;
        while (last_edge < 0 && timeout < 40000) begin
            @(negedge clk);
            timeout++;
        end

        if (last_edge < 0) begin
            $error("case %0d: last record word never handed over", index);
            errors++;
        end else if (last_count != 1) begin
            $error("case %0d: last record word handed over %0d times", index, last_count);
            errors++;
        end else if (stall_percent == 0 && last_edge - start_edge != expected_cycle) begin
            $error("case %0d: last record word handed over at edge %0d, expected %0d", index,
                   last_edge - start_edge, expected_cycle);
            errors++;
        end
        if (word_index != RECORD_WORDS) begin
            $error("case %0d: %0d record words", index, word_index);
            errors++;
        end
        if (prof_reads != (few ? 0 : PASS_READS) || dist_reads != (few ? 0 : PASS_READS)) begin
            $error("case %0d: %0d profile and %0d distance reads", index, prof_reads, dist_reads);
            errors++;
        end
        if (refiner_enable) begin
            $error("case %0d: refiner_enable still high", index);
            errors++;
        end
        $display("case %0d: started at edge %0d, %0d words, last handed over at edge %0d, pose %08x %08x",
                 index, start_edge, word_index, last_edge - start_edge,
                 cases[case_first + HEADER_WORDS + TARGETS + 1024 + RECORD_WORDS - 2],
                 cases[case_first + HEADER_WORDS + TARGETS + 1024 + RECORD_WORDS - 1]);
    endtask

    // Reset in the middle of the final pass, then check that nothing is left running
    task automatic reset_inside(input int index);
        load_case(index);
        repeat (3) @(negedge clk);
        word_index = 0;
        start_case();
        repeat (1800) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        if (refiner_enable || rec_valid || prof_rd_en || dist_even_p0_en) begin
            $error("reset left the refiner running");
            errors++;
        end
        rst_n = 1'b1;
        running = 1'b0;
        last_edge = -1;
        repeat (2100) @(negedge clk);
        if (last_edge >= 0 || refiner_enable || rec_valid) begin
            $error("aborted refine finished or kept its clock");
            errors++;
        end
        $display("reset inside a refine: ok");
    endtask

    initial begin
        int seed;
        int case_count;

        settings = '0;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if ($test$plusargs("stall")) begin
            stall_percent = 40;
        end
        $readmemh("build/unit/gn_refiner/cases.hex", cases);
        case_count = cases[0];
        $display("gn_refiner_tb: %0d cases, rec_ready stalls %0d%%", case_count, stall_percent);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Start case 1 at the first edge at which buffer control can start it. Buffer control
        // sees record_sent two edges after the last handover, and the refiner sees refine_start
        // one edge later.
        for (int index = 0; index < case_count; index++) begin
            run_case(index, index == 2, index == 1 ? 2 : 3);
            if (index == 3) begin
                reset_inside(index);
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(11.111 * 6000 * (MAX_CASES + 4));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
