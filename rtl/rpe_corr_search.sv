// Correlation search
module rpe_corr_search
    import rpe_pkg::*;
#(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        lanes_clk,
    input  logic        rst_n,
    input  settings_t   settings,
    input  logic        run,

    input  logic        search_start,
    input  logic [8:0]  search_n_valid,

    output logic        prof_rd_en,
    output logic [8:0]  prof_rd_addr,
    input  logic [31:0] prof_rd_data,
    output logic        sig_rd_en,
    output logic [8:0]  sig_rd_addr,
    input  logic [31:0] sig_rd_data,

    output logic        lanes_enable,
    output logic        search_done,
    output logic [8:0]  o_star,
    output logic [15:0] theta0,
    output logic        few_points
);

    localparam int PASSES = 8;
    localparam int CANDIDATES = PASSES * LANES;
    localparam int DIVIDE_STEPS = 24;

    // Track the search and the window priming
    // The primed window is dropped while the engine is stopped, because the signature table may
    // then be written.
    logic       busy;
    logic       priming;
    logic       primed;
    logic       pending;
    logic [8:0] primed_base;
    logic [8:0] start_base;
    logic [8:0] target_base;
    logic [8:0] base;
    logic [8:0] n_valid;
    logic [3:0] prime_count;
    logic       too_few;
    logic       ready;
    logic       accept_start;
    logic       prime_start;
    logic       prime_end;
    logic       run_start;
    logic       divide_done;

    // Hold a start that finds the window unprimed until the priming ends
    assign too_few      = (search_n_valid < 9'd3) || (search_n_valid < settings.n_min);
    assign target_base  = pending ? start_base : settings.search_base;
    assign ready        = primed && primed_base == target_base;
    assign accept_start = search_start && !busy && !pending && !too_few;
    assign run_start    = !busy && ready && (accept_start || pending);
    assign prime_start  = !busy && !priming && !ready && (run || accept_start || pending);
    assign prime_end    = priming && prime_count == 4'(LANES + 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy    <= 1'b0;
            priming <= 1'b0;
            primed  <= 1'b0;
            pending <= 1'b0;
        end else begin
            if (run_start) begin
                busy <= 1'b1;
            end else if (divide_done) begin
                busy <= 1'b0;
            end

            if (prime_start) begin
                priming <= 1'b1;
            end else if (prime_end) begin
                priming <= 1'b0;
            end

            if (run_start || prime_start || (!run && !busy && !priming)) begin
                primed <= 1'b0;
            end else if (prime_end) begin
                primed <= 1'b1;
            end

            if (run_start) begin
                pending <= 1'b0;
            end else if (accept_start) begin
                pending <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (prime_start) begin
            primed_base <= target_base;
        end
        if (accept_start) begin
            n_valid    <= search_n_valid;
            start_base <= settings.search_base;
        end
        if (run_start) begin
            base <= primed_base;
        end
    end

    always_ff @(posedge clk) begin
        if (prime_start) begin
            prime_count <= 4'd0;
        end else if (priming) begin
            prime_count <= prime_count + 4'd1;
        end
    end

    // Step through the profile slots
    // Slot 2048 reads nothing and only flushes the last pass out of the lanes.
    logic       slot_active;
    logic [7:0] slot_k;
    logic [3:0] slot_pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
        end else if (run_start) begin
            slot_active <= 1'b1;
        end else if (slot_pass == 4'(PASSES)) begin
            slot_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!slot_active) begin
            slot_k    <= 8'd0;
            slot_pass <= 4'd0;
        end else begin
            slot_k <= slot_k + 8'd1;
            if (slot_k == 8'd255) begin
                slot_pass <= slot_pass + 4'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prof_rd_en <= 1'b0;
        end else begin
            prof_rd_en <= slot_active && slot_pass != 4'(PASSES);
        end
    end

    always_ff @(posedge clk) begin
        prof_rd_addr <= {1'b1, slot_k};
    end

    // Delay the step control to meet the read data
    typedef struct packed {
        logic active;
        logic first;
        logic valid;
        logic copy;
        logic last;
        logic transfer;
        logic flush;
    } step_t;

    step_t step_pipe [5];
    step_t slot_step;

    assign slot_step.active   = slot_active;
    assign slot_step.first    = slot_active && slot_k == 8'd0;
    assign slot_step.valid    = slot_active && slot_pass != 4'(PASSES) && {1'b0, slot_k} < n_valid;
    assign slot_step.copy     = slot_active && slot_k == 8'(LANES);
    assign slot_step.last     = slot_active && slot_k == 8'd255;
    assign slot_step.transfer = slot_active && slot_k == 8'd0 && slot_pass != 4'd0;
    assign slot_step.flush    = slot_active && slot_pass == 4'(PASSES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 5; stage++) begin
                step_pipe[stage] <= '0;
            end
        end else begin
            step_pipe[0] <= slot_step;
            for (int stage = 1; stage < 5; stage++) begin
                step_pipe[stage] <= step_pipe[stage-1];
            end
        end
    end

    step_t step;

    assign step = step_pipe[4];

    // Read the signature
    // A pass read goes out three cycles after its profile slot, so that its sample shifts in at
    // the end of the step.
    logic [8:0] sig_pass_base;
    logic [7:0] sig_k;
    logic       pass_read;

    assign pass_read = step_pipe[1].active && !step_pipe[1].flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sig_rd_en <= 1'b0;
        end else begin
            sig_rd_en <= prime_start || (priming && prime_count < 4'(LANES - 1)) || pass_read;
        end
    end

    always_ff @(posedge clk) begin
        if (prime_start) begin
            sig_rd_addr <= target_base;
        end else if (priming) begin
            sig_rd_addr <= sig_rd_addr + 9'd1;
        end else if (pass_read) begin
            sig_rd_addr <= sig_pass_base + {1'b0, sig_k};
        end
    end

    always_ff @(posedge clk) begin
        if (run_start) begin
            sig_pass_base <= primed_base + 9'(LANES);
            sig_k         <= 8'd0;
        end else if (pass_read) begin
            sig_k <= sig_k + 8'd1;
            if (sig_k == 8'd255) begin
                sig_pass_base <= sig_pass_base + 9'(LANES);
            end
        end
    end

    // Capture the measured target
    logic [15:0] step_angle;
    logic [7:0]  step_curvature;

    always_ff @(posedge clk) begin
        step_angle     <= prof_rd_data[31:16];
        step_curvature <= step_pipe[3].valid ? prof_rd_data[15:8] : 8'd0;
    end

    // Shift the signature window
    logic [1:0]  sig_data_pipe;
    logic [23:0] window [LANES];
    logic [23:0] next_window [LANES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sig_data_pipe <= 2'b00;
        end else begin
            sig_data_pipe <= {sig_data_pipe[0], sig_rd_en};
        end
    end

    always_ff @(posedge clk) begin
        if (step.last) begin
            window <= next_window;
        end else if (sig_data_pipe[1]) begin
            for (int lane = 0; lane < LANES - 1; lane++) begin
                window[lane] <= window[lane+1];
            end
            window[LANES-1] <= sig_rd_data[31:8];
        end
    end

    always_ff @(posedge clk) begin
        if (step.copy) begin
            next_window <= window;
        end
    end

    // Enable the lane clock from the first step to the flush
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_enable <= 1'b0;
        end else begin
            lanes_enable <= step_pipe[3].active || step.active;
        end
    end

    // Build the lanes
    logic [23:0] curvature_sum [LANES];
    logic [23:0] angle_sum [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        rpe_corr_lane u_lane (
            .clk                 (lanes_clk),
            .step_first          (step.first),
            .step_valid          (step.valid),
            .measured_angle      (step_angle),
            .measured_curvature  (step_curvature),
            .signature_angle     (window[lane][23:8]),
            .signature_curvature (window[lane][7:0]),
            .curvature_sum       (curvature_sum[lane]),
            .angle_sum           (angle_sum[lane])
        );
    end

    // Scan the lane results after each pass
    logic [1:0] transfer_pipe;
    logic       scan_active;
    logic [3:0] scan_lane;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_pipe <= 2'b00;
        end else begin
            transfer_pipe <= {transfer_pipe[0], step.active && step.transfer};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_active <= 1'b0;
        end else if (transfer_pipe[1]) begin
            scan_active <= 1'b1;
        end else if (scan_lane == 4'(LANES - 1)) begin
            scan_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!scan_active) begin
            scan_lane <= 4'd0;
        end else begin
            scan_lane <= scan_lane + 4'd1;
        end
    end

    // Select one candidate a cycle
    logic        candidate_valid;
    logic [23:0] candidate_curvature;
    logic [23:0] candidate_angle;
    logic [6:0]  candidate_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= scan_active;
        end
    end

    // Select the scanned lane by compare, so no index reads past the last lane
    logic [23:0] scanned_curvature;
    logic [23:0] scanned_angle;

    always_comb begin
        scanned_curvature = curvature_sum[0];
        scanned_angle     = angle_sum[0];
        for (int lane = 1; lane < LANES; lane++) begin
            if (scan_lane == 4'(lane)) begin
                scanned_curvature = curvature_sum[lane];
                scanned_angle     = angle_sum[lane];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (scan_active) begin
            candidate_curvature <= scanned_curvature;
            candidate_angle     <= scanned_angle;
        end
    end

    always_ff @(posedge clk) begin
        if (run_start) begin
            candidate_index <= 7'd0;
        end else if (candidate_valid) begin
            candidate_index <= candidate_index + 7'd1;
        end
    end

    // Keep the best candidate
    // Candidates arrive in offset order, and a strict comparison keeps the first of a tie.
    logic [23:0] best_curvature;
    logic [23:0] best_angle;
    logic [6:0]  best_index;
    logic        last_candidate;
    logic        divide_load;

    assign last_candidate = candidate_valid && candidate_index == 7'(CANDIDATES - 1);

    always_ff @(posedge clk) begin
        if (candidate_valid) begin
            if (candidate_index == 7'd0 || $signed(candidate_curvature) > $signed(best_curvature)) begin
                best_curvature <= candidate_curvature;
                best_angle     <= candidate_angle;
                best_index     <= candidate_index;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_load <= 1'b0;
        end else begin
            divide_load <= last_candidate;
        end
    end

    // Divide the angle sum by n_valid
    // The quotient always fits 16 bits, because every summed term does.
    logic        divide_active;
    logic [4:0]  divide_count;
    logic [23:0] divide_value;
    logic [8:0]  divide_remainder;
    logic        divide_negative;
    logic [9:0]  divide_trial;

    assign divide_trial = {divide_remainder, divide_value[23]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_active <= 1'b0;
        end else if (divide_load) begin
            divide_active <= 1'b1;
        end else if (divide_count == 5'(DIVIDE_STEPS - 1)) begin
            divide_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (divide_load) begin
            divide_value     <= best_angle[23] ? 24'd0 - best_angle : best_angle;
            divide_negative  <= best_angle[23];
            divide_remainder <= 9'd0;
            divide_count     <= 5'd0;
        end else if (divide_active) begin
            divide_count <= divide_count + 5'd1;
            if (divide_trial >= {1'b0, n_valid}) begin
                divide_remainder <= 9'(divide_trial - {1'b0, n_valid});
                divide_value     <= {divide_value[22:0], 1'b1};
            end else begin
                divide_remainder <= divide_trial[8:0];
                divide_value     <= {divide_value[22:0], 1'b0};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_done <= 1'b0;
        end else begin
            divide_done <= divide_active && divide_count == 5'(DIVIDE_STEPS - 1);
        end
    end

    // Register the results
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_done <= 1'b0;
            o_star      <= 9'd0;
            theta0      <= 16'd0;
            few_points  <= 1'b0;
        end else if (search_start && !busy && !pending && too_few) begin
            search_done <= 1'b1;
            o_star      <= settings.search_base;
            theta0      <= 16'd0;
            few_points  <= 1'b1;
        end else if (divide_done) begin
            search_done <= 1'b1;
            o_star      <= base + {2'b00, best_index};
            theta0      <= divide_negative ? 16'd0 - divide_value[15:0] : divide_value[15:0];
            few_points  <= 1'b0;
        end else begin
            search_done <= 1'b0;
        end
    end

endmodule
