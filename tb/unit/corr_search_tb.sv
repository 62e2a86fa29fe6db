// Correlation search unit testbench
`timescale 1ns / 1ps

module corr_search_tb
    import rpe_pkg::*;
#(
    parameter int LANES = 8
);

    localparam int CASE_WORDS = 770;
    localparam int MAX_CASES = 32;
    localparam int STEPS = 2048;
    localparam int DONE_CYCLE = LANES + 2084;
    localparam int LANES_FIRST = 6;
    localparam int LANES_CYCLES = STEPS + 2;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    settings_t   settings;
    logic        run = 1'b1;
    logic        search_start = 1'b0;
    logic [8:0]  search_n_valid = '0;
    logic        prof_rd_en;
    logic [8:0]  prof_rd_addr;
    logic [31:0] prof_rd_data;
    logic        sig_rd_en;
    logic [8:0]  sig_rd_addr;
    logic [31:0] sig_rd_data;
    logic        lanes_enable;
    logic        lanes_clk;
    logic        search_done;
    logic [8:0]  o_star;
    logic [15:0] theta0;
    logic        few_points;

    always #5.5555 clk = ~clk;

    rpe_corr_search #(
        .LANES (LANES)
    ) dut (
        .clk            (clk),
        .lanes_clk      (lanes_clk),
        .rst_n          (rst_n),
        .settings       (settings),
        .run            (run),
        .search_start   (search_start),
        .search_n_valid (search_n_valid),
        .prof_rd_en     (prof_rd_en),
        .prof_rd_addr   (prof_rd_addr),
        .prof_rd_data   (prof_rd_data),
        .sig_rd_en      (sig_rd_en),
        .sig_rd_addr    (sig_rd_addr),
        .sig_rd_data    (sig_rd_data),
        .lanes_enable   (lanes_enable),
        .search_done    (search_done),
        .o_star         (o_star),
        .theta0         (theta0),
        .few_points     (few_points)
    );

    // Gate the lane clock as the latch-based clock gate does
    logic gate_open = 1'b0;

    always @(negedge clk) begin
        gate_open <= lanes_enable;
    end

    assign lanes_clk = clk & gate_open;

    // Model the profile buffer with its select register and three cycles of latency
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

    // Model the signature memory with two cycles of latency
    logic [31:0] sig_mem [512];
    logic        sig_en_q;
    logic [8:0]  sig_addr_q;

    always @(posedge clk) begin
        sig_en_q   <= sig_rd_en;
        sig_addr_q <= sig_rd_addr;
        if (sig_en_q) begin
            sig_rd_data <= sig_mem[sig_addr_q];
        end
    end

    // Monitor every edge
    int edge_index = 0;
    int start_edge = 0;
    int done_edge = -1;
    int done_count = 0;
    int lanes_count = 0;
    int lanes_first = -1;
    int lanes_last = -1;
    int prof_reads = 0;
    int sig_reads = 0;
    int errors = 0;
    logic [8:0]  held_o_star;
    logic [15:0] held_theta0;
    logic        held_few;
    bit          held_valid = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid = 1'b0;
        end else begin
            if ($isunknown({lanes_enable, prof_rd_en, sig_rd_en, search_done, few_points})) begin
                $error("control output unknown at edge %0d", edge_index);
                errors++;
            end
            if (search_start) begin
                start_edge = edge_index;
            end
            if (search_done) begin
                done_edge = edge_index;
                done_count++;
                held_o_star = o_star;
                held_theta0 = theta0;
                held_few = few_points;
                held_valid = 1'b1;
            end
            if (lanes_enable) begin
                lanes_count++;
                if (lanes_first < 0) begin
                    lanes_first = edge_index;
                end
                lanes_last = edge_index;
            end
            if (prof_rd_en) begin
                prof_reads++;
                if (prof_rd_addr[8] !== 1'b1) begin
                    $error("profile read outside words 256 to 511: %0d", prof_rd_addr);
                    errors++;
                end
            end
            if (sig_rd_en && done_edge < 0) begin
                sig_reads++;
            end
            if (held_valid && !search_done
                && (o_star !== held_o_star || theta0 !== held_theta0 || few_points !== held_few)) begin
                $error("results changed without search_done");
                errors++;
            end
        end
        edge_index++;
    end

    // Load one case
    logic [31:0] cases [1 + MAX_CASES * CASE_WORDS];
    int          case_count;

    task automatic load_case(input int index, output logic [8:0] n_valid, output logic [8:0] base,
                             output logic [8:0] n_min, output logic [31:0] expected);
        int first;
        first = 1 + index * CASE_WORDS;
        n_valid = cases[first][8:0];
        base = cases[first][17:9];
        n_min = cases[first][26:18];
        for (int word = 0; word < 512; word++) begin
            prof_mem[word] = word < 256 ? $urandom : cases[first + 1 + word - 256];
            sig_mem[word] = cases[first + 257 + word];
        end
        expected = cases[first + 769];
    endtask

    // Run one search and check every result
    // Mode 0 primes first, 1 starts during the priming, 2 adds a start pulse inside the search,
    // 3 writes the signature while stopped after a priming from stale data, 4 starts while
    // stopped.
    task automatic run_case(input int index, input int mode);
        logic [8:0]  n_valid;
        logic [8:0]  base;
        logic [8:0]  n_min;
        logic [31:0] expected;
        logic [31:0] stale [512];
        bit          few;
        bit          exact;
        int          done_cycle;
        int          timeout;

        load_case(index, n_valid, base, n_min, expected);
        few = expected[25];
        exact = mode == 0 || mode == 2;
        settings.search_base = base;
        settings.n_min = n_min;

        if (mode == 3) begin
            stale = sig_mem;
            for (int word = 0; word < 512; word++) begin
                sig_mem[word] = $urandom;
            end
            repeat (40) @(negedge clk);
            run = 1'b0;
            repeat (5) @(negedge clk);
            sig_mem = stale;
            run = 1'b1;
        end
        if (mode == 4) begin
            run = 1'b0;
        end
        if (mode == 1) begin
            repeat (2) @(negedge clk);
        end else begin
            repeat (40) @(negedge clk);
        end

        done_count = 0;
        lanes_count = 0;
        lanes_first = -1;
        prof_reads = 0;
        sig_reads = 0;
        done_edge = -1;

        // Start, then disturb the settings to show they were taken at the start
        search_n_valid = n_valid;
        search_start = 1'b1;
        @(negedge clk);
        search_start = 1'b0;
        settings.search_base = 9'($urandom);
        settings.n_min = 9'($urandom);
        search_n_valid = 9'($urandom);

        if (mode == 2) begin
            repeat (700) @(negedge clk);
            search_start = 1'b1;
            @(negedge clk);
            search_start = 1'b0;
        end

        timeout = 0;
        while (done_edge < 0 && timeout < 3000) begin
            @(negedge clk);
            timeout++;
        end
        run = 1'b1;
        repeat (2) @(negedge clk);

        done_cycle = done_edge - start_edge;
        if (mode == 2) begin
            done_cycle = done_edge - (start_edge - 701);
        end

        if (done_edge < 0) begin
            $error("case %0d: no search_done", index);
            errors++;
        end else if (done_count != 1) begin
            $error("case %0d: search_done high %0d times", index, done_count);
            errors++;
        end else if (exact && done_cycle != (few ? 1 : DONE_CYCLE)) begin
            $error("case %0d: search_done in cycle %0d, expected %0d", index, done_cycle,
                   few ? 1 : DONE_CYCLE);
            errors++;
        end else if (!exact && done_cycle > (few ? 1 : DONE_CYCLE + 2 * LANES + 8)) begin
            $error("case %0d: search_done late, in cycle %0d", index, done_cycle);
            errors++;
        end

        if (o_star !== expected[8:0] || theta0 !== expected[24:9] || few_points !== few) begin
            $error("case %0d: o_star %03x theta0 %04x few %0b, expected %03x %04x %0b", index,
                   o_star, theta0, few_points, expected[8:0], expected[24:9], few);
            errors++;
        end

        if (few) begin
            if (lanes_count != 0 || prof_reads != 0 || (exact && sig_reads != 0)) begin
                $error("case %0d: skipped search used lanes %0d or reads %0d %0d", index,
                       lanes_count, prof_reads, sig_reads);
                errors++;
            end
        end else begin
            if (lanes_count != LANES_CYCLES || lanes_last - lanes_first + 1 != LANES_CYCLES) begin
                $error("case %0d: lanes_enable high %0d cycles, expected %0d in one run", index,
                       lanes_count, LANES_CYCLES);
                errors++;
            end
            if (exact && lanes_first - start_edge != LANES_FIRST && mode != 2) begin
                $error("case %0d: lanes_enable rose in cycle %0d", index, lanes_first - start_edge);
                errors++;
            end
            if (prof_reads != STEPS || sig_reads < STEPS || (exact && sig_reads != STEPS)) begin
                $error("case %0d: %0d profile and %0d signature reads", index, prof_reads,
                       sig_reads);
                errors++;
            end
        end

        $display("case %0d mode %0d: n_valid %0d base %0d o_star %0d theta0 %0d few %0b done %0d",
                 index, mode, n_valid, base, o_star, $signed(theta0), few_points, done_cycle);
    endtask

    // Reset in the middle of a search
    task automatic reset_inside(input int index);
        logic [8:0]  n_valid;
        logic [8:0]  base;
        logic [8:0]  n_min;
        logic [31:0] expected;

        load_case(index, n_valid, base, n_min, expected);
        settings.search_base = base;
        settings.n_min = n_min;
        search_n_valid = n_valid;
        @(negedge clk);
        search_start = 1'b1;
        @(negedge clk);
        search_start = 1'b0;
        repeat (1200) @(negedge clk);
        held_valid = 1'b0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        if (lanes_enable || prof_rd_en || sig_rd_en || search_done) begin
            $error("reset left the search running");
            errors++;
        end
        rst_n = 1'b1;
        done_edge = -1;
        repeat (2300) @(negedge clk);
        if (done_edge >= 0 || lanes_enable) begin
            $error("aborted search finished or kept its lanes");
            errors++;
        end
        $display("reset inside a search: ok");
    endtask

    initial begin
        settings = '0;
        $readmemh($sformatf("build/unit/corr_search/cases_%0d.hex", LANES), cases);
        case_count = cases[0];
        $display("corr_search_tb: %0d lanes, %0d cases", LANES, case_count);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int index = 0; index < case_count; index++) begin
            run_case(index, index % 7 == 1 ? 1 : index == 5 ? 2 : index % 7 == 3 ? 3
                            : index % 7 == 4 ? 4 : 0);
            if (index == 7) begin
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
        #(11.111 * 2300 * (MAX_CASES + 4));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
