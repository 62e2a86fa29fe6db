// Sylph-RPE testbench
`timescale 1ns / 1ps

module sylph_rpe_tb;
    import rpe_tb_pkg::*;
    import rpe_tb_cases::*;

    // Clocks and resets
    real  core_period = 11.111;
    real  ring_period = 40.0;
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    // Minimum reset lengths, 178 ns and one ring cycle, applied in whole cycles once the periods are known
    real core_reset_min_ns = 178.0;
    real core_reset_ns = 178.0;
    real ring_reset_ns = 40.0;
    int  core_reset_cycles = 16;

    // The receiver takes points from the third core edge that samples core_rst_n high, and the
    // ring node answers within three ring cycles after either reset ends
    int  core_settle_cycles = 2;
    int  ring_settle_cycles = 4;

    // Port signals
    logic        stripe_valid;
    logic [10:0] stripe_column;
    logic [15:0] stripe_row;
    logic [7:0]  stripe_intensity;
    logic        stripe_credit;
    logic        wear_valid;
    logic [31:0] wear_data;
    logic        wear_ready;
    logic        ring_in_valid;
    logic [15:0] ring_in_data;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic [15:0] scan_out;

    // Run state
    string           test_name = "workload";
    string           next_test = "";
    longint unsigned watchdog_cycles = 400000;
    int              next_sequence = 0;
    bit              finished = 1'b0;

    sylph_rpe dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (16'h0000),
        .scan_out         (scan_out),
        .stripe_valid     (stripe_valid),
        .stripe_column    (stripe_column),
        .stripe_row       (stripe_row),
        .stripe_intensity (stripe_intensity),
        .stripe_credit    (stripe_credit),
        .wear_valid       (wear_valid),
        .wear_data        (wear_data),
        .wear_ready       (wear_ready),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data)
    );

    rpe_tb_stripe_driver stripe (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .stripe_valid     (stripe_valid),
        .stripe_column    (stripe_column),
        .stripe_row       (stripe_row),
        .stripe_intensity (stripe_intensity),
        .stripe_credit    (stripe_credit)
    );

    rpe_tb_wear_monitor wear (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .wear_valid (wear_valid),
        .wear_data  (wear_data),
        .wear_ready (wear_ready)
    );

    rpe_tb_ring_master ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Count cycles between rising edges so that every process sees one value at an edge
    always @(negedge core_clk) begin
        core_cycle++;
    end

    always @(negedge ring_clk) begin
        ring_cycle++;
    end

    // Stop a run that hangs
    always @(posedge core_clk) begin
        if (!finished && core_cycle > watchdog_cycles) begin
            errors++;
            $display("ERROR %s: watchdog, still running after %0d core cycles", run_name, watchdog_cycles);
            finish_run();
        end
    end

    // Common steps

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_ring(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    task automatic wait_until(input longint unsigned edge_number);
        while (core_cycle < edge_number) begin
            @(posedge core_clk);
        end
    endtask

    // Print the verdict and stop
    function automatic void finish_run();
        finished = 1'b1;
        note($sformatf("points sent %0d, lost to resets %0d, records %0d (checked %0d, dropped %0d, cut %0d)",
                       stripe.points_sent, stripe.points_lost, wear.records_done, wear.records_checked,
                       wear.records_dropped, wear.records_cut));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%s: %0d errors", run_name, errors);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // Assert the core reset from now for a length, with the front end reset too when asked
    task automatic pulse_core_reset(input real length_ns, input bit front_end = 1'b0);
        core_rst_n = 1'b0;
        next_sequence = 0;
        if (front_end) begin
            stripe.reset_pool();
        end
        #(length_ns);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_ring_reset(input real length_ns);
        ring_rst_n = 1'b0;
        #(length_ns);
        ring_rst_n = 1'b1;
    endtask

    // Reset a little after a clock edge
    task automatic core_reset(input real length_ns, input bit front_end = 1'b0);
        @(posedge core_clk);
        #1;
        pulse_core_reset(length_ns, front_end);
        wait_ring(ring_settle_cycles);
    endtask

    task automatic ring_reset(input real length_ns);
        @(posedge ring_clk);
        #1;
        pulse_ring_reset(length_ns);
    endtask

    // First core edge after a reset that starts 1 ns after the edge now
    function automatic longint unsigned first_edge_after(real length_ns);
        return core_cycle + longint'($ceil((1.0 + length_ns) / core_period));
    endfunction

    // Release both resets after power-up and wait until both sides take transfers
    task automatic power_up();
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(core_reset_ns > ring_reset_ns ? core_reset_ns : ring_reset_ns);
        @(posedge ring_clk);
        #1;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        next_sequence = 0;
        wait_ring(ring_settle_cycles + 1);
        stripe.wait_credits(CREDIT_POOL, 200);
        stripe.check_pool("after power-up");
    endtask

    // Write a table in bursts of sixteen words
    task automatic load_table(input logic [3:0] space);
        int status;
        int words;
        words = (space == SPACE_SIGNATURE) ? 512 : 1024;
        for (int address = 0; address < words; address += 16) begin
            for (int i = 0; i < 16; i++) begin
                ring.write_buffer[i] = table_word(space, address + i);
            end
            ring.transact(KIND_WRITE, space, 10'(address), 16, 1'b1, status);
            ring.expect_status(status, STATUS_OK, $sformatf("load %s word %0d", space_name(space), address));
        end
    endtask

    // Distance table in use, the second one only for case grid_low
    bit low_grid = 1'b0;

    function automatic logic [31:0] table_word(logic [3:0] space, int address);
        case (space)
            SPACE_CALIBRATION: return calibration[address];
            SPACE_SIGNATURE:   return signature[address];
            default:           return low_grid ? distance_low[address] : distance[address];
        endcase
    endfunction

    // Clear run and wait until every stage is idle
    task automatic stop_engine();
        logic [31:0] data;
        int          polls;
        ring.write_word(SPACE_REGS, REG_CONTROL, 32'd0, STATUS_OK);
        polls = 0;
        data  = 32'd1;
        while (data[0] && polls < 400) begin
            ring.read_word(SPACE_REGS, REG_STATUS, data, STATUS_OK);
            polls++;
        end
        if (data[0]) begin
            fail($sformatf("STATUS %08h: still busy %0d reads after run was cleared", data, polls));
        end
    endtask

    // Read every table back and compare it with the words loaded
    task automatic check_tables(input string where);
        int status;
        int words;
        int wrong;
        wrong = 0;
        for (int space = 1; space <= 3; space++) begin
            words = (space == 2) ? 512 : 1024;
            for (int address = 0; address < words; address += 16) begin
                ring.transact(KIND_READ, 4'(space), 10'(address), 16, 1'b1, status);
                ring.expect_status(status, STATUS_OK, $sformatf("%s: read back %s", where, space_name(4'(space))));
                for (int i = 0; i < 16 && status == STATUS_OK; i++) begin
                    if (ring.read_buffer[i] !== table_word(4'(space), address + i)) begin
                        wrong++;
                        if (wrong <= 4) begin
                            fail($sformatf("%s: %s word %0d reads %08h, loaded %08h", where, space_name(4'(space)),
                                           address + i, ring.read_buffer[i], table_word(4'(space), address + i)));
                        end
                    end
                end
            end
        end
        if (wrong > 4) begin
            fail($sformatf("%s: %0d table words differ from those loaded", where, wrong));
        end
    endtask

    task automatic load_tables();
        note("loading the calibration, signature and distance tables");
        load_table(SPACE_CALIBRATION);
        load_table(SPACE_SIGNATURE);
        load_table(SPACE_DISTANCE);
        note("tables loaded");
    endtask

    // Write a case's settings, then CONTROL.run
    task automatic start_engine(input int c);
        int status;
        for (int i = 0; i < 7; i++) begin
            ring.write_word(SPACE_REGS, setting_address(i), setting(c, i), STATUS_OK);
        end
        ring.write_word(SPACE_REGS, REG_CONTROL, 32'd1, STATUS_OK);

        // Read the settings back in one burst
        ring.transact(KIND_READ, SPACE_REGS, REG_CONTROL, 9, 1'b1, status);
        ring.expect_status(status, STATUS_OK, "read back the settings");
        if (status == STATUS_OK && ring.read_buffer[0] !== 32'd1) begin
            fail($sformatf("CONTROL reads %08h after run was set", ring.read_buffer[0]));
        end
        for (int i = 0; i < 7 && status == STATUS_OK; i++) begin
            if (ring.read_buffer[int'(setting_address(i) - REG_CONTROL)] !== setting(c, i)) begin
                fail($sformatf("register %03h reads %08h, written %08h", setting_address(i),
                               ring.read_buffer[int'(setting_address(i) - REG_CONTROL)], setting(c, i)));
            end
        end
    endtask

    // Start the workload case from power-up, with its profiles split
    task automatic start_workload(output int c);
        power_up();
        load_tables();
        c = find("workload");
        if (c >= 0) begin
            start_engine(c);
            split_profiles(c);
        end
    endtask

    // Read the six profile counters and compare them with a case's descriptor
    task automatic check_counters(input logic [15:0] profiles, input logic [15:0] records,
                                  input logic [15:0] dropped, input logic [15:0] order_errors,
                                  input logic [15:0] incomplete, input logic [15:0] overrun, input string where);
        int          status;
        logic [15:0] values[6];
        string       names[6];
        values = '{profiles, records, dropped, order_errors, incomplete, overrun};
        names  = '{"PROFILES", "RECORDS", "DROPPED", "ORDER_ERR", "INCOMPLETE", "OVERRUN"};
        ring.transact(KIND_READ, SPACE_REGS, REG_PROFILES, 6, 1'b1, status);
        ring.expect_status(status, STATUS_OK, "read the counters");
        for (int i = 0; i < 6; i++) begin
            if (ring.read_buffer[i] !== {16'd0, values[i]}) begin
                fail($sformatf("%s: %s reads %0d, expected %0d", where, names[i], ring.read_buffer[i],
                               values[i]));
            end
        end
    endtask

    // Compare every register with its reset value
    task automatic check_reset_values(input string where);
        ring.check_register(REG_ID, ID_VALUE, {"ID ", where});
        ring.check_register(REG_CONTROL, 32'd0, {"CONTROL ", where});
        ring.check_register(REG_STATUS, 32'd0, {"STATUS ", where});
        ring.check_register(REG_THRESHOLD, 32'd16, {"THRESHOLD ", where});
        ring.check_register(REG_SPACING, 32'd48, {"SPACING ", where});
        ring.check_register(REG_N_MIN, 32'd16, {"N_MIN ", where});
        ring.check_register(REG_NOMINAL, 32'd0, {"NOMINAL ", where});
        ring.check_register(REG_SEARCH_BASE, 32'd0, {"SEARCH_BASE ", where});
        ring.check_register(REG_PIVOT_MIN, 32'd16, {"PIVOT_MIN ", where});
        ring.check_register(REG_DIST_ORIGIN, 32'd0, {"DIST_ORIGIN ", where});
        check_counters(16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, where);
        ring.check_register(REG_RING_ERR, 32'd0, {"RING_ERR ", where});
    endtask

    task automatic read_counter(input logic [9:0] address, output int value);
        logic [31:0] data;
        ring.read_word(SPACE_REGS, address, data, STATUS_OK);
        value = int'(data);
    endtask

    // Profiles taken from a case

    int profile_start[$];

    // Find where each profile of a case starts
    function automatic void split_profiles(int c);
        profile_start.delete();
        for (int p = first_point(c); p < first_point(c) + point_count(c); p++) begin
            if (point_column(p) == 11'd0) begin
                profile_start.push_back(p);
            end
        end
        profile_start.push_back(first_point(c) + point_count(c));
    endfunction

    // Schedule profile k of the split case with its column 0 at an edge
    // Only the first count points are sent when count is positive.
    function automatic longint unsigned queue_profile(int k, longint unsigned start_edge, int count = 0);
        int              first;
        int              last;
        longint unsigned base;
        first = profile_start[k];
        last  = profile_start[k + 1] - 1;
        if (count > 0 && first + count - 1 < last) begin
            last = first + count - 1;
        end
        base = start_edge - longint'(point_cycle(first));
        for (int p = first; p <= last; p++) begin
            stripe.queue_point(base + longint'(point_cycle(p)), points[p][34:24], points[p][23:8], points[p][7:0]);
        end
        return base + longint'(point_cycle(last));
    endfunction

    // Send a whole profile whose record is known
    // Its deadline holds only while wear_ready stays high.
    function automatic longint unsigned send_profile(int c, int k, longint unsigned start_edge,
                                                     bit optional = 1'b0, bit timed = 1'b1);
        longint unsigned last_edge;
        last_edge = queue_profile(k, start_edge);
        wear.expect_profile(first_record(c) + k, next_sequence, last_edge, timed ? last_edge + LATENCY_LIMIT : 0,
                            optional);
        next_sequence++;
        return last_edge;
    endfunction

    // Send the first points of a profile, whose record is checked for its structure
    function automatic longint unsigned send_short_profile(int k, longint unsigned start_edge, int count);
        longint unsigned last_edge;
        last_edge = queue_profile(k, start_edge, count);
        wear.expect_profile(-1, next_sequence, 0, 0, 1'b0, 6'b000001);
        next_sequence++;
        return last_edge;
    endfunction

    // Send one case as the generator wrote it, from a base edge
    function automatic void queue_case(int c, longint unsigned base);
        int header;
        note($sformatf("case %0d %s: %0d points, %0d records", c, case_names[c], point_count(c), record_count(c)));
        for (int p = first_point(c); p < first_point(c) + point_count(c); p++) begin
            stripe.queue_point(base + longint'(point_cycle(p)), points[p][34:24], points[p][23:8], points[p][7:0]);
        end
        for (int r = first_record(c); r < first_record(c) + record_count(c); r++) begin
            header = int'(expected_word(r, 0));
            wear.expect_profile(r, (header >> 24) & 63, base + longint'(last_point_cycle(r)),
                                base + longint'(deadline_cycle(r)));
        end
    endfunction

    // Check that every record came and compare the counters with the case's
    task automatic finish_case(input int c);
        wear.check_all_arrived();
        check_counters(final_counters(c, 0)[31:16], final_counters(c, 0)[15:0], final_counters(c, 1)[31:16],
                       final_counters(c, 1)[15:0], final_counters(c, 2)[31:16], final_counters(c, 2)[15:0],
                       case_names[c]);
    endtask

    task automatic run_case(input int c);
        longint unsigned base;
        base = core_cycle + 16;
        queue_case(c, base);
        wait_until(base + longint'(run_length(c)));
        finish_case(c);
    endtask

    // Start a case from a core reset with the front end reset too
    task automatic reset_for_case(input int c);
        core_reset(core_reset_ns, 1'b1);
        stripe.wait_credits(CREDIT_POOL, 200);
        start_engine(c);
    endtask

    // Status sampling for the blanking check

    longint unsigned line_first[$];
    longint unsigned line_last[$];
    int unsigned     idle_samples = 0;
    int unsigned     busy_samples = 0;
    bit              polling = 1'b0;
    bit              poller_running = 1'b0;

    // Read STATUS until told to stop
    // A sample is judged only when the whole request and reply fall inside one window, so the
    // instant at which the core took it is known to lie there too. The search holds its profile
    // until the handoff, so only the refine can be judged in blanking.
    task automatic poll_status();
        logic [31:0]     status_word;
        longint unsigned from_edge;
        longint unsigned to_edge;
        poller_running = 1'b1;
        while (polling) begin
            ring.read_word(SPACE_REGS, REG_STATUS, status_word, STATUS_OK);
            from_edge = ring.request_end_cycle;
            to_edge   = ring.reply_cycle;
            for (int i = 0; i + 1 < line_first.size(); i++) begin
                if (from_edge >= line_last[i] + 16 && to_edge + 16 <= line_first[i + 1]) begin
                    idle_samples++;
                    if (status_word[3] != 1'b0) begin
                        fail($sformatf("STATUS %08h in the blanking after line %0d: refine busy", status_word, i));
                    end
                end
            end
            for (int i = 1; i < line_first.size(); i++) begin
                if (from_edge >= line_first[i] + 16 && to_edge + 16 <= line_last[i]) begin
                    busy_samples++;
                    if (status_word[2] != 1'b1) begin
                        fail($sformatf("STATUS %08h in line %0d: search not busy", status_word, i));
                    end
                    if (i >= 2 && to_edge <= line_first[i] + 1000 && status_word[3] != 1'b1) begin
                        fail($sformatf("STATUS %08h early in line %0d: refine not busy", status_word, i));
                    end
                end
            end
            wait_ring(1);
        end
        poller_running = 1'b0;
    endtask

    // Runs

    // Sustained workload
    task automatic test_workload();
        int              c;
        longint unsigned base;
        int              records;

        power_up();
        load_tables();
        c = find("workload");
        if (c < 0) begin
            return;
        end
        start_engine(c);
        wear.clear_figures();

        split_profiles(c);
        records = record_count(c);
        if (records < 8 || profile_start.size() - 1 != records) begin
            fail($sformatf("workload case has %0d profiles and %0d records, at least eight of each needed",
                           profile_start.size() - 1, records));
            return;
        end

        base = core_cycle + 16;
        for (int k = 0; k < records; k++) begin
            line_first.push_back(base + longint'(point_cycle(profile_start[k])));
            line_last.push_back(base + longint'(point_cycle(profile_start[k + 1] - 1)));
        end
        queue_case(c, base);

        polling = 1'b1;
        fork
            poll_status();
        join_none
        wait_until(base + longint'(run_length(c)));
        polling = 1'b0;
        wait (!poller_running);
        finish_case(c);

        // Tie each refine to its own line
        // With the search handed on 2,250 cycles after it starts, the refine of profile k runs
        // through line k + 2 and must end before that line's blanking.
        for (int k = 0; k < records && k < wear.completion_edges.size(); k++) begin
            longint unsigned limit;
            limit = line_last[k] + 2 * LINE_CYCLES + 16;
            if (wear.completion_edges[k] > limit) begin
                fail($sformatf("record %0d ended at edge %0d, inside the blanking that starts at edge %0d", k,
                               wear.completion_edges[k], limit - 16));
            end
        end
        if (wear.completion_edges.size() != records) begin
            fail($sformatf("%0d of %0d workload records completed", wear.completion_edges.size(), records));
        end
        if (idle_samples < 2 || busy_samples < 2) begin
            fail($sformatf("too few STATUS samples for the blanking check: %0d in blanking, %0d in lines",
                           idle_samples, busy_samples));
        end
        note($sformatf("STATUS samples: %0d in blanking, %0d in lines", idle_samples, busy_samples));

        $display("FIGURE profile_cycles %0d", wear.mean_interval());
        $display("FIGURE latency_cycles %0d", wear.worst_latency);
        if (wear.mean_interval() > LINE_CYCLES) begin
            fail($sformatf("mean of %0d cycles between records, over %0d", wear.mean_interval(), LINE_CYCLES));
        end
        if (wear.worst_latency > LATENCY_LIMIT) begin
            fail($sformatf("latency of %0d cycles, over %0d", wear.worst_latency, LATENCY_LIMIT));
        end
        stripe.check_pool("after the workload");
    endtask

    // Register ring access
    task automatic test_ring();
        logic [31:0] data;
        logic [31:0] shadow_sig[512];
        logic [31:0] shadow_cal[1024];
        logic [31:0] shadow_dist[1024];
        logic [15:0] flits[$];
        int          status;
        int          words;
        int          address;
        int          ring_errors;
        int unsigned random_state;

        random_state = random_seed(run_seed, 11);
        power_up();

        note("register reset values");
        check_reset_values("after power-up");

        // Write and read back every writable register, unused bits included
        note("register write and read-back");
        begin
            logic [9:0]  addresses[7];
            logic [31:0] masks[7];
            addresses = '{REG_THRESHOLD, REG_SPACING, REG_N_MIN, REG_NOMINAL, REG_SEARCH_BASE, REG_PIVOT_MIN,
                          REG_DIST_ORIGIN};
            masks     = '{32'h0000_00FF, 32'h0000_FFFF, 32'h0000_01FF, 32'hFFFF_FFFF, 32'h0000_01FF,
                          32'h0000_FFFF, 32'hFFFF_FFFF};
            for (int pass = 0; pass < 3; pass++) begin
                for (int i = 0; i < 7; i++) begin
                    data = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0000_0000 : random_next(random_state);
                    ring.write_word(SPACE_REGS, addresses[i], data, STATUS_OK);
                    ring.check_register(addresses[i], data & masks[i], $sformatf("register %03h", addresses[i]));
                end
            end
            ring.write_word(SPACE_REGS, REG_CONTROL, 32'hFFFF_FFFE, STATUS_OK);
            ring.check_register(REG_CONTROL, 32'd0, "CONTROL after writing 0 to run");
        end

        // Read-only registers ignore writes
        ring.write_word(SPACE_REGS, REG_ID, 32'h0, STATUS_OK);
        ring.check_register(REG_ID, ID_VALUE, "ID after a write");
        ring.write_word(SPACE_REGS, REG_PROFILES, 32'h1234, STATUS_OK);
        ring.check_register(REG_PROFILES, 32'd0, "PROFILES after a write");

        // Addresses with no register and spaces with no table
        ring.read_word(SPACE_REGS, 10'h00A, data, STATUS_BAD_ADDR);
        ring.read_word(SPACE_REGS, 10'h3FF, data, STATUS_BAD_ADDR);
        ring.write_word(SPACE_REGS, 10'h020, 32'h1, STATUS_BAD_ADDR);
        ring.read_word(4'd4, 10'h000, data, STATUS_BAD_ADDR);
        ring.write_word(4'd15, 10'h000, 32'h1, STATUS_BAD_ADDR);
        ring.read_word(SPACE_SIGNATURE, 10'd512, data, STATUS_BAD_ADDR);

        // Fill every table with random words in bursts of random length, then read it all back
        note("table write and read-back");
        for (int space = 1; space <= 3; space++) begin
            words = (space == 2) ? 512 : 1024;
            address = 0;
            while (address < words) begin
                int count;
                count = 1 + random_below(random_state, 16);
                if (address + count > words) begin
                    count = words - address;
                end
                for (int i = 0; i < count; i++) begin
                    data = random_next(random_state);
                    ring.write_buffer[i] = data;
                    case (space)
                        1:       shadow_cal[address + i] = data;
                        2:       shadow_sig[address + i] = data;
                        default: shadow_dist[address + i] = data;
                    endcase
                end
                ring.transact(KIND_WRITE, 4'(space), 10'(address), count, 1'b1, status);
                ring.expect_status(status, STATUS_OK, $sformatf("write %s burst at %0d", space_name(4'(space)),
                                                                address));
                address += count;
            end
        end
        for (int space = 1; space <= 3; space++) begin
            words = (space == 2) ? 512 : 1024;
            address = 0;
            while (address < words) begin
                int count;
                count = 1 + random_below(random_state, 16);
                if (address + count > words) begin
                    count = words - address;
                end
                ring.transact(KIND_READ, 4'(space), 10'(address), count, 1'b1, status);
                ring.expect_status(status, STATUS_OK, $sformatf("read %s burst at %0d", space_name(4'(space)),
                                                                address));
                for (int i = 0; i < count; i++) begin
                    case (space)
                        1:       data = shadow_cal[address + i];
                        2:       data = shadow_sig[address + i];
                        default: data = shadow_dist[address + i];
                    endcase
                    if (status == STATUS_OK && ring.read_buffer[i] !== data) begin
                        fail($sformatf("%s word %0d reads %08h, written %08h", space_name(4'(space)), address + i,
                                       ring.read_buffer[i], data));
                    end
                end
                address += count;
            end
        end

        // Packets of other nodes and replies of every kind pass through in order
        note("forwarding");
        for (int i = 0; i < 24; i++) begin
            int          length;
            logic [3:0]  node;
            logic [1:0]  kind;
            flits.delete();
            kind = 2'(random_below(random_state, 4));
            node = 4'(random_below(random_state, 16));
            if (kind < 2 && node == NODE_ID) begin
                node = 4'd9;
            end
            length = 1 + random_below(random_state, 34);
            flits.push_back({kind, 2'(random_below(random_state, 4)), node, 4'(random_next(random_state)),
                             4'(random_next(random_state))});
            for (int j = 1; j < length; j++) begin
                flits.push_back(16'(random_next(random_state)));
            end
            ring.send_foreign(flits);
            if (i % 3 == 2) begin
                ring.read_word(SPACE_REGS, REG_ID, data, STATUS_OK);
                if (data !== ID_VALUE) begin
                    fail($sformatf("ID reads %08h between foreign packets", data));
                end
            end
        end
        ring.wait_forwarded(600);
        note($sformatf("%0d foreign packets passed through", ring.forwarded));

        // Packets whose length does not match the header are discarded
        note("malformed packets");
        ring_errors = 0;
        flits = '{request_header(KIND_WRITE, NODE_ID, 4'hA, 4), address_flit(SPACE_SIGNATURE, 10'd100),
                  16'h1111, 16'h2222, 16'h3333, 16'h4444};
        ring.send_malformed(flits, 150);
        ring_errors++;
        flits = '{request_header(KIND_READ, NODE_ID, 4'hB, 1)};
        ring.send_malformed(flits, 150);
        ring_errors++;
        flits = '{request_header(KIND_READ, NODE_ID, 4'hC, 1), address_flit(SPACE_REGS, REG_ID), 16'h0000};
        ring.send_malformed(flits, 150);
        ring_errors++;
        flits = '{request_header(KIND_WRITE, NODE_ID, 4'hD, 1), address_flit(SPACE_SIGNATURE, 10'd101),
                  16'h5555, 16'h6666, 16'h7777, 16'h8888};
        ring.send_malformed(flits, 150);
        ring_errors++;
        ring.check_register(REG_RING_ERR, 32'(ring_errors), "RING_ERR");
        ring.read_word(SPACE_SIGNATURE, 10'd100, data, STATUS_OK);
        if (data !== shadow_sig[100]) begin
            fail($sformatf("signature word 100 reads %08h after a short write, expected %08h", data, shadow_sig[100]));
        end
        ring.read_word(SPACE_SIGNATURE, 10'd101, data, STATUS_OK);
        if (data !== shadow_sig[101]) begin
            fail($sformatf("signature word 101 reads %08h after a long write, expected %08h", data, shadow_sig[101]));
        end

        // Table access while the engine runs is refused
        note("table access while running");
        ring.write_word(SPACE_REGS, REG_CONTROL, 32'd1, STATUS_OK);
        ring.write_word(SPACE_CALIBRATION, 10'd7, 32'hDEAD_BEEF, STATUS_BUSY);
        ring.read_word(SPACE_DISTANCE, 10'd7, data, STATUS_BUSY);
        ring.write_word(SPACE_SIGNATURE, 10'd7, 32'hDEAD_BEEF, STATUS_BUSY);
        ring.check_register(REG_CONTROL, 32'd1, "CONTROL while running");

        // Clearing run with a profile open keeps the tables locked until every stage is idle
        note("run cleared with a profile open");
        begin
            longint unsigned start_edge;
            int              polls;
            start_edge = core_cycle + 16;
            for (int column = 0; column < 600; column++) begin
                stripe.queue_point(start_edge + column, 11'(column), 16'(random_next(random_state)), 8'd200);
            end
            wear.expect_profile(-1, next_sequence, 0, 0, 1'b0, 6'b000001);
            next_sequence++;
            wait_until(start_edge + 300);
            ring.write_word(SPACE_REGS, REG_CONTROL, 32'd0, STATUS_OK);
            ring.check_register(REG_STATUS, 32'h0000_0003, "STATUS with a profile open after run is cleared");
            ring.write_word(SPACE_CALIBRATION, 10'd7, 32'hDEAD_BEEF, STATUS_BUSY);

            // A column 0 while run is low opens nothing
            wait_until(start_edge + 1200);
            for (int column = 0; column < 40; column++) begin
                stripe.queue_point(start_edge + 1300 + column, 11'(column), 16'h1000, 8'd200);
            end
            polls = 0;
            data  = 32'd1;
            while (data[0] && polls < 400) begin
                ring.read_word(SPACE_REGS, REG_STATUS, data, STATUS_OK);
                polls++;
            end
            if (data[0]) begin
                fail($sformatf("STATUS %08h: still busy after %0d reads", data, polls));
            end
            note($sformatf("engine idle after %0d STATUS reads", polls));
            wear.wait_records(100);
            wear.check_all_arrived();
            ring.read_word(SPACE_CALIBRATION, 10'd7, data, STATUS_OK);
            if (data !== shadow_cal[7]) begin
                fail($sformatf("calibration word 7 reads %08h after refused writes, expected %08h", data,
                               shadow_cal[7]));
            end
            ring.check_register(REG_PROFILES, 32'd1, "PROFILES after a column 0 with run low");
            ring.check_register(REG_RECORDS, 32'd1, "RECORDS");
        end
        stripe.check_pool("after the ring run");
    endtask

    // Back-pressure, drops and recovery
    task automatic test_backpressure();
        int              c;
        int              profiles;
        int              dropped;
        int              records;
        longint unsigned base;
        longint unsigned low_from;
        longint unsigned low_to;

        start_workload(c);
        if (c < 0) begin
            return;
        end
        profiles = profile_start.size() - 1;

        // Random ready each cycle, every word once and in order
        note("wear_ready random in every cycle");
        wear.ready_random  = random_seed(run_seed, 21);
        wear.ready_percent = 70;
        base = core_cycle + 16;
        for (int k = 0; k < profiles; k++) begin
            void'(send_profile(c, k, base + k * LINE_CYCLES, 1'b1, 1'b0));
        end
        wait_until(base + profiles * LINE_CYCLES + 3 * LINE_CYCLES);
        wear.ready_percent = 100;
        wear.wait_records(4 * LINE_CYCLES);
        wear.check_all_arrived();
        note($sformatf("%0d records, %0d dropped with random ready", wear.records_done, wear.records_dropped));
        if (wear.records_done + 2 < profiles) begin
            fail($sformatf("only %0d of %0d profiles recorded with wear_ready high 70%% of the time",
                           wear.records_done, profiles));
        end

        // Hold ready low across three lines so that a profile must be dropped, then recover
        note("wear_ready held low");
        base = core_cycle + 16;
        low_from = base + LINE_CYCLES;
        low_to   = base + 4 * LINE_CYCLES;
        for (int k = 0; k < profiles; k++) begin
            longint unsigned start_edge;
            bit              recovered;
            start_edge = base + k * LINE_CYCLES;
            recovered  = start_edge >= low_to + LINE_CYCLES;
            void'(send_profile(c, k, start_edge, !recovered, recovered));
        end
        wait_until(low_from);
        wear.ready_percent = 0;
        wait_until(low_to);
        wear.ready_percent = 100;
        wait_until(base + profiles * LINE_CYCLES + 2 * LINE_CYCLES);
        wear.wait_records(3 * LINE_CYCLES);
        wear.check_all_arrived();

        read_counter(REG_DROPPED, dropped);
        read_counter(REG_RECORDS, records);
        note($sformatf("DROPPED %0d, RECORDS %0d, records seen %0d, missing %0d", dropped, records,
                       wear.records_done, wear.records_dropped));
        if (dropped < 1) begin
            fail("wear_ready low for three lines dropped no profile");
        end
        if (dropped != wear.records_dropped || records != wear.records_done) begin
            fail($sformatf("DROPPED %0d and RECORDS %0d disagree with %0d missing and %0d seen records", dropped,
                           records, wear.records_dropped, wear.records_done));
        end
        ring.check_register(REG_PROFILES, 32'(2 * profiles), "PROFILES");
        stripe.check_pool("after back-pressure");
    endtask

    // STATUS and table access while the last words of a record wait
    // Each profile is sent alone and run is cleared after its last point. The stall after 257
    // words leaves both pose words in the wear output, and after 258 only the last one.
    task automatic test_wear_hold_status();
        int              c;
        int              status;
        int              taken_words[4];
        longint unsigned last_edge;
        logic [31:0]     data;

        start_workload(c);
        if (c < 0) begin
            return;
        end
        taken_words = '{257, 258, 255, 253};
        if (profile_start.size() - 1 < 4) begin
            fail($sformatf("workload case has %0d profiles, 4 needed", profile_start.size() - 1));
            return;
        end

        for (int trial = 0; trial < 4; trial++) begin
            // Send one profile and clear run after its last point
            note($sformatf("one profile, wear_ready low after %0d words", taken_words[trial]));
            if (trial > 0) begin
                ring.write_word(SPACE_REGS, REG_CONTROL, 32'd1, STATUS_OK);
            end
            wear.hold_after(next_sequence, taken_words[trial]);
            last_edge = send_profile(c, trial, core_cycle + 16, 1'b0, 1'b0);
            wait_until(last_edge + 1);
            ring.write_word(SPACE_REGS, REG_CONTROL, 32'd0, STATUS_OK);

            // Wait for the stall and 50 cycles more
            while (wear.hold_edge == 0 && core_cycle < last_edge + 2 * LATENCY_LIMIT) begin
                @(posedge core_clk);
            end
            if (wear.hold_edge == 0) begin
                fail($sformatf("the record never reached word %0d", taken_words[trial]));
                return;
            end
            wait_until(wear.hold_edge + 50);
            if (wear.word_index != taken_words[trial] || wear_valid !== 1'b1) begin
                fail($sformatf("%0d words taken and wear_valid %b during the stall, expected %0d and 1",
                               wear.word_index, wear_valid, taken_words[trial]));
            end

            // Check that the refine still holds its buffer and the tables are locked
            ring.check_register(REG_STATUS, 32'h0000_0009,
                                $sformatf("STATUS with %0d words taken", taken_words[trial]));
            ring.read_word(SPACE_CALIBRATION, 10'd0, data, STATUS_BUSY);
            ring.write_buffer[0] = ~distance[0];
            ring.transact(KIND_WRITE, SPACE_DISTANCE, 10'd0, 1, 1'b1, status);
            ring.expect_status(status, STATUS_BUSY, "write distance word 0 during the stall");

            // Put the word back if the write got through, so that later records still compare
            if (status == STATUS_OK) begin
                ring.write_word(SPACE_DISTANCE, 10'd0, distance[0], STATUS_OK);
            end
            if (wear.word_index != taken_words[trial]) begin
                fail($sformatf("%0d words taken by the end of the stall, expected %0d", wear.word_index,
                               taken_words[trial]));
            end

            // Release the stall and take the rest of the record
            wear.ready_percent = 100;
            wear.wait_records(RECORD_WORDS);
            wear.check_all_arrived();
            note($sformatf("record complete %0d cycles after the stall began", core_cycle - wear.hold_edge));
            wait_core(4);

            // Check that the engine is idle and the tables open again
            ring.check_register(REG_STATUS, 32'd0, $sformatf("STATUS after the stall at word %0d",
                                                             taken_words[trial]));
            ring.read_word(SPACE_CALIBRATION, 10'd0, data, STATUS_OK);
            if (data !== calibration[0]) begin
                fail($sformatf("calibration word 0 reads %08h, loaded %08h", data, calibration[0]));
            end
            ring.read_word(SPACE_DISTANCE, 10'd0, data, STATUS_OK);
            if (data !== distance[0]) begin
                fail($sformatf("distance word 0 reads %08h after a refused write, loaded %08h", data,
                               distance[0]));
            end
        end

        check_counters(16'd4, 16'd4, 16'd0, 16'd0, 16'd0, 16'd0, "after the stalls");
        stripe.check_pool("after the stalls");
    endtask

    // Streaming through a wear stall from word 257
    // The record of profile 1 stops after 257 words, and the column 0s of profiles 4 to 6 arrive
    // before wear_ready rises again, 1,000 cycles into line 6. The search keeps profile 2, profile
    // 3 fills and waits, and each of those three column 0s takes over the waiting buffer, so
    // profiles 3 to 5 are discarded. Profile 6 is still filling at the release and goes on at the
    // normal cadence.
    task automatic test_wear_hold_stream();
        int              c;
        int              held;
        int              stalled_lines;
        int              profiles;
        int              kept;
        int              records_before;
        bit              discarded;
        bit              late;
        longint unsigned base;
        longint unsigned release_edge;
        logic [31:0]     data;

        start_workload(c);
        if (c < 0) begin
            return;
        end

        // Count records from here, since an earlier test in the same run leaves its own
        records_before = wear.records_done;

        held          = 1;
        stalled_lines = 3;
        profiles      = held + stalled_lines + 5;
        if (profile_start.size() - 1 < profiles) begin
            fail($sformatf("workload case has %0d profiles, %0d needed", profile_start.size() - 1, profiles));
            return;
        end

        // Queue every profile, with records only for those that the rotation keeps
        // The held record and the searched one behind it finish only after the release, so they
        // carry no deadline.
        base = core_cycle + 16;
        kept = 0;
        for (int k = 0; k < profiles; k++) begin
            discarded = k >= held + 2 && k <= held + 1 + stalled_lines;
            late      = k == held || k == held + 1;
            if (discarded) begin
                void'(queue_profile(k, base + k * LINE_CYCLES));
                next_sequence++;
            end else begin
                void'(send_profile(c, k, base + k * LINE_CYCLES, 1'b0, !late));
                kept++;
            end
        end
        note($sformatf("%0d profiles, %0d records expected, profiles %0d to %0d discarded", profiles, kept,
                       held + 2, held + 1 + stalled_lines));
        wear.hold_after(held, RECORD_WORDS - 2);

        // Check that the stall begins in line held + 2, before the next column 0
        wait_until(base + (held + 3) * LINE_CYCLES);
        if (wear.hold_edge == 0 || wear.hold_edge < base + (held + 2) * LINE_CYCLES) begin
            fail($sformatf("stall began at edge %0d, not in line %0d", wear.hold_edge, held + 2));
        end

        // Read the counters and STATUS just before the release
        release_edge = base + (held + 2 + stalled_lines) * LINE_CYCLES + 1000;
        wait_until(release_edge - 300);
        ring.check_register(REG_DROPPED, 32'(stalled_lines), "DROPPED during the stall");
        ring.check_register(REG_STATUS, 32'h0000_000F, "STATUS during the stall");
        ring.read_word(SPACE_REGS, REG_RECORDS, data, STATUS_OK);
        if (data !== 32'(held)) begin
            fail($sformatf("RECORDS reads %0d during the stall, expected %0d", data, held));
        end

        // Release and let the rotation run on
        wait_until(release_edge);
        note("wear_ready high again");
        wear.ready_percent = 100;
        wait_until(base + (profiles - 1) * LINE_CYCLES + COLUMNS + LATENCY_LIMIT);
        wear.wait_records(LINE_CYCLES);
        wear.check_all_arrived();
        note($sformatf("%0d records taken after the release", wear.records_done - records_before - held));

        check_counters(16'(profiles), 16'(kept), 16'(stalled_lines), 16'd0, 16'd0, 16'd0, "after the stall");
        if (wear.records_done - records_before != kept) begin
            fail($sformatf("%0d records seen, expected %0d", wear.records_done - records_before, kept));
        end
        stripe.check_pool("after the stall");
    endtask

    // Edge cases from the case set, each from a core reset
    task automatic test_edges();
        int ran;
        power_up();
        load_tables();
        ran = 0;
        for (int c = 0; c < case_count; c++) begin
            if (case_names[c] == "workload" || case_names[c] == "grid_low") begin
                continue;
            end
            reset_for_case(c);
            run_case(c);
            ran++;
        end
        if (ran == 0) begin
            fail("no edge cases in the case set");
        end
        stripe.check_pool("after the edge cases");
    endtask

    // Late and short profiles around a running search
    task automatic test_late();
        int              c;
        longint unsigned base;
        longint unsigned start_edge;

        start_workload(c);
        if (c < 0) begin
            return;
        end

        // A profile 1,000 cycles late must not delay the record before it
        note("profile 1,000 cycles late");
        base = core_cycle + 16;
        void'(send_profile(c, 0, base));
        void'(send_profile(c, 1, base + LINE_CYCLES));
        void'(send_profile(c, 2, base + 2 * LINE_CYCLES));
        start_edge = base + 3 * LINE_CYCLES + 1000;
        void'(send_profile(c, 3, start_edge));
        void'(send_profile(c, 4, start_edge + LINE_CYCLES));

        // A short profile closing 500 cycles into a search leaves that search alone
        // The search of profile 5 starts 190 cycles after its column 2047, so the short profile
        // sends columns 0 to 297 from 203 cycles after it and closes 690 cycles after it.
        note("short profile closing 500 cycles into a search");
        start_edge = start_edge + 2 * LINE_CYCLES;
        void'(send_profile(c, 5, start_edge));
        void'(send_short_profile(6, start_edge + LINE_CYCLES, 298));
        void'(send_profile(c, 7, start_edge + 2 * LINE_CYCLES));

        // A profile that stops mid-line, with nothing after it
        note("profile stopping mid-line");
        void'(send_profile(c, 8, start_edge + 3 * LINE_CYCLES));
        void'(send_short_profile(9, start_edge + 4 * LINE_CYCLES, 700));

        wait_until(start_edge + 7 * LINE_CYCLES);
        wear.check_all_arrived();
        stripe.check_pool("after the late profiles");
    endtask

    // SPACING written while a profile is open
    // A profile keeps the spacing that it opened with, so a value written from column 300 to column
    // 1200 of the second profile must leave every record as the workload case gives it.
    task automatic test_spacing_write();
        int              c;
        longint unsigned base;
        logic [31:0]     spacing;

        start_workload(c);
        if (c < 0) begin
            return;
        end
        spacing = setting(c, 1);

        base = core_cycle + 16;
        for (int k = 0; k < 3; k++) begin
            void'(send_profile(c, k, base + k * LINE_CYCLES));
        end

        // Change SPACING in mid-profile and read it back
        wait_until(base + LINE_CYCLES + 300);
        note("SPACING 64 written at column 300 of the second profile");
        ring.write_word(SPACE_REGS, REG_SPACING, 32'd64, STATUS_OK);
        ring.check_register(REG_SPACING, 32'd64, "SPACING in mid-profile");

        // Restore it well before the third profile opens
        wait_until(base + LINE_CYCLES + 1200);
        note($sformatf("SPACING %0d written back at column 1200", spacing));
        ring.write_word(SPACE_REGS, REG_SPACING, spacing, STATUS_OK);
        if (core_cycle + 100 > base + 2 * LINE_CYCLES) begin
            fail("SPACING was written back too close to the third profile's column 0");
        end

        wait_until(base + 2 * LINE_CYCLES + 2047 + LATENCY_LIMIT);
        wear.check_all_arrived();
        stripe.check_pool("after the SPACING writes");
    endtask

    // Core reset alone in mid-traffic
    task automatic test_reset_core();
        int              c;
        int              order_errors;
        int              status;
        longint unsigned base;
        longint unsigned first_edge;
        logic [31:0]     data;
        bit              timely;

        start_workload(c);
        if (c < 0) begin
            return;
        end

        // Reset at column 700 with the front end still sending, then set run again at once so
        // that the tail of the line is dropped for column order and must still be credited
        note("core reset at column 700");
        base = core_cycle + 16;
        void'(send_profile(c, 0, base));
        void'(send_profile(c, 1, base + LINE_CYCLES));
        void'(queue_profile(2, base + 2 * LINE_CYCLES));
        wait_until(base + 2 * LINE_CYCLES + 699);
        core_reset(core_reset_ns);
        ring.write_word(SPACE_REGS, REG_CONTROL, 32'd1, STATUS_OK);
        for (int i = 0; i < 7; i++) begin
            ring.write_word(SPACE_REGS, setting_address(i), setting(c, i), STATUS_OK);
        end
        wait_until(base + 3 * LINE_CYCLES);
        read_counter(REG_ORDER_ERR, order_errors);
        note($sformatf("ORDER_ERR %0d after the tail of the cut profile", order_errors));
        if (order_errors < 1 || order_errors > 1347) begin
            fail($sformatf("ORDER_ERR %0d for the cut profile's tail of 1,347 points", order_errors));
        end
        stripe.check_pool("after the reset at column 700");

        // The next profiles restart the sequence at 0
        base = core_cycle + 16;
        void'(send_profile(c, 3, base));
        void'(send_profile(c, 4, base + LINE_CYCLES));

        // Reset in the middle of the first record
        note("core reset in mid-record");
        while (!(wear.word_index >= 100 && wear.current_sequence == 0)) begin
            @(posedge core_clk);
        end
        core_reset(core_reset_ns);
        if (wear.records_cut == 0) begin
            fail("the core reset in mid-record cut no record");
        end
        check_reset_values("after a core reset");
        stripe.check_pool("after the reset in mid-record");

        // Reset with a ring request in flight, then requests during a long reset
        note("core reset with a ring request in flight");
        for (int k = 0; k < 6; k++) begin
            fork
                begin
                    ring.transact(KIND_READ, SPACE_REGS, REG_ID, 1, 1'b1, status);
                    if (status != STATUS_OK && status != STATUS_RESET) begin
                        fail($sformatf("read in flight at a core reset: status %0d", status));
                    end
                    if (status == STATUS_OK && ring.read_buffer[0] !== ID_VALUE) begin
                        fail($sformatf("read in flight at a core reset returned %08h", ring.read_buffer[0]));
                    end
                end
                begin
                    wait_ring(k);
                    core_reset(core_reset_ns);
                end
            join
        end
        note("requests and foreign packets during a core reset");
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        ring.send_foreign('{request_header(KIND_READ, 4'd2, 4'd1, 1), address_flit(SPACE_REGS, REG_ID)});
        ring.send_foreign('{request_header(KIND_READ_REPLY, NODE_ID, 4'd6, 1), 16'h1234, 16'h5678});
        ring.wait_forwarded(100);
        ring.read_word(SPACE_REGS, REG_ID, data, STATUS_RESET);
        ring.write_word(SPACE_SIGNATURE, 10'd3, 32'h0BAD_0BAD, STATUS_RESET);
        ring.read_word(SPACE_SIGNATURE, 10'd3, data, STATUS_RESET);
        core_rst_n = 1'b1;
        wait_ring(ring_settle_cycles);
        ring.read_word(SPACE_SIGNATURE, 10'd3, data, STATUS_OK);
        if (data !== signature[3]) begin
            fail($sformatf("signature word 3 reads %08h after a write during a reset, expected %08h", data,
                           signature[3]));
        end

        // Points from the first edge after the reset ends, from a front end that kept its credits
        // Points at the first two edges after the pin rises, and at the second alone, tell the
        // credits of the point at the second edge apart from the eight initial credits.
        note("points in the first cycles after a core reset");
        start_engine(c);
        base = core_cycle + 16;
        void'(send_profile(c, 5, base));
        wait_until(base + 900);
        for (int trial = 0; trial < 3; trial++) begin
            int unsigned pulses;
            int          wanted;
            @(posedge core_clk);
            first_edge = first_edge_after(core_reset_ns);
            stripe.flush();
            for (int column = 0; column < 24; column++) begin
                if (trial == 0 || column >= trial) begin
                    stripe.queue_point(first_edge + column, 11'(column), 16'h4000, 8'd200);
                end
            end
            #1;
            pulses = stripe.credit_pulses;
            fork
                pulse_core_reset(core_reset_ns);
                begin
                    wait_core(1);
                    ring.transact(KIND_READ, SPACE_REGS, REG_CONTROL, 1, 1'b1, status);
                    if (status != STATUS_OK && status != STATUS_RESET) begin
                        fail($sformatf("read across a core reset: status %0d", status));
                    end
                end
            join
            wait_until(first_edge + 60);
            wanted = CREDIT_POOL + 24 - trial - ((core_settle_cycles > trial) ? core_settle_cycles - trial : 0);
            if (stripe.credit_pulses - pulses != wanted) begin
                fail($sformatf("%0d credits, expected %0d, for points from edge %0d after a reset ended before %0d",
                               stripe.credit_pulses - pulses, wanted, first_edge + trial, first_edge));
            end
        end
        stripe.check_pool("after points in the first cycles after a reset");

        // With no points the initial credits come at the fifth to the twelfth edge after the reset
        note("initial credits after a core reset");
        @(posedge core_clk);
        first_edge = first_edge_after(core_reset_ns);
        #1;
        stripe.initial_edges.delete();
        pulse_core_reset(core_reset_ns, 1'b1);
        wait_until(first_edge + 20);
        timely = stripe.initial_edges.size() == CREDIT_POOL;
        foreach (stripe.initial_edges[i]) begin
            if (stripe.initial_edges[i] != first_edge + 4 + i) begin
                timely = 1'b0;
            end
        end
        if (!timely) begin
            fail($sformatf("%0d initial credits, the first at edge %0d, expected edges %0d to %0d",
                           stripe.initial_edges.size(), stripe.initial_edges.size() > 0 ? stripe.initial_edges[0] : 0,
                           first_edge + 4, first_edge + 11));
        end

        // A front end reset with the engine sends from its first credit, and every point is
        // credited within three cycles while the initial credits fill the free cycles
        note("points from the first initial credit");
        core_reset(core_reset_ns, 1'b1);
        start_engine(c);
        base = core_cycle + 1;
        for (int column = 0; column < COLUMNS; column++) begin
            stripe.queue_point(base + column, 11'(column), 16'h4000, 8'd200);
        end
        stripe.wait_idle(2 * COLUMNS);
        wear.forget_expected();
        stripe.check_pool("after points from the first initial credit");

        // Normal profiles after all of it
        note("profiles after the resets");
        core_reset(core_reset_ns);
        start_engine(c);
        base = core_cycle + 16;
        void'(send_profile(c, 6, base));
        void'(send_profile(c, 7, base + LINE_CYCLES));
        wait_until(base + 4 * LINE_CYCLES);
        wear.check_all_arrived();
        stripe.check_pool("after the core resets");
        stop_engine();
        check_tables("after the core resets");
    endtask

    // Ring reset alone: around the flits of a write, in a reply, and with profiles streaming
    task automatic test_reset_ring();
        int              c;
        int              status;
        int              reset_cycles;
        int              assert_at;
        int              packet_at;
        logic [31:0]     data;
        logic [31:0]     decoy;
        longint unsigned base;
        int unsigned     random_state;

        random_state = random_seed(run_seed, 31);
        power_up();
        load_tables();
        c = find("workload");
        if (c < 0) begin
            return;
        end

        // The write's data words look like a write header and its address
        decoy = {request_header(KIND_WRITE, NODE_ID, 4'h3, 1), address_flit(SPACE_SIGNATURE, 10'd200)};
        reset_cycles = int'($ceil(ring_reset_ns / ring_period));

        // Release the reset just before flit k is taken, from three flits before the packet to
        // its last flit, so that the node's own release falls on every flit of the packet
        // A header taken whole after the reset may be served, but then the whole write must be
        // done and answered. A data flit taken for a header would write signature word 200. The
        // write has 8 flits.
        note("ring reset ending at each flit of a write");
        for (int k = -3; k < 8; k++) begin
            assert_at = (k + 1 > reset_cycles) ? k + 1 - reset_cycles : 0;
            packet_at = assert_at + reset_cycles - 1 - k;
            ring.write_buffer[0] = decoy;
            ring.write_buffer[1] = 32'hFACE_CAFE;
            ring.write_buffer[2] = decoy;
            @(posedge ring_clk);
            #1;
            fork
                begin
                    wait_ring(packet_at);
                    #1;
                    ring.transact(KIND_WRITE, SPACE_SIGNATURE, 10'd300, 3, 1'b0, status, 60);
                end
                begin
                    wait_ring(assert_at);
                    #1;
                    ring_rst_n = 1'b0;
                    wait_ring(reset_cycles);
                    #(ring_period / 4);
                    ring_rst_n = 1'b1;
                end
            join
            wait_ring(ring_settle_cycles);
            ring.read_word(SPACE_SIGNATURE, 10'd200, data, STATUS_OK);
            if (data !== signature[200]) begin
                fail($sformatf("reset ending at flit %0d: signature word 200 reads %08h", k, data));
            end
            for (int i = 0; i < 3; i++) begin
                ring.read_word(SPACE_SIGNATURE, 10'(300 + i), data, STATUS_OK);
                if (status == STATUS_OK && data !== ring.write_buffer[i]) begin
                    fail($sformatf("reset ending at flit %0d: write answered but word %0d reads %08h", k, 300 + i,
                                   data));
                end
                if (status != STATUS_OK && data !== signature[300 + i]) begin
                    fail($sformatf("reset ending at flit %0d: write dropped but word %0d reads %08h", k, 300 + i,
                                   data));
                end
            end
            if (status == STATUS_OK) begin
                for (int i = 0; i < 3; i++) begin
                    ring.write_word(SPACE_SIGNATURE, 10'(300 + i), signature[300 + i], STATUS_OK);
                end
            end
        end

        // A request that begins in the first ring cycle after the reset ends
        // It may be lost while the node's reset synchronizer releases, but it must never be
        // answered wrongly, and the next request must be answered.
        note("access in the first ring cycle after a ring reset");
        for (int k = 0; k < 4; k++) begin
            @(posedge ring_clk);
            #1;
            ring_rst_n = 1'b0;
            #(ring_reset_ns);
            fork
                ring.transact(KIND_READ, SPACE_REGS, REG_ID, 1, 1'b0, status, 80);
                begin
                    @(posedge ring_clk);
                    #1;
                    ring_rst_n = 1'b1;
                end
            join
            if (status != STATUS_NONE) begin
                ring.expect_status(status, STATUS_OK, "read in the first cycle after a ring reset");
                if (ring.read_buffer[0] !== ID_VALUE) begin
                    fail($sformatf("ID reads %08h in the first cycle after a ring reset", ring.read_buffer[0]));
                end
            end
            ring.check_register(REG_ID, ID_VALUE, "ID after a ring reset");
        end

        // A reply cut by the reset leaves nothing behind
        note("ring reset in mid-reply");
        for (int k = 0; k < 6; k++) begin
            fork
                ring.transact(KIND_READ, SPACE_CALIBRATION, 10'd64, 16, 1'b0, status, 80);
                begin
                    while (ring_out_valid !== 1'b1) begin
                        @(posedge ring_clk);
                    end
                    wait_ring(3 * k);
                    #1;
                    pulse_ring_reset(ring_reset_ns);
                end
            join
            wait_ring(ring_settle_cycles);
            ring.transact(KIND_READ, SPACE_CALIBRATION, 10'd64, 16, 1'b1, status);
            ring.expect_status(status, STATUS_OK, "read after a cut reply");
            for (int i = 0; i < 16; i++) begin
                if (status == STATUS_OK && ring.read_buffer[i] !== calibration[64 + i]) begin
                    fail($sformatf("calibration word %0d reads %08h after a cut reply", 64 + i, ring.read_buffer[i]));
                end
            end
        end

        // The engine streams on through ring resets
        note("ring resets while profiles stream");
        start_engine(c);
        split_profiles(c);
        base = core_cycle + 16;
        for (int k = 0; k < 5; k++) begin
            void'(send_profile(c, k, base + k * LINE_CYCLES));
        end
        for (int k = 0; k < 8; k++) begin
            fork
                ring.transact(KIND_READ, SPACE_REGS, REG_STATUS, 1, 1'b0, status, 80);
                begin
                    wait_ring(random_below(random_state, 12));
                    ring_reset(ring_reset_ns);
                end
            join
            wait_ring(ring_settle_cycles);
            ring.check_register(REG_CONTROL, 32'd1, "CONTROL after a ring reset");
            wait_ring(random_below(random_state, 200));
        end
        wait_until(base + 7 * LINE_CYCLES);
        wear.check_all_arrived();
        check_counters(16'd5, 16'd5, 16'd0, 16'd0, 16'd0, 16'd0, "after ring resets");
        stripe.check_pool("after the ring resets");
    endtask

    // Each reset in each cycle of a table write and a table read crossing the clocks
    // A write cut by a reset may leave a leading part of its burst written, each word at its own
    // address, and a write answered ok must be whole.
    task automatic test_reset_cdc();
        int              status;
        int              span;
        int              written;
        logic [31:0]     current[4];
        logic [31:0]     fresh[4];
        longint unsigned start_cycle;
        int unsigned     random_state;

        random_state = random_seed(run_seed, 41);
        power_up();
        load_tables();

        // Measure one burst write from its first flit to its reply
        for (int i = 0; i < 4; i++) begin
            current[i] = signature[60 + i];
            ring.write_buffer[i] = current[i];
        end
        @(posedge ring_clk);
        #1;
        start_cycle = core_cycle;
        ring.transact(KIND_WRITE, SPACE_SIGNATURE, 10'd60, 4, 1'b1, status);
        span = int'(ring.reply_cycle - start_cycle) + 4;
        note($sformatf("a burst write takes %0d core cycles to its reply", span - 4));

        for (int which = 0; which < 2; which++) begin
            note($sformatf("%s reset in each cycle of a table write and a table read", which == 0 ? "core" : "ring"));
            for (int offset = 0; offset < span; offset++) begin
                for (int i = 0; i < 4; i++) begin
                    fresh[i] = random_next(random_state);
                    ring.write_buffer[i] = fresh[i];
                end

                // Write
                @(posedge ring_clk);
                #1;
                fork
                    ring.transact(KIND_WRITE, SPACE_SIGNATURE, 10'd60, 4, 1'b0, status, 80);
                    begin
                        wait_core(offset);
                        #1;
                        if (which == 0) begin
                            pulse_core_reset(core_reset_ns);
                        end else begin
                            pulse_ring_reset(ring_reset_ns);
                        end
                    end
                join
                if (which == 0 && status == STATUS_NONE) begin
                    fail($sformatf("no reply to a write with a core reset %0d cycles in", offset));
                end
                wait_ring(ring_settle_cycles);
                wait_core(core_settle_cycles);
                ring.transact(KIND_READ, SPACE_SIGNATURE, 10'd60, 4, 1'b1, written);
                written = 0;
                for (int i = 0; i < 4; i++) begin
                    if (ring.read_buffer[i] === fresh[i] && written == i) begin
                        written++;
                    end else if (ring.read_buffer[i] !== current[i]) begin
                        fail($sformatf("%s reset %0d cycles into a write: word %0d reads %08h, old %08h, new %08h",
                                       which == 0 ? "core" : "ring", offset, 60 + i, ring.read_buffer[i], current[i],
                                       fresh[i]));
                    end
                end
                if (status == STATUS_OK && written != 4) begin
                    fail($sformatf("write answered ok with a reset %0d cycles in, but %0d of 4 words written",
                                   offset, written));
                end
                for (int i = 0; i < 4; i++) begin
                    current[i] = ring.read_buffer[i];
                end

                // Read
                @(posedge ring_clk);
                #1;
                fork
                    ring.transact(KIND_READ, SPACE_SIGNATURE, 10'd40, 4, 1'b0, status, 80);
                    begin
                        wait_core(offset);
                        #1;
                        if (which == 0) begin
                            pulse_core_reset(core_reset_ns);
                        end else begin
                            pulse_ring_reset(ring_reset_ns);
                        end
                    end
                join
                if (which == 0 && status == STATUS_NONE) begin
                    fail($sformatf("no reply to a read with a core reset %0d cycles in", offset));
                end
                for (int i = 0; i < 4 && status == STATUS_OK; i++) begin
                    if (ring.read_buffer[i] !== signature[40 + i]) begin
                        fail($sformatf("read with a reset %0d cycles in returned %08h for word %0d, expected %08h",
                                       offset, ring.read_buffer[i], 40 + i, signature[40 + i]));
                    end
                end
                wait_ring(ring_settle_cycles);
                wait_core(core_settle_cycles);
            end
        end

        // Read the whole signature table back
        note("signature table after the reset sweep");
        for (int address = 0; address < 512; address += 16) begin
            ring.transact(KIND_READ, SPACE_SIGNATURE, 10'(address), 16, 1'b1, status);
            ring.expect_status(status, STATUS_OK, "read back the signature table");
            for (int i = 0; i < 16 && status == STATUS_OK; i++) begin
                if (ring.read_buffer[i] !== ((address + i >= 60 && address + i < 64) ? current[address + i - 60]
                                                                                       : signature[address + i])) begin
                    fail($sformatf("signature word %0d reads %08h after the reset sweep", address + i,
                                   ring.read_buffer[i]));
                end
            end
        end
        next_sequence = 0;
    endtask

    // Second distance table
    // A workload profile is checked on the first table, the engine is stopped and the second
    // table written over it, and case grid_low runs from a core reset with its own DIST_ORIGIN.
    // The first table is then written back and case grid_top checked on it.
    task automatic test_grid_low();
        int              c;
        int              workload;
        int              top;
        longint unsigned base;

        power_up();
        load_tables();
        workload = find("workload");
        c        = find("grid_low");
        top      = find("grid_top");
        if (workload < 0 || c < 0 || top < 0) begin
            return;
        end

        note("one profile on the first distance table");
        start_engine(workload);
        split_profiles(workload);
        base = core_cycle + 16;
        void'(send_profile(workload, 0, base));
        wear.wait_records(COLUMNS + LATENCY_LIMIT + 100);
        wear.check_all_arrived();
        ring.write_word(SPACE_DISTANCE, 10'd0, distance_low[0], STATUS_BUSY);

        // Load the second table only once every stage is idle
        stop_engine();
        note("loading the second distance table");
        low_grid = 1'b1;
        load_table(SPACE_DISTANCE);
        reset_for_case(c);
        run_case(c);

        note("loading the first distance table again");
        stop_engine();
        low_grid = 1'b0;
        load_table(SPACE_DISTANCE);
        reset_for_case(top);
        run_case(top);
        stripe.check_pool("after both distance tables");
    endtask

    // Core reset after a request has been accepted
    // The reset falls in each core cycle from the ring edge that takes the request's last flit to
    // three ring cycles after the reply of a quiet ring has left. Every request must get exactly
    // one reply, status reset or the whole correct reply. A read queued as the reset pin rises is
    // accepted at the fifth ring edge after it at the earliest, later than the core's own release
    // and the three ring cycles that the node may take after it, so it must be answered ok.
    bit request_done = 1'b0;

    task automatic test_reset_request();
        logic [1:0]      kinds[2];
        logic [9:0]      addresses[2];
        string           names[2];
        string           where;
        int              last_flit[2];
        int              span[2];
        int              whole[2];
        int              refused[2];
        int              words;
        int              status;
        int              next_status;
        int              written;
        int              taken;
        int unsigned     replies;
        int unsigned     requests;
        logic [31:0]     kept[6];
        logic [31:0]     current[6];
        logic [31:0]     fresh[6];
        logic [31:0]     answer[16];
        longint unsigned start_ring;
        int unsigned     random_state;

        random_state = random_seed(run_seed, 61);
        power_up();

        // Six-word bursts, so that a request and a reply each overfill a four-entry crossing FIFO
        words     = 6;
        kinds     = '{KIND_READ, KIND_WRITE};
        names     = '{"read", "write"};
        addresses = '{10'd40, 10'd60};
        last_flit = '{3, 3 + 2 * words};

        // Fill the words that the read returns and that the write replaces
        for (int i = 0; i < words; i++) begin
            kept[i]              = random_next(random_state);
            ring.write_buffer[i] = kept[i];
        end
        ring.transact(KIND_WRITE, SPACE_SIGNATURE, addresses[0], words, 1'b1, status);
        ring.expect_status(status, STATUS_OK, "write the words to read");
        for (int i = 0; i < words; i++) begin
            current[i]           = random_next(random_state);
            ring.write_buffer[i] = current[i];
        end
        ring.transact(KIND_WRITE, SPACE_SIGNATURE, addresses[1], words, 1'b1, status);
        ring.expect_status(status, STATUS_OK, "write the words to replace");

        // Time each request on a quiet ring, counted from the edge before its header is driven
        for (int k = 0; k < 2; k++) begin
            @(posedge ring_clk);
            #1;
            start_ring = ring_cycle;
            ring.transact(kinds[k], SPACE_SIGNATURE, addresses[k], words, 1'b1, status);
            ring.expect_status(status, STATUS_OK, {names[k], " on a quiet ring"});
            taken   = int'(ring_cycle - start_ring) - last_flit[k];
            span[k] = int'($ceil(real'(taken + 3) * ring_period / core_period));
            note($sformatf("%s of %0d words answered %0d ring cycles after its last flit, resets in %0d core cycles",
                           names[k], words, taken, span[k] + 1));
        end

        replies  = ring.replies;
        requests = 0;
        for (int k = 0; k < 2; k++) begin
            note($sformatf("core reset in each core cycle after the last flit of a %s", names[k]));
            whole[k]   = 0;
            refused[k] = 0;
            for (int offset = 0; offset <= span[k]; offset++) begin
                if (kinds[k] == KIND_WRITE) begin
                    for (int i = 0; i < words; i++) begin
                        fresh[i]             = random_next(random_state);
                        ring.write_buffer[i] = fresh[i];
                    end
                end

                // Send the request, reset the core, and read as soon as the reset ends
                where        = $sformatf("%s with a core reset %0d core cycles after its last flit", names[k],
                                         offset);
                request_done = 1'b0;
                @(posedge ring_clk);
                #1;
                fork
                    begin
                        ring.transact(kinds[k], SPACE_SIGNATURE, addresses[k], words, 1'b1, status);
                        answer       = ring.read_buffer;
                        request_done = 1'b1;
                    end
                    begin
                        wait_ring(last_flit[k]);
                        wait_core(offset);
                        #1;
                        pulse_core_reset(core_reset_ns);
                        wait (request_done);
                        ring.transact(KIND_READ, SPACE_SIGNATURE, addresses[1], words, 1'b1, next_status);
                    end
                join
                requests += 2;

                // Check the reply to the request
                if (status == STATUS_OK) begin
                    whole[k]++;
                end else if (status == STATUS_RESET) begin
                    refused[k]++;
                end else if (status != STATUS_NONE) begin
                    fail($sformatf("%s: status %0d", where, status));
                end
                for (int i = 0; i < words && kinds[k] == KIND_READ && status == STATUS_OK; i++) begin
                    if (answer[i] !== kept[i]) begin
                        fail($sformatf("%s: word %0d reads %08h, expected %08h", where, addresses[0] + i, answer[i],
                                       kept[i]));
                    end
                end

                // Check the read after the reset, and what the write left behind
                ring.expect_status(next_status, STATUS_OK, {"read as the reset ends, ", where});
                if (next_status != STATUS_OK) begin
                    continue;
                end
                written = 0;
                for (int i = 0; i < words; i++) begin
                    if (kinds[k] == KIND_WRITE && ring.read_buffer[i] === fresh[i] && written == i) begin
                        written++;
                    end else if (ring.read_buffer[i] !== current[i]) begin
                        fail($sformatf("%s: word %0d reads %08h, old %08h", where, addresses[1] + i,
                                       ring.read_buffer[i], current[i]));
                    end
                end
                if (kinds[k] == KIND_WRITE && status == STATUS_OK && written != words) begin
                    fail($sformatf("%s: answered ok with %0d of %0d words written", where, written, words));
                end
                for (int i = 0; i < words; i++) begin
                    current[i] = ring.read_buffer[i];
                end
            end
            note($sformatf("%ss answered whole %0d times, with status reset %0d times", names[k], whole[k],
                           refused[k]));
        end

        // Wait for any late second reply, which arrives as an unexpected packet
        wait_ring(100);
        if (ring.replies - replies != requests) begin
            fail($sformatf("%0d replies to %0d requests", ring.replies - replies, requests));
        end
        ring.check_register(REG_RING_ERR, 32'd0, "RING_ERR after the reset sweep");
    endtask

    // Both resets together, from a random state and in mid-traffic
    task automatic test_reset_both();
        int              c;
        int              status;
        longint unsigned base;

        // Run on noise with both resets high, so that the state is arbitrary, then reset both
        note("noise on every input before the first reset");
        checking   = 1'b0;
        noise      = 1'b1;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_core(600);
        @(posedge ring_clk);
        #1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        noise      = 1'b0;
        stripe.reset_pool();
        ring.clear();
        wear.forget_expected();
        #1;
        checking = 1'b1;
        note("both resets together");
        #((core_reset_ns > ring_reset_ns ? core_reset_ns : ring_reset_ns) - 1.0);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        next_sequence = 0;
        wait_ring(ring_settle_cycles);
        stripe.wait_credits(CREDIT_POOL, 200);
        stripe.check_pool("after both resets");
        ring.check_register(REG_ID, ID_VALUE, "ID after both resets");
        ring.check_register(REG_CONTROL, 32'd0, "CONTROL after both resets");
        ring.check_register(REG_STATUS, 32'd0, "STATUS after both resets");
        check_counters(16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, "after both resets");

        load_tables();
        c = find("workload");
        if (c < 0) begin
            return;
        end
        start_engine(c);
        split_profiles(c);
        base = core_cycle + 16;
        void'(send_profile(c, 0, base));
        void'(send_profile(c, 1, base + LINE_CYCLES));
        void'(send_profile(c, 2, base + 2 * LINE_CYCLES));
        void'(queue_profile(3, base + 3 * LINE_CYCLES));

        // Reset both in mid-profile, mid-record and mid-packet
        wait_until(base + 3 * LINE_CYCLES);
        while (!(wear.word_index >= 50 && wear.current_sequence == 1)) begin
            @(posedge core_clk);
        end
        note("both resets in mid-traffic");
        fork
            ring.transact(KIND_READ, SPACE_CALIBRATION, 10'd0, 16, 1'b0, status, 80);
            begin
                wait_ring(3);
                #1;
                core_rst_n = 1'b0;
                ring_rst_n = 1'b0;
                next_sequence = 0;
                #(core_reset_ns > ring_reset_ns ? core_reset_ns : ring_reset_ns);
                core_rst_n = 1'b1;
                ring_rst_n = 1'b1;
            end
        join
        if (wear.records_cut == 0) begin
            fail("both resets in mid-traffic cut no record");
        end
        wait_ring(ring_settle_cycles);
        ring.check_register(REG_ID, ID_VALUE, "ID after both resets in traffic");

        // Tables survive, so the profiles after the reset are checked without loading them again
        stripe.wait_idle(2 * LINE_CYCLES);
        start_engine(c);
        base = core_cycle + 16;
        void'(send_profile(c, 4, base));
        void'(send_profile(c, 5, base + LINE_CYCLES));
        wait_until(base + 4 * LINE_CYCLES);
        wear.check_all_arrived();
        stripe.check_pool("after both resets in traffic");
    endtask

    // First header taken after a ring reset
    // A read whose header is sampled at ring edge k after the release, counting the edges that
    // sample ring_rst_n high and with the slot before it idle, is lost for k up to 3 and answered
    // from k = 4 on.
    task automatic test_ring_release();
        int status;
        int first_taken;

        power_up();
        for (int round = 0; round < 3; round++) begin
            note($sformatf("read header at each of the first six ring edges after a ring reset, round %0d", round));
            first_taken = 0;
            for (int k = 1; k <= 6; k++) begin
                @(posedge ring_clk);
                #1;
                ring_rst_n = 1'b0;
                fork
                    // Queue the header in the cycle before the node samples it
                    begin
                        #1;
                        if (k > 1) begin
                            wait_ring(k - 1);
                            #1;
                        end
                        ring.transact(KIND_READ, SPACE_REGS, REG_ID, 1, k >= 4, status, 60);
                    end
                    begin
                        #(ring_reset_ns);
                        ring_rst_n = 1'b1;
                    end
                join

                if (status != STATUS_NONE && first_taken == 0) begin
                    first_taken = k;
                end
                if (k < 4 && status != STATUS_NONE) begin
                    fail($sformatf("read with its header at ring edge %0d after a ring reset answered, status %0d", k,
                                   status));
                end
                if (k >= 4) begin
                    ring.expect_status(status, STATUS_OK, $sformatf("read with its header at ring edge %0d", k));
                    if (status == STATUS_OK && ring.read_buffer[0] !== ID_VALUE) begin
                        fail($sformatf("ID reads %08h with the header at ring edge %0d", ring.read_buffer[0], k));
                    end
                end

                // Check that the node serves the next request after a lost one
                if (status == STATUS_NONE) begin
                    ring.check_register(REG_ID, ID_VALUE, $sformatf("ID after a read lost at ring edge %0d", k));
                end
            end
            note($sformatf("first header taken at ring edge %0d", first_taken));
        end

        // Flits ignored after a reset are not malformed packets
        ring.check_register(REG_RING_ERR, 32'd0, "RING_ERR after the lost reads");
    endtask

    // Own reply behind forwarded packets
    // A packet for another node that follows a read within three idle slots leaves ring_out before
    // the reply is ready, so the reply must wait for its end and then go out whole. Two packets one
    // idle slot apart keep the forward buffer busy, so the reply must follow both.
    task automatic test_reply_forward();
        logic [9:0]      addresses[7];
        logic [31:0]     masks[7];
        logic [31:0]     values[10];
        flit_list_t      first;
        flit_list_t      second;
        int              status;
        int              lengths[2];
        longint unsigned quiet[2];
        longint unsigned latency;
        longint unsigned lead;
        int unsigned     random_state;

        random_state = random_seed(run_seed, 51);
        power_up();

        // Give the settings random values so that a word out of place shows
        addresses = '{REG_THRESHOLD, REG_SPACING, REG_N_MIN, REG_NOMINAL, REG_SEARCH_BASE, REG_PIVOT_MIN,
                      REG_DIST_ORIGIN};
        masks     = '{32'h0000_00FF, 32'h0000_FFFF, 32'h0000_01FF, 32'hFFFF_FFFF, 32'h0000_01FF,
                      32'h0000_FFFF, 32'hFFFF_FFFF};
        values[REG_ID]      = ID_VALUE;
        values[REG_CONTROL] = 32'd0;
        values[REG_STATUS]  = 32'd0;
        for (int i = 0; i < 7; i++) begin
            values[addresses[i]] = random_next(random_state) & masks[i];
            ring.write_word(SPACE_REGS, addresses[i], values[addresses[i]], STATUS_OK);
        end

        // Measure the reply time of a single read and a ten-word burst on a quiet ring
        lengths = '{1, 10};
        for (int n = 0; n < 2; n++) begin
            quiet[n] = 0;
            for (int trial = 0; trial < 4; trial++) begin
                @(posedge ring_clk);
                #1;
                ring.transact(KIND_READ, SPACE_REGS, REG_ID, lengths[n], 1'b1, status);
                check_settings_reply(status, lengths[n], values, "quiet read");
                latency = ring.reply_cycle - ring.request_end_cycle;
                if (trial == 0 || latency < quiet[n]) begin
                    quiet[n] = latency;
                end
            end
            note($sformatf("reply to a %0d-word read starts %0d core cycles after the request on a quiet ring",
                           lengths[n], quiet[n]));
        end

        // One long packet one to three idle slots behind the read
        for (int n = 0; n < 2; n++) begin
            for (int gap = 1; gap <= 3; gap++) begin
                note($sformatf("%0d-word read, then a 34-flit packet after %0d idle slots", lengths[n], gap));
                first = foreign_write(random_state);
                @(posedge ring_clk);
                #1;
                fork
                    ring.transact(KIND_READ, SPACE_REGS, REG_ID, lengths[n], 1'b1, status);
                    begin
                        wait_ring(1);
                        ring.queue_idle(gap - 1);
                        ring.send_foreign(first);
                    end
                join
                ring.wait_forwarded(100);
                check_settings_reply(status, lengths[n], values, $sformatf("read %0d idle slots before a packet",
                                                                           gap));
                lead = ring.forward_cycle - ring.request_end_cycle;
                note($sformatf("packet out %0d and reply out %0d core cycles after the request", lead,
                               ring.reply_cycle - ring.request_end_cycle));
                if (lead >= quiet[n]) begin
                    fail($sformatf("forwarded packet out %0d core cycles after the request, not before the reply",
                                   lead));
                end
                if (status == STATUS_OK && ring.reply_cycle <= ring.forward_cycle) begin
                    fail($sformatf("reply at core cycle %0d ahead of the packet forwarded from core cycle %0d",
                                   ring.reply_cycle, ring.forward_cycle));
                end
            end
        end

        // Two long packets one idle slot apart
        note("10-word read, then two 34-flit packets one idle slot apart");
        first  = foreign_write(random_state);
        second = foreign_write(random_state);
        @(posedge ring_clk);
        #1;
        fork
            ring.transact(KIND_READ, SPACE_REGS, REG_ID, 10, 1'b1, status);
            begin
                wait_ring(1);
                ring.send_foreign(first);
                ring.send_foreign(second);
            end
        join
        ring.wait_forwarded(200);
        check_settings_reply(status, 10, values, "read before two packets");
        if (status == STATUS_OK && ring.reply_cycle <= ring.forward_cycle) begin
            fail($sformatf("reply at core cycle %0d ahead of the second packet, forwarded from core cycle %0d",
                           ring.reply_cycle, ring.forward_cycle));
        end
        note($sformatf("%0d foreign packets passed through", ring.forwarded));
    endtask

    // Build a 16-word write to node 9, 34 flits
    function automatic flit_list_t foreign_write(inout int unsigned random_state);
        flit_list_t flits;
        flits.push_back(request_header(KIND_WRITE, 4'd9, 4'(random_next(random_state)), 16));
        flits.push_back(address_flit(SPACE_REGS, 10'(random_next(random_state))));
        for (int i = 0; i < 32; i++) begin
            flits.push_back(16'(random_next(random_state)));
        end
        return flits;
    endfunction

    // Check a burst read of the registers from ID on
    function automatic void check_settings_reply(int status, int words, logic [31:0] values[10], string where);
        ring.expect_status(status, STATUS_OK, where);
        for (int i = 0; i < words && status == STATUS_OK; i++) begin
            if (ring.read_buffer[i] !== values[i]) begin
                fail($sformatf("%s: register %03h reads %08h, expected %08h", where, 10'(i), ring.read_buffer[i],
                               values[i]));
            end
        end
    endfunction

    // Control outputs known from the first edge after the reset pins fall
    // The design runs unreset for a while first, so that a simulator in four states starts the
    // reset from unknown registers.
    task automatic test_xcheck();
        int edges;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        checking   = 1'b0;
        wait_core(20);
        @(posedge ring_clk);
        #1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        checking   = 1'b1;
        edges      = 0;
        fork
            begin
                while (edges < 400) begin
                    @(posedge core_clk);
                    edges++;
                    if ($isunknown(stripe_credit) || $isunknown(wear_valid)) begin
                        fail($sformatf("stripe_credit %b, wear_valid %b at core edge %0d after the reset pin fell",
                                       stripe_credit, wear_valid, edges));
                    end
                end
            end
            begin
                while (edges < 400) begin
                    @(posedge ring_clk);
                    if ($isunknown(ring_out_valid)) begin
                        fail("ring_out_valid unknown after the reset pin fell");
                    end
                end
            end
            begin
                #(core_reset_ns);
                @(posedge ring_clk);
                #1;
                core_rst_n = 1'b1;
                ring_rst_n = 1'b1;
                wait_ring(ring_settle_cycles);
                stripe.wait_credits(CREDIT_POOL, 200);
                ring.check_register(REG_ID, ID_VALUE, "ID");
                ring.check_register(REG_STATUS, 32'd0, "STATUS");
            end
        join
    endtask

    // Run one test under a watchdog that counts from its start
    task automatic run_test(input string name);
        longint unsigned budget;
        run_name = $sformatf("%s/%0d", name, run_seed);
        case (name)
            "edges": begin
                budget = 100000;
                for (int k = 0; k < case_count; k++) begin
                    budget += run_length(k) + 4000;
                end
            end
            "reset_cdc":                     budget = 300000;
            "xcheck":                        budget = 20000;
            "ring_release", "reply_forward": budget = 40000;
            "reset_request":                 budget = 100000;
            "grid_low":                      budget = 120000;
            default:                         budget = 200000;
        endcase
        watchdog_cycles = core_cycle + budget;
        note($sformatf("test %s", name));

        case (name)
            "workload":      test_workload();
            "ring":          test_ring();
            "backpressure":  test_backpressure();
            "wear_hold_status": test_wear_hold_status();
            "wear_hold_stream": test_wear_hold_stream();
            "edges":         test_edges();
            "late":          test_late();
            "reset_core":    test_reset_core();
            "reset_ring":    test_reset_ring();
            "reset_cdc":     test_reset_cdc();
            "reset_both":    test_reset_both();
            "ring_release":  test_ring_release();
            "reply_forward": test_reply_forward();
            "reset_request": test_reset_request();
            "grid_low":      test_grid_low();
            "spacing_write": test_spacing_write();
            "xcheck":        test_xcheck();
            default:         fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // Run selection

    initial begin
        int  seed;
        real phase;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 11.111;
        end
        if (!$value$plusargs("ring_ns=%f", ring_period)) begin
            ring_period = 40.0;
        end
        if (!$value$plusargs("cases=%s", directory)) begin
            directory = "tests/cases";
        end

        // Round the core reset up to whole core cycles
        core_reset_cycles = int'($ceil(core_reset_min_ns / core_period - 1.0e-6));
        core_reset_ns = real'(core_reset_cycles) * core_period;
        ring_reset_ns = ring_period;
        run_seed = seed;
        run_name = $sformatf("%s/%0d", test_name, seed);
        stripe.settle_cycles = core_settle_cycles;
        phase = real'(random_seed(seed, 1) % 37) + 0.5;

        fork
            forever begin
                #(core_period / 2.0);
                core_clk = ~core_clk;
            end
            begin
                #(phase);
                forever begin
                    #(ring_period / 2.0);
                    ring_clk = ~ring_clk;
                end
            end
        join_none

        load();
        if (!loaded) begin
            fail("test cases could not be loaded");
            finish_run();
        end
        note($sformatf("%0d test cases, core clock %0.3f ns, ring clock %0.2f ns", case_count, core_period,
                       ring_period));
        note($sformatf("core reset %0.3f ns (%0d core cycles, minimum %0.1f ns), ring reset %0.2f ns (one ring cycle)",
                       core_reset_ns, core_reset_cycles, core_reset_min_ns, ring_reset_ns));

        // A second test may follow in the same simulation, from its own power-up
        run_test(test_name);
        if ($value$plusargs("then=%s", next_test)) begin
            run_test(next_test);
        end
        finish_run();
    end

endmodule
