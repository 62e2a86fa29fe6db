// Buffer control unit testbench
`timescale 1ns/1ps

module buffer_ctrl_tb;

    import rpe_pkg::*;

    localparam int MAX_OPENS  = 256;
    localparam int MAX_CLOSES = 256;
    localparam int MAX_STAGES = 256;
    localparam int MAX_EVENTS = 2048;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = !clk;

    logic        profile_open;
    logic        profile_mapped;
    logic        fill_open;
    logic        fill_grant;
    logic [1:0]  fill_buffer;
    logic        fill_close;
    logic [8:0]  fill_n_valid;
    logic [2:0]  fill_flags;
    logic        write_active;
    logic [1:0]  write_buffer;
    logic        search_start;
    logic [8:0]  search_n_valid;
    logic        search_active;
    logic [1:0]  search_buffer;
    logic        search_done;
    logic [8:0]  o_star;
    logic [15:0] theta0;
    logic        few_points;
    logic        refine_start;
    logic [8:0]  refine_n_valid;
    logic [8:0]  refine_o_star;
    logic [15:0] refine_theta0;
    logic [5:0]  refine_seq;
    logic [5:0]  refine_flags;
    logic        refine_active;
    logic [1:0]  refine_buffer;
    logic        refine_done;
    logic [3:0]  status;
    logic        opened;
    logic        dropped;

    rpe_buffer_ctrl dut (.*);

    // Scripted inputs and expected events from the model
    int open_cycle   [MAX_OPENS];
    int close_cycle  [MAX_CLOSES];
    int close_valid  [MAX_CLOSES];
    int close_flags  [MAX_CLOSES];
    int search_time  [MAX_STAGES];
    int search_ostar [MAX_STAGES];
    int search_theta [MAX_STAGES];
    int search_few   [MAX_STAGES];
    int take_time    [MAX_STAGES];
    int expect_event [MAX_EVENTS][8];
    int opens;
    int closes;
    int stages;
    int takes;
    int events;
    int length;
    int errors;

    task automatic load(string folder);
        int file;
        int count;
        int values [8];

        file = $fopen({folder, "/opens.txt"}, "r");
        if (file == 0) $fatal(1, "cannot open %s/opens.txt", folder);
        opens = 0;
        while ($fscanf(file, "%d", values[0]) == 1) begin
            open_cycle[opens] = values[0];
            opens++;
        end
        $fclose(file);

        file = $fopen({folder, "/closes.txt"}, "r");
        closes = 0;
        while ($fscanf(file, "%d %d %d", values[0], values[1], values[2]) == 3) begin
            close_cycle[closes] = values[0];
            close_valid[closes] = values[1];
            close_flags[closes] = values[2];
            closes++;
        end
        $fclose(file);

        file = $fopen({folder, "/searches.txt"}, "r");
        stages = 0;
        while ($fscanf(file, "%d %d %d %d", values[0], values[1], values[2], values[3]) == 4) begin
            search_time[stages]  = values[0];
            search_ostar[stages] = values[1];
            search_theta[stages] = values[2];
            search_few[stages]   = values[3];
            stages++;
        end
        $fclose(file);

        file = $fopen({folder, "/takes.txt"}, "r");
        takes = 0;
        while ($fscanf(file, "%d", values[0]) == 1) begin
            take_time[takes] = values[0];
            takes++;
        end
        $fclose(file);

        file = $fopen({folder, "/expect.txt"}, "r");
        events = 0;
        while (1) begin
            count = $fscanf(file, "%d %d %d %d %d %d %d %d", values[0], values[1], values[2],
                            values[3], values[4], values[5], values[6], values[7]);
            if (count != 8) break;
            for (int i = 0; i < 8; i++) expect_event[events][i] = values[i];
            events++;
        end
        $fclose(file);

        file = $fopen({folder, "/length.txt"}, "r");
        count = $fscanf(file, "%d", length);
        $fclose(file);
        $display("loaded %0d opens, %0d closes, %0d expected events, %0d cycles", opens, closes,
                 events, length);
    endtask

    // Compare one observed event with the next expected one
    int next_event;

    task automatic observe(int cycle, int kind, int a, int b, int c, int d, int e, int f);
        if (next_event >= events) begin
            $error("cycle %0d: unexpected event %0d", cycle, kind);
            errors++;
            return;
        end
        if (expect_event[next_event][0] != cycle || expect_event[next_event][1] != kind ||
            expect_event[next_event][2] != a || expect_event[next_event][3] != b ||
            expect_event[next_event][4] != c || expect_event[next_event][5] != d ||
            expect_event[next_event][6] != e || expect_event[next_event][7] != f) begin
            $error("event %0d: got cycle %0d kind %0d (%0d %0d %0d %0d %0d %0d), expected cycle %0d kind %0d (%0d %0d %0d %0d %0d %0d)",
                   next_event, cycle, kind, a, b, c, d, e, f, expect_event[next_event][0],
                   expect_event[next_event][1], expect_event[next_event][2],
                   expect_event[next_event][3], expect_event[next_event][4],
                   expect_event[next_event][5], expect_event[next_event][6],
                   expect_event[next_event][7]);
            errors++;
        end
        next_event++;
    endtask

    // Buffers in use by different stages never coincide
    task automatic check_ownership(int cycle);
        if (write_active && search_active && write_buffer == search_buffer) begin
            $error("cycle %0d: buffer %0d filled and searched", cycle, write_buffer);
            errors++;
        end
        if (write_active && refine_active && write_buffer == refine_buffer) begin
            $error("cycle %0d: buffer %0d filled and refined", cycle, write_buffer);
            errors++;
        end
        if (search_active && refine_active && search_buffer == refine_buffer) begin
            $error("cycle %0d: buffer %0d searched and refined", cycle, search_buffer);
            errors++;
        end
        if (status[2] !== search_active || status[3] !== refine_active) begin
            if (cycle > 0) begin
                $error("cycle %0d: status does not follow the stages", cycle);
                errors++;
            end
        end
    endtask

    initial begin
        string folder;
        int cycle;
        int open_next;
        int close_next;
        int search_count;
        int refine_count;
        int search_due;
        int refine_due;
        int due_ostar;
        int due_theta;
        int due_few;

        if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit/integration/vectors";
        load(folder);

        profile_open   = 1'b0;
        profile_mapped = 1'b0;
        fill_open      = 1'b0;
        fill_close     = 1'b0;
        fill_n_valid   = '0;
        fill_flags     = '0;
        search_done    = 1'b0;
        o_star         = '0;
        theta0         = '0;
        few_points     = 1'b0;
        refine_done    = 1'b0;
        errors         = 0;
        next_event     = 0;
        open_next      = 0;
        close_next     = 0;
        search_count   = 0;
        refine_count   = 0;
        search_due     = -1;
        refine_due     = -1;

        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;

        // Cycle t runs from the edge after rst_n rises
        for (cycle = 0; cycle < length; cycle++) begin
            fill_open   = (open_next < opens) && (open_cycle[open_next] == cycle);
            fill_close  = (close_next < closes) && (close_cycle[close_next] == cycle);
            fill_n_valid = fill_close ? 9'(close_valid[close_next]) : '0;
            fill_flags   = fill_close ? 3'(close_flags[close_next]) : '0;
            search_done = (cycle == search_due);
            o_star      = search_done ? 9'(due_ostar) : '0;
            theta0      = search_done ? 16'(due_theta) : '0;
            few_points  = search_done ? 1'(due_few) : 1'b0;
            refine_done = (cycle == refine_due);
            profile_open   = fill_open;
            profile_mapped = fill_close;

            #8;
            if (fill_open) begin
                observe(cycle, 1, int'(fill_grant), int'(fill_buffer), 0, 0, 0, 0);
                open_next++;
            end
            if (fill_close) close_next++;
            if (search_start) begin
                observe(cycle, 2, int'(search_n_valid), int'(search_buffer), 0, 0, 0, 0);
                search_due = cycle + search_time[search_count];
                due_ostar  = search_ostar[search_count];
                due_theta  = search_theta[search_count];
                due_few    = search_few[search_count];
                search_count++;
            end
            if (refine_start) begin
                observe(cycle, 3, int'(refine_buffer), int'(refine_n_valid), int'(refine_o_star),
                        int'(refine_theta0), int'(refine_seq), int'(refine_flags));
                // Raise refine_done in the cycle after the last word's take, as record_sent
                refine_due = cycle + take_time[refine_count] + 1;
                refine_count++;
            end
            if (dropped) observe(cycle, 4, 0, 0, 0, 0, 0, 0);
            check_ownership(cycle);

            // Keep the refine state up to refine_done and end it in the next cycle
            if (refine_due >= 0 && cycle <= refine_due && !refine_active) begin
                $error("cycle %0d: refine state ended before refine_done", cycle);
                errors++;
            end
            if (cycle == refine_due + 1 && refine_active && !refine_start) begin
                $error("cycle %0d: refine state held past refine_done", cycle);
                errors++;
            end

            @(posedge clk);
            #1;
            if (cycle % 10000 == 0) $display("cycle %0d, %0d events checked", cycle, next_event);
        end

        if (next_event != events) begin
            $error("%0d expected events not seen", events - next_event);
            errors++;
        end
        if (errors == 0) begin
            $display("BUFFER_CTRL PASS: %0d events over %0d cycles", events, length);
        end else begin
            $display("BUFFER_CTRL FAIL: %0d errors", errors);
            $fatal(1);
        end
        $finish;
    end

endmodule
