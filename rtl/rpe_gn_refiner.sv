// Gauss-Newton refiner
module rpe_gn_refiner
    import rpe_pkg::*;
(
    input  logic        clk,
    input  logic        refiner_clk,
    input  logic        rst_n,
    input  settings_t   settings,

    input  logic        refine_start,
    input  logic [8:0]  refine_n_valid,
    input  logic [8:0]  refine_o_star,
    input  logic [15:0] refine_theta0,
    input  logic [5:0]  refine_seq,
    input  logic [5:0]  refine_flags,

    output logic        prof_rd_en,
    output logic [8:0]  prof_rd_addr,
    input  logic [31:0] prof_rd_data,

    output logic        dist_even_p0_en,
    output logic [8:0]  dist_even_p0_addr,
    input  logic [31:0] dist_even_p0_rdata,
    output logic        dist_even_p1_en,
    output logic [8:0]  dist_even_p1_addr,
    input  logic [31:0] dist_even_p1_rdata,
    output logic        dist_odd_p0_en,
    output logic [8:0]  dist_odd_p0_addr,
    input  logic [31:0] dist_odd_p0_rdata,
    output logic        dist_odd_p1_en,
    output logic [8:0]  dist_odd_p1_addr,
    input  logic [31:0] dist_odd_p1_rdata,

    output logic        rec_valid,
    output logic [31:0] rec_data,
    input  logic        rec_ready,
    output logic        refiner_enable
);

    localparam int FIRST_LAUNCH  = 14;
    localparam int NEXT_LAUNCH   = 1;
    localparam int FIFO_DEPTH    = 20;
    localparam int LAST_STAGE    = 19;
    localparam int STAGE_GRID    = 9;
    localparam int STAGE_WORD    = 16;
    localparam logic [17:0] GRID_SPAN = 18'd15872;

    // Refine control
    logic        accept;
    logic        busy;
    logic        few_mode;
    logic        finish;
    logic        pose_load;
    logic        launch_event;
    logic        offset_load;
    logic        sincos_start;
    logic [3:0]  launch_timer;
    logic [2:0]  pass;
    logic        check_pass;
    logic        record_pass;
    logic        issue_active;
    logic        issue;
    logic [8:0]  issue_count;
    logic [4:0]  reserved;
    logic        solver_start;
    logic        solver_done;
    logic        solver_singular;
    logic [2:0]  solver_step_valid;
    logic        accumulate_fresh;
    logic        accumulate;

    logic [LAST_STAGE:0] tag_valid;

    logic [8:0]  n_valid;
    logic [8:0]  o_star;
    logic [15:0] theta0;
    logic [5:0]  seq;
    logic [3:0]  flags_in;
    logic        singular_flag;
    logic        off_grid_flag;
    logic [8:0]  valid_count;

    assign accept       = refine_start && !busy;
    assign launch_event = (pose_load && !few_mode) || solver_done;
    assign check_pass   = (pass == 3'd5);
    assign record_pass  = (pass == 3'd6);
    assign issue        = issue_active && (!record_pass || reserved < 5'(FIFO_DEPTH));
    assign accumulate   = tag_valid[LAST_STAGE] && !record_pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy           <= 1'b0;
            refiner_enable <= 1'b0;
            few_mode       <= 1'b0;
            pose_load      <= 1'b0;
        end else begin
            pose_load <= accept;
            if (accept) begin
                busy           <= 1'b1;
                refiner_enable <= 1'b1;
                few_mode       <= refine_flags[FLAG_FEW_POINTS];
            end else if (finish) begin
                busy           <= 1'b0;
                refiner_enable <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            n_valid  <= refine_n_valid;
            o_star   <= refine_o_star;
            theta0   <= refine_theta0;
            seq      <= refine_seq;
            flags_in <= refine_flags[3:0];
        end
    end

    // Start sine and cosine with the first pose and after each theta step. Issue the first
    // pass's first target 15 cycles after the pose load, so that its point meets the new values
    // at the pose multipliers. A later pass issues right after its solve, because the theta step
    // comes 20 cycles before the solve ends and its sine and cosine are ready by then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass         <= '0;
            offset_load  <= 1'b0;
            sincos_start <= 1'b0;
            launch_timer <= '0;
            issue_active <= 1'b0;
            issue_count  <= '0;
        end else begin
            offset_load  <= launch_event;
            sincos_start <= (pose_load && !few_mode) || solver_step_valid[2];
            if (accept) begin
                pass <= 3'd1;
            end else if (solver_done) begin
                pass <= pass + 3'd1;
            end

            if (launch_event) begin
                launch_timer <= solver_done ? 4'(NEXT_LAUNCH) : 4'(FIRST_LAUNCH);
            end else if (launch_timer != '0) begin
                launch_timer <= launch_timer - 4'd1;
            end

            if (launch_timer == 4'd1) begin
                issue_active <= 1'b1;
                issue_count  <= '0;
            end else if (issue) begin
                issue_count <= issue_count + 9'd1;
                if (issue_count == 9'(TARGETS - 1)) begin
                    issue_active <= 1'b0;
                end
            end
        end
    end

    // Profile buffer reads and the stage tags that follow each target
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prof_rd_en       <= 1'b0;
            tag_valid        <= '0;
            solver_start     <= 1'b0;
            accumulate_fresh <= 1'b0;
        end else begin
            prof_rd_en   <= issue;
            tag_valid    <= {tag_valid[LAST_STAGE-1:0], issue};
            // Start the solve with a pass's last target. An iteration pass issues without gaps,
            // so its last target is the only one with an empty slot behind it.
            solver_start <= tag_valid[LAST_STAGE] && !tag_valid[LAST_STAGE-1] && !record_pass;
            if (launch_event) begin
                accumulate_fresh <= 1'b1;
            end else if (accumulate) begin
                accumulate_fresh <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            prof_rd_addr <= issue_count;
        end
    end

    // Pose
    logic signed [15:0] ty;
    logic signed [15:0] tz;
    logic [15:0]        theta;
    logic signed [16:0] offset_y;
    logic signed [16:0] offset_z;
    logic signed [15:0] cos;
    logic signed [15:0] sin;
    logic signed [15:0] step;
    logic signed [16:0] translation_next;
    logic signed [15:0] translation_saturated;

    // Take each step as the solver sends it: theta first, then ty and tz
    assign translation_next      = 17'(solver_step_valid[1] ? tz : ty) - 17'(step);
    assign translation_saturated = (translation_next > 17'sd32767) ? 16'sd32767
                                 : (translation_next < -17'sd32768) ? -16'sd32768 : 16'(translation_next);

    // Saturate the translation, and let theta wrap
    always_ff @(posedge refiner_clk) begin
        if (pose_load) begin
            ty    <= settings.nominal_ty;
            tz    <= settings.nominal_tz;
            theta <= few_mode ? 16'd0 : theta0;
        end else begin
            if (solver_step_valid[0]) begin
                ty <= translation_saturated;
            end
            if (solver_step_valid[1]) begin
                tz <= translation_saturated;
            end
            if (solver_step_valid[2]) begin
                theta <= theta - step;
            end
        end
    end

    always_ff @(posedge refiner_clk) begin
        if (offset_load) begin
            offset_y <= 17'(ty) - 17'($signed(settings.dist_origin_y));
            offset_z <= 17'(tz) - 17'($signed(settings.dist_origin_z));
        end
    end

    rpe_gn_sincos u_sincos (
        .clk   (refiner_clk),
        .start (sincos_start),
        .angle (theta),
        .cos   (cos),
        .sin   (sin)
    );

    // Point capture
    logic               eligible_q [STAGE_WORD+1];
    logic signed [15:0] point_y;
    logic signed [15:0] point_z;
    logic signed [16:0] point_sum;

    always_ff @(posedge refiner_clk) begin
        eligible_q[0] <= issue_count < n_valid;
        for (int s = 1; s <= STAGE_WORD; s++) begin
            eligible_q[s] <= eligible_q[s-1];
        end
    end

    always_ff @(posedge refiner_clk) begin
        point_y   <= prof_rd_data[31:16];
        point_z   <= prof_rd_data[15:0];
        point_sum <= 17'($signed(prof_rd_data[31:16])) + 17'($signed(prof_rd_data[15:0]));
    end

    // Pose multipliers.
    // The rotation takes three products instead of four:
    // cos py - sin pz = cos (py + pz) - pz (cos + sin) and
    // sin py + cos pz = cos (py + pz) + py (sin - cos).
    logic signed [16:0] cos_plus_sin;
    logic signed [16:0] sin_minus_cos;
    logic signed [32:0] common_product;
    logic signed [32:0] y_product;
    logic signed [32:0] z_product;

    always_ff @(posedge refiner_clk) begin
        cos_plus_sin  <= 17'(cos) + 17'(sin);
        sin_minus_cos <= 17'(sin) - 17'(cos);
    end

    rpe_gn_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_pose_common (
        .clk     (refiner_clk),
        .a       (point_sum),
        .b       (cos),
        .product (common_product)
    );

    rpe_gn_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_pose_y (
        .clk     (refiner_clk),
        .a       (sin_minus_cos),
        .b       (point_y),
        .product (y_product)
    );

    rpe_gn_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_pose_z (
        .clk     (refiner_clk),
        .a       (cos_plus_sin),
        .b       (point_z),
        .product (z_product)
    );

    // Rotated point
    logic signed [32:0] rotated_y_sum;
    logic signed [32:0] rotated_z_sum;
    logic signed [16:0] rotated_y;
    logic signed [16:0] rotated_z;

    assign rotated_y_sum = 33'(common_product) - 33'(z_product) + 33'sd8192;
    assign rotated_z_sum = 33'(common_product) + 33'(y_product) + 33'sd8192;

    always_ff @(posedge refiner_clk) begin
        rotated_y <= 17'(rotated_y_sum >>> 14);
        rotated_z <= 17'(rotated_z_sum >>> 14);
    end

    // Grid position
    logic signed [17:0] grid_u;
    logic signed [17:0] grid_v;

    always_ff @(posedge refiner_clk) begin
        grid_u <= 18'(rotated_y) + 18'(offset_y);
        grid_v <= 18'(rotated_z) + 18'(offset_z);
    end

    // Grid check, clamp to the edge cell, and node addresses
    logic        inside_u;
    logic        inside_v;
    logic [13:0] clamped_u;
    logic [13:0] clamped_v;
    logic [4:0]  cell_column;
    logic [4:0]  cell_row;
    logic [4:0]  row_half_even;
    logic [4:0]  row_half_odd;
    logic [4:0]  next_column;

    assign inside_u      = !grid_u[17] && (grid_u < $signed(GRID_SPAN));
    assign inside_v      = !grid_v[17] && (grid_v < $signed(GRID_SPAN));
    assign clamped_u     = grid_u[17] ? 14'd0 : inside_u ? grid_u[13:0] : 14'(GRID_SPAN - 18'd1);
    assign clamped_v     = grid_v[17] ? 14'd0 : inside_v ? grid_v[13:0] : 14'(GRID_SPAN - 18'd1);
    assign cell_column   = clamped_u[13:9];
    assign cell_row      = clamped_v[13:9];
    assign row_half_even = (cell_row + 5'd1) >> 1;
    assign row_half_odd  = cell_row >> 1;
    assign next_column   = cell_column + 5'd1;

    logic        inside_q [STAGE_GRID:STAGE_WORD];
    logic [13:0] clamped_u_q [STAGE_GRID:STAGE_WORD-1];
    logic [13:0] clamped_v_q [STAGE_GRID:STAGE_WORD-1];

    always_ff @(posedge refiner_clk) begin
        inside_q[STAGE_GRID]     <= inside_u && inside_v;
        clamped_u_q[STAGE_GRID]  <= clamped_u;
        clamped_v_q[STAGE_GRID]  <= clamped_v;
        dist_even_p0_addr        <= {row_half_even[3:0], cell_column};
        dist_even_p1_addr        <= {row_half_even[3:0], next_column};
        dist_odd_p0_addr         <= {row_half_odd[3:0], cell_column};
        dist_odd_p1_addr         <= {row_half_odd[3:0], next_column};
        for (int s = STAGE_GRID + 1; s <= STAGE_WORD; s++) begin
            inside_q[s] <= inside_q[s-1];
        end
        for (int s = STAGE_GRID + 1; s < STAGE_WORD; s++) begin
            clamped_u_q[s] <= clamped_u_q[s-1];
            clamped_v_q[s] <= clamped_v_q[s-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dist_even_p0_en <= 1'b0;
            dist_even_p1_en <= 1'b0;
            dist_odd_p0_en  <= 1'b0;
            dist_odd_p1_en  <= 1'b0;
        end else begin
            dist_even_p0_en <= tag_valid[STAGE_GRID-1];
            dist_even_p1_en <= tag_valid[STAGE_GRID-1];
            dist_odd_p0_en  <= tag_valid[STAGE_GRID-1];
            dist_odd_p1_en  <= tag_valid[STAGE_GRID-1];
        end
    end

    // Bank select: row cr comes from the bank of its parity, row cr + 1 from the other
    logic        row_odd;
    logic [31:0] node_low_left;
    logic [31:0] node_low_right;
    logic [31:0] node_high_left;
    logic [31:0] node_high_right;

    assign row_odd         = clamped_v_q[11][9];
    assign node_low_left   = row_odd ? dist_odd_p0_rdata : dist_even_p0_rdata;
    assign node_low_right  = row_odd ? dist_odd_p1_rdata : dist_even_p1_rdata;
    assign node_high_left  = row_odd ? dist_even_p0_rdata : dist_odd_p0_rdata;
    assign node_high_right = row_odd ? dist_even_p1_rdata : dist_odd_p1_rdata;

    // Interpolation of distance and gradient
    logic signed [15:0] distance;
    logic signed [11:0] grad_y;
    logic signed [11:0] grad_z;

    rpe_gn_bilinear #(.WIDTH(16), .OUT_WIDTH(16), .ROUND_SHIFT(18)) u_interp_distance (
        .clk        (refiner_clk),
        .low_left   (node_low_left[31:16]),
        .low_right  (node_low_right[31:16]),
        .high_left  (node_high_left[31:16]),
        .high_right (node_high_right[31:16]),
        .fraction_y (clamped_u_q[12][8:0]),
        .fraction_z (clamped_v_q[14][8:0]),
        .value      (distance)
    );

    rpe_gn_bilinear #(.WIDTH(8), .OUT_WIDTH(12), .ROUND_SHIFT(14)) u_interp_grad_y (
        .clk        (refiner_clk),
        .low_left   (node_low_left[15:8]),
        .low_right  (node_low_right[15:8]),
        .high_left  (node_high_left[15:8]),
        .high_right (node_high_right[15:8]),
        .fraction_y (clamped_u_q[12][8:0]),
        .fraction_z (clamped_v_q[14][8:0]),
        .value      (grad_y)
    );

    rpe_gn_bilinear #(.WIDTH(8), .OUT_WIDTH(12), .ROUND_SHIFT(14)) u_interp_grad_z (
        .clk        (refiner_clk),
        .low_left   (node_low_left[7:0]),
        .low_right  (node_low_right[7:0]),
        .high_left  (node_high_left[7:0]),
        .high_right (node_high_right[7:0]),
        .fraction_y (clamped_u_q[12][8:0]),
        .fraction_z (clamped_v_q[14][8:0]),
        .value      (grad_z)
    );

    // Rotated point again, for the lever arm.
    // It is rebuilt from the clamped grid position, which is narrower to carry. The two differ
    // only for a target outside the grid, whose J2 gets weight 0.
    logic signed [16:0] lever_arm_y;
    logic signed [16:0] lever_arm_z;

    always_ff @(posedge refiner_clk) begin
        lever_arm_y <= 17'({4'd0, clamped_u_q[STAGE_WORD-1]}) - offset_y;
        lever_arm_z <= 17'({4'd0, clamped_v_q[STAGE_WORD-1]}) - offset_z;
    end

    // Lever-arm half products for J2, six partial-product rows each
    logic signed [23:0] lever_z_low;
    logic signed [22:0] lever_z_high;
    logic signed [23:0] lever_y_low;
    logic signed [22:0] lever_y_high;

    always_ff @(posedge refiner_clk) begin
        lever_z_low  <= lever_arm_y * $signed({1'b0, grad_z[5:0]});
        lever_z_high <= lever_arm_y * $signed(grad_z[11:6]);
        lever_y_low  <= lever_arm_z * $signed({1'b0, grad_y[5:0]});
        lever_y_high <= lever_arm_z * $signed(grad_y[11:6]);
    end

    // Residual and weight, carried beside the lever products
    logic signed [11:0] residual_q;
    logic signed [11:0] grad_y_q;
    logic signed [11:0] grad_z_q;
    logic               weight_q;

    always_ff @(posedge refiner_clk) begin
        residual_q <= (distance > 16'sd2047) ? 12'sd2047 : (distance < -16'sd2048) ? -12'sd2048 : 12'(distance);
        grad_y_q   <= grad_y;
        grad_z_q   <= grad_z;
        weight_q   <= eligible_q[STAGE_WORD] && inside_q[STAGE_WORD] && tag_valid[STAGE_WORD];
    end

    // Jacobian and residual operands, zero for a target of weight 0.
    // An empty slot also has weight 0, so the normal-equation sums hold between passes
    // without a load enable.
    logic signed [29:0] lever_sum;
    logic signed [16:0] lever_shifted;
    logic signed [11:0] jacobian_y;
    logic signed [11:0] jacobian_z;
    logic signed [11:0] jacobian_theta;
    logic signed [11:0] residual;

    assign lever_sum     = (30'(lever_z_high) <<< 6) + 30'(lever_z_low)
                         - (30'(lever_y_high) <<< 6) - 30'(lever_y_low) + 30'sd4096;
    assign lever_shifted = 17'(lever_sum >>> 13);

    always_ff @(posedge refiner_clk) begin
        if (weight_q) begin
            jacobian_y     <= grad_y_q;
            jacobian_z     <= grad_z_q;
            jacobian_theta <= (lever_shifted > 17'sd2047) ? 12'sd2047
                            : (lever_shifted < -17'sd2048) ? -12'sd2048 : 12'(lever_shifted);
            residual       <= residual_q;
        end else begin
            jacobian_y     <= '0;
            jacobian_z     <= '0;
            jacobian_theta <= '0;
            residual       <= '0;
        end
    end

    // Normal equation
    logic signed [31:0] a00;
    logic signed [31:0] a01;
    logic signed [31:0] a02;
    logic signed [31:0] a11;
    logic signed [31:0] a12;
    logic signed [31:0] a22;
    logic signed [31:0] b0;
    logic signed [31:0] b1;
    logic signed [31:0] b2;

    rpe_gn_normal u_normal (
        .clk            (refiner_clk),
        .jacobian_y     (jacobian_y),
        .jacobian_z     (jacobian_z),
        .jacobian_theta (jacobian_theta),
        .residual       (residual),
        .first          (accumulate_fresh && accumulate),
        .a00            (a00),
        .a01            (a01),
        .a02            (a02),
        .a11            (a11),
        .a12            (a12),
        .a22            (a22),
        .b0             (b0),
        .b1             (b1),
        .b2             (b2)
    );

    rpe_gn_solver u_solver (
        .clk         (clk),
        .refiner_clk (refiner_clk),
        .rst_n       (rst_n),
        .start       (solver_start),
        .pivot_min   (settings.pivot_min),
        .a00         (a00),
        .a01         (a01),
        .a02         (a02),
        .a11         (a11),
        .a12         (a12),
        .a22         (a22),
        .b0          (b0),
        .b1          (b1),
        .b2          (b2),
        .done        (solver_done),
        .singular    (solver_singular),
        .step_valid  (solver_step_valid),
        .step        (step)
    );

    // Grid check of pass 5, kept for the valid bits and flag 5 of the record
    logic [TARGETS-1:0] inside_history;
    logic               history_in;
    logic               history_out;
    logic               word_valid;

    assign history_in  = check_pass && tag_valid[STAGE_GRID];
    assign history_out = record_pass && tag_valid[STAGE_WORD];
    assign word_valid  = eligible_q[STAGE_WORD] && inside_history[TARGETS-1];

    always_ff @(posedge refiner_clk) begin
        if (history_in || history_out) begin
            inside_history <= {inside_history[TARGETS-2:0], inside_q[STAGE_GRID]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            singular_flag <= 1'b0;
            off_grid_flag <= 1'b0;
            valid_count   <= '0;
        end else if (accept) begin
            singular_flag <= 1'b0;
            off_grid_flag <= 1'b0;
            valid_count   <= '0;
        end else begin
            if (solver_done && solver_singular) begin
                singular_flag <= 1'b1;
            end
            if (history_in && eligible_q[STAGE_GRID]) begin
                if (inside_q[STAGE_GRID]) begin
                    valid_count <= valid_count + 9'd1;
                end else begin
                    off_grid_flag <= 1'b1;
                end
            end
        end
    end

    // Output FIFO for the point words of pass 6
    logic [16:0] fifo_words [FIFO_DEPTH];
    logic [4:0]  fifo_write_ptr;
    logic [4:0]  fifo_read_ptr;
    logic [4:0]  fifo_count;
    logic        fifo_empty;
    logic        fifo_pop;

    assign fifo_empty = (fifo_count == '0);

    always_ff @(posedge refiner_clk) begin
        if (history_out) begin
            fifo_words[fifo_write_ptr] <= {word_valid, word_valid ? distance : 16'sd0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_ptr <= '0;
            fifo_read_ptr  <= '0;
            fifo_count     <= '0;
            reserved       <= '0;
        end else begin
            if (history_out) begin
                fifo_write_ptr <= (fifo_write_ptr == 5'(FIFO_DEPTH - 1)) ? 5'd0 : fifo_write_ptr + 5'd1;
            end
            if (fifo_pop) begin
                fifo_read_ptr <= (fifo_read_ptr == 5'(FIFO_DEPTH - 1)) ? 5'd0 : fifo_read_ptr + 5'd1;
            end
            fifo_count <= fifo_count + 5'(history_out) - 5'(fifo_pop);
            reserved   <= reserved + 5'(issue && record_pass) - 5'(fifo_pop);
        end
    end

    // Record words
    logic        record_active;
    logic [8:0]  next_word;
    logic        output_free;
    logic        word_ready;
    logic        load_word;
    logic        point_word;
    logic [8:0]  arc_index;
    logic [16:0] fifo_head;
    logic [31:0] header;
    logic [31:0] word;

    assign output_free = !rec_valid || rec_ready;
    assign point_word  = (next_word != 9'd0) && (next_word <= 9'(TARGETS));
    // Hold the header until the first point word is queued
    // The receiver then sees the whole record on consecutive cycles while wear_ready is high.
    assign word_ready  = few_mode || (next_word > 9'(TARGETS)) || !fifo_empty;
    assign load_word   = record_active && (next_word <= 9'(TARGETS + 2)) && output_free && word_ready;
    assign fifo_pop    = load_word && point_word && !few_mode;
    assign finish      = rec_valid && rec_ready && (next_word == 9'(RECORD_WORDS));
    assign arc_index   = o_star + next_word - 9'd1;
    assign header      = {RECORD_TAG, seq, off_grid_flag, singular_flag, flags_in, n_valid, o_star};

    // Select the FIFO head by compare, so no index reads past the last entry
    always_comb begin
        fifo_head = fifo_words[0];
        for (int entry = 1; entry < FIFO_DEPTH; entry++) begin
            if (fifo_read_ptr == 5'(entry)) begin
                fifo_head = fifo_words[entry];
            end
        end
    end

    always_comb begin
        if (next_word == 9'd0) begin
            word = header;
        end else if (point_word) begin
            word = few_mode ? {arc_index, 23'd0} : {arc_index, fifo_head[16], 6'd0, fifo_head[15:0]};
        end else if (next_word == 9'(TARGETS + 1)) begin
            word = {ty, tz};
        end else begin
            word = {theta, 7'd0, valid_count};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_active <= 1'b0;
            next_word     <= '0;
            rec_valid     <= 1'b0;
        end else begin
            if ((accept && refine_flags[FLAG_FEW_POINTS]) || (solver_done && pass == 3'd5)) begin
                record_active <= 1'b1;
            end else if (finish) begin
                record_active <= 1'b0;
            end

            if (finish) begin
                next_word <= '0;
            end else if (load_word) begin
                next_word <= next_word + 9'd1;
            end

            if (load_word) begin
                rec_valid <= 1'b1;
            end else if (rec_ready) begin
                rec_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge refiner_clk) begin
        if (load_word) begin
            rec_data <= word;
        end
    end

endmodule
