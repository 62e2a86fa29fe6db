// Stripe link driver
module rpe_tb_stripe_driver
    import rpe_tb_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        stripe_valid,
    output logic [10:0] stripe_column,
    output logic [15:0] stripe_row,
    output logic [7:0]  stripe_intensity,
    input  logic        stripe_credit
);

    // Core cycles after core_rst_n rises in which a point may still be lost, from the specification
    int settle_cycles = 2;

    // Points waiting for their edge, {column, row, intensity}
    longint unsigned arrival_queue[$];
    logic [34:0]     point_queue[$];

    // Credit accounting
    int              credits = 0;
    int              expected_pool = 0;
    int              initial_credits = 0;
    int              initial_due = 0;
    longint unsigned initial_edges[$];
    bit              recovering = 1'b0;
    longint unsigned outstanding[$];
    longint unsigned reset_rise_edge = 0;
    logic            reset_sample = 1'b0;
    bit              sent_previous = 1'b0;
    int unsigned     points_sent = 0;
    int unsigned     credit_pulses = 0;
    int unsigned     points_lost = 0;
    int unsigned     late_points = 0;
    int unsigned     stalled_points = 0;
    int unsigned     credit_errors = 0;
    int unsigned     noise_random = 7;

    initial begin
        stripe_valid     = 1'b0;
        stripe_column    = '0;
        stripe_row       = '0;
        stripe_intensity = '0;
    end

    // Lose the credits of points in flight, and initial credits not yet returned, when the core
    // reset asserts
    always @(negedge core_rst_n) begin
        expected_pool -= outstanding.size() + initial_due;
        outstanding.delete();
        initial_due = 0;
        recovering  = 1'b1;
    end

    // Drive noise or the scheduled points
    always @(posedge core_clk) begin
        if (noise) begin
            stripe_valid     <= random_below(noise_random, 2) == 0;
            stripe_column    <= 11'(random_next(noise_random));
            stripe_row       <= 16'(random_next(noise_random));
            stripe_intensity <= 8'(random_next(noise_random));
            sent_previous    = 1'b0;
        end else if (checking) begin
            drive_link();
        end else begin
            stripe_valid  <= 1'b0;
            sent_previous = 1'b0;
        end
    end

    // Count credits and drive points
    // Credits are matched to the oldest point still waiting, and a credit with no point waiting is
    // taken as one of the initial credits. A point that finds no credit is an error, except after a
    // core reset took credits away and before the eight initial credits are back.
    task automatic drive_link();
        logic [34:0] point;

        if (core_rst_n === 1'b1 && reset_sample !== 1'b1) begin
            reset_rise_edge = core_cycle;
            initial_credits = 0;
            initial_due     = CREDIT_POOL;
            expected_pool  += CREDIT_POOL;
        end
        reset_sample = core_rst_n;

        if (sent_previous) begin
            sent_previous = 1'b0;
            if (core_rst_n !== 1'b1 || core_cycle < reset_rise_edge + settle_cycles) begin
                points_lost++;
                expected_pool--;
            end else begin
                outstanding.push_back(core_cycle);
            end
        end

        if (core_rst_n === 1'b1 && $isunknown(stripe_credit)) begin
            fail("stripe_credit unknown");
        end
        if (core_rst_n === 1'b0 && stripe_credit === 1'b1) begin
            fail("stripe_credit high during a core reset");
        end

        if (stripe_credit === 1'b1 && core_rst_n === 1'b1) begin
            credits++;
            credit_pulses++;
            if (outstanding.size() > 0) begin
                void'(outstanding.pop_front());
            end else begin
                initial_credits++;
                initial_edges.push_back(core_cycle);
                if (initial_credits > CREDIT_POOL) begin
                    fail($sformatf("credit %0d with no point waiting after the core reset", initial_credits));
                end else begin
                    initial_due--;
                end
                if (initial_credits == CREDIT_POOL) begin
                    recovering = 1'b0;
                end
            end
        end

        if (outstanding.size() > 0 && core_cycle >= outstanding[0] + CREDIT_LIMIT) begin
            credit_errors++;
            fail($sformatf("no credit for the point that arrived at edge %0d within %0d cycles",
                           outstanding[0], CREDIT_LIMIT));
            void'(outstanding.pop_front());
            expected_pool--;
        end

        if (arrival_queue.size() > 0 && arrival_queue[0] <= core_cycle + 1) begin
            if (credits > 0) begin
                point = point_queue.pop_front();
                void'(arrival_queue.pop_front());
                credits--;
                points_sent++;
                sent_previous    = 1'b1;
                stripe_valid     <= 1'b1;
                stripe_column    <= point[34:24];
                stripe_row       <= point[23:8];
                stripe_intensity <= point[7:0];
            end else begin
                if (arrival_queue[0] == core_cycle + 1) begin
                    if (recovering) begin
                        stalled_points++;
                    end else begin
                        late_points++;
                        if (late_points <= 4) begin
                            fail($sformatf("no credit held for the point due at edge %0d", arrival_queue[0]));
                        end
                    end
                end
                stripe_valid <= 1'b0;
            end
        end else begin
            stripe_valid <= 1'b0;
        end
    endtask

    // Schedule a point for a capture edge
    function automatic void queue_point(longint unsigned edge_number, logic [10:0] column, logic [15:0] row,
                                        logic [7:0] intensity);
        if (arrival_queue.size() > 0 && arrival_queue[arrival_queue.size() - 1] >= edge_number) begin
            fail($sformatf("points scheduled out of order at edge %0d", edge_number));
        end
        arrival_queue.push_back(edge_number);
        point_queue.push_back({column, row, intensity});
    endfunction

    function automatic bit idle();
        return arrival_queue.size() == 0 && outstanding.size() == 0 && !sent_previous;
    endfunction

    // Start again with no credits, as a front end reset with the engine does
    function automatic void reset_pool();
        credits       = 0;
        expected_pool = 0;
        initial_due   = 0;
        outstanding.delete();
        flush();
    endfunction

    // Drop every point not yet sent
    function automatic void flush();
        arrival_queue.delete();
        point_queue.delete();
    endfunction

    // Wait for the schedule to empty and the credits to come home
    task automatic wait_idle(input int limit);
        int waited;
        waited = 0;
        while (!idle() && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        if (!idle()) begin
            fail($sformatf("stripe driver still holds %0d points after %0d cycles", arrival_queue.size(), limit));
        end
    endtask

    // Wait for the initial credits after a core reset
    task automatic wait_credits(input int count, input int limit);
        int waited;
        waited = 0;
        while (credits < count && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        if (credits < count) begin
            fail($sformatf("%0d credits held after %0d cycles, expected %0d", credits, limit, count));
        end
    endtask

    // Compare the credits held with the pool that the specification gives
    task automatic check_pool(input string where);
        wait_idle(20 * COLUMNS);
        repeat (CREDIT_POOL + 4) @(posedge core_clk);
        if (credits != expected_pool) begin
            fail($sformatf("%s: %0d credits held, expected %0d", where, credits, expected_pool));
        end
    endtask

endmodule
