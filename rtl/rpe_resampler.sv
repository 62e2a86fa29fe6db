// Arc-length resampler
module rpe_resampler
    import rpe_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  settings_t   settings,
    input  logic        mp_valid,
    input  logic [15:0] mp_y,
    input  logic [15:0] mp_z,
    input  logic        mp_bright,
    input  logic        mp_open,
    input  logic        mp_close,
    input  logic        mp_incomplete,
    input  logic        mp_order_err,
    output logic        fill_open,
    input  logic        fill_grant,
    input  logic [1:0]  fill_buffer,
    output logic        fill_close,
    output logic [8:0]  fill_n_valid,
    output logic [2:0]  fill_flags,
    output logic        wr_en,
    output logic [8:0]  wr_addr,
    output logic [31:0] wr_data
);

    // Remove the gain with round(2^17 / K8) = 79,595 (K8 = 1.6467435), taken in three 6-bit
    // slices so that each partial product has at most four rows
    localparam logic [5:0] GAIN_HIGH   = 6'd19;
    localparam logic [5:0] GAIN_MIDDLE = 6'd27;
    localparam logic [5:0] GAIN_LOW    = 6'd43;

    // Register the inputs
    logic        in_valid;
    logic        in_bright;
    logic        in_open;
    logic        in_close;
    logic        in_incomplete;
    logic        in_order_err;
    logic [15:0] in_y;
    logic [15:0] in_z;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid      <= 1'b0;
            in_open       <= 1'b0;
            in_close      <= 1'b0;
            in_incomplete <= 1'b0;
            in_order_err  <= 1'b0;
        end else begin
            in_valid      <= mp_valid;
            in_open       <= mp_open;
            in_close      <= mp_close;
            in_incomplete <= mp_incomplete;
            in_order_err  <= mp_order_err;
        end
    end

    always_ff @(posedge clk) begin
        in_bright <= mp_bright;
        in_y      <= mp_y;
        in_z      <= mp_z;
    end

    // Track the granted profile
    logic        active;
    logic        flush;
    logic        accept;
    logic        push;
    logic        drop;
    logic        overrun;
    logic [8:0]  n_valid;
    logic [15:0] spacing;
    logic [15:0] spacing_next;

    assign fill_open    = in_open;
    assign fill_close   = in_close && active;
    assign fill_n_valid = n_valid;
    assign fill_flags   = {in_order_err, overrun, in_incomplete};

    // Clear the unit at every open and close
    assign flush        = fill_close || in_open;
    assign accept       = in_valid && in_bright && (in_open ? fill_grant : active);
    assign spacing_next = (settings.spacing == 16'd0) ? 16'd1 : settings.spacing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active  <= 1'b0;
            overrun <= 1'b0;
        end else begin
            if (in_open) begin
                active <= fill_grant;
            end else if (in_close) begin
                active <= 1'b0;
            end
            overrun <= !flush && (overrun || drop);
        end
    end

    always_ff @(posedge clk) begin
        if (in_open) begin
            spacing <= spacing_next;
        end
    end

    // Form the segment from the previous bright point
    logic               has_previous;
    logic [15:0]        previous_y;
    logic [15:0]        previous_z;
    logic               segment_valid;
    logic signed [16:0] segment_dy;
    logic signed [16:0] segment_dz;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            has_previous  <= 1'b0;
            segment_valid <= 1'b0;
        end else begin
            has_previous  <= accept || (has_previous && !flush);
            segment_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            previous_y <= in_y;
            previous_z <= in_z;
            if (has_previous && !flush) begin
                segment_dy <= 17'($signed(in_y)) - 17'($signed(previous_y));
                segment_dz <= 17'($signed(in_z)) - 17'($signed(previous_z));
            end else begin
                segment_dy <= '0;
                segment_dz <= '0;
            end
        end
    end

    // Measure the segment, carrying its end point
    logic        cordic_valid;
    logic [21:0] cordic_x;
    logic [31:0] cordic_point;

    rpe_resampler_length_cordic #(
        .ITERATIONS (8),
        .TAG_WIDTH  (32)
    ) u_length_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (flush),
        .in_valid  (segment_valid),
        .in_dy     (segment_dy),
        .in_dz     (segment_dz),
        .in_tag    ({previous_y, previous_z}),
        .out_valid (cordic_valid),
        .out_x     (cordic_x),
        .out_tag   (cordic_point)
    );

    // Scale the length to 1/256 mm
    logic        gain_valid;
    logic [27:0] gain_high;
    logic [27:0] gain_middle;
    logic [27:0] gain_low;
    logic [31:0] gain_point;
    logic [39:0] gain_sum;
    logic        length_valid;
    logic [31:0] length_point;
    logic [18:0] segment_length;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_valid   <= 1'b0;
            length_valid <= 1'b0;
        end else begin
            gain_valid   <= cordic_valid && !flush;
            length_valid <= gain_valid && !flush;
        end
    end

    assign gain_sum = {gain_high, 12'd0} + 40'({gain_middle, 6'd0}) + 40'(gain_low) + 40'h0_0004_0000;

    always_ff @(posedge clk) begin
        gain_high      <= cordic_x * GAIN_HIGH;
        gain_middle    <= cordic_x * GAIN_MIDDLE;
        gain_low       <= cordic_x * GAIN_LOW;
        gain_point     <= cordic_point;
        segment_length <= gain_sum[37:19];
        length_point   <= gain_point;
    end

    // Accumulate the arc from the first bright point, starting at H - 1 so that the target
    // count below rounds up
    logic        arc_valid;
    logic [26:0] arc;
    logic [26:0] arc_sum;
    logic [18:0] arc_length;
    logic [31:0] arc_point;

    assign arc_sum = 27'(arc[25:0]) + 27'(segment_length);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arc_valid <= 1'b0;
        end else begin
            arc_valid <= length_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        if (in_open) begin
            arc <= 27'({spacing_next - 16'd1, 2'b11});
        end else if (length_valid && !flush) begin
            arc <= {arc[26] || arc_sum[26], arc_sum[25:0]};
        end
        arc_length <= segment_length;
        arc_point  <= length_point;
    end

    // Count the targets before each point
    logic        divided_valid;
    logic        divided_beyond;
    logic [7:0]  divided_count;
    logic [17:0] divided_remainder;
    logic [50:0] divided_tag;

    rpe_resampler_arc_divider #(
        .TAG_WIDTH (51)
    ) u_arc_divider (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .in_valid      (arc_valid),
        .in_arc        (arc),
        .in_pitch      ({spacing, 2'b00}),
        .in_tag        ({arc_length, arc_point}),
        .out_valid     (divided_valid),
        .out_beyond    (divided_beyond),
        .out_count     (divided_count),
        .out_remainder (divided_remainder),
        .out_tag       (divided_tag)
    );

    // Queue only segments that hold a target, with the offset of their first target
    logic [8:0]  count;
    logic [8:0]  count_previous;
    logic [17:0] offset_previous;
    logic [31:0] point_previous;
    logic        holds;
    logic        fifo_full;

    assign count = divided_beyond ? 9'd256 : {1'b0, divided_count};
    assign holds = divided_valid && !flush && (count > count_previous);
    assign push  = holds && !overrun && !fifo_full;
    assign drop  = holds && !overrun && fifo_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_previous <= '0;
        end else if (flush) begin
            count_previous <= '0;
        end else if (divided_valid) begin
            count_previous <= count;
        end
    end

    always_ff @(posedge clk) begin
        if (divided_valid) begin
            offset_previous <= {spacing, 2'b00} + ~divided_remainder;
            point_previous  <= divided_tag[31:0];
        end
    end

    logic        fifo_pop;
    logic        fifo_available;
    logic [31:0] fifo_start;
    logic [31:0] fifo_end;
    logic [18:0] fifo_length;
    logic [17:0] fifo_offset;

    rpe_resampler_fifo u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .flush       (flush),
        .push        (push),
        .push_start  (point_previous),
        .push_end    (divided_tag[31:0]),
        .push_length (divided_tag[50:32]),
        .push_offset (offset_previous),
        .full        (fifo_full),
        .pop         (fifo_pop),
        .available   (fifo_available),
        .head_start  (fifo_start),
        .head_end    (fifo_end),
        .head_length (fifo_length),
        .head_offset (fifo_offset)
    );

    // Place targets along the arc
    logic        head_valid;
    logic [15:0] head_y;
    logic [15:0] head_z;
    logic [18:0] head_length;
    logic [15:0] start_y;
    logic [15:0] start_z;
    logic [18:0] offset;
    logic [8:0]  target_count;
    logic        emitted_last;
    logic [19:0] offset_step;
    logic        reach;
    logic        finished;
    logic        emit;
    logic        pop;

    assign finished    = target_count[8];
    assign offset_step = 20'(offset) + 20'({spacing, 2'b00});
    assign reach       = offset_step >= 20'(head_length);

    // Emit at most every other cycle, since each target takes two buffer words
    assign emit     = head_valid && !finished && !emitted_last;
    assign pop      = head_valid && (finished || (emit && reach));
    assign fifo_pop = (!head_valid || pop) && fifo_available;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            target_count <= '0;
            emitted_last <= 1'b0;
        end else if (flush) begin
            head_valid   <= 1'b0;
            target_count <= '0;
            emitted_last <= 1'b0;
        end else begin
            head_valid   <= fifo_pop || (head_valid && !pop);
            emitted_last <= emit;
            if (emit) begin
                target_count <= target_count + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_pop) begin
            start_y     <= fifo_start[31:16];
            start_z     <= fifo_start[15:0];
            head_y      <= fifo_end[31:16];
            head_z      <= fifo_end[15:0];
            head_length <= fifo_length;
            offset      <= 19'(fifo_offset);
        end else if (emit) begin
            offset <= offset_step[18:0];
        end
    end

    // Hold the emitted target
    logic               emit_valid;
    logic [18:0]        emit_offset;
    logic [18:0]        emit_length;
    logic [15:0]        emit_y;
    logic [15:0]        emit_z;
    logic signed [16:0] emit_dy;
    logic signed [16:0] emit_dz;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_valid <= 1'b0;
        end else begin
            emit_valid <= emit && !flush;
        end
    end

    always_ff @(posedge clk) begin
        emit_offset <= offset;
        emit_length <= head_length;
        emit_y      <= start_y;
        emit_z      <= start_z;
        emit_dy     <= 17'($signed(head_y)) - 17'($signed(start_y));
        emit_dz     <= 17'($signed(head_z)) - 17'($signed(start_z));
    end

    // Divide for the fraction
    logic        divider_valid;
    logic [11:0] fraction;
    logic [65:0] divider_tag;

    rpe_resampler_divider #(
        .QUOTIENT_BITS (12),
        .TAG_WIDTH     (66)
    ) u_divider (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .in_valid     (emit_valid),
        .in_offset    (emit_offset),
        .in_length    (emit_length),
        .in_tag       ({emit_y, emit_z, emit_dy, emit_dz}),
        .out_valid    (divider_valid),
        .out_quotient (fraction),
        .out_tag      (divider_tag)
    );

    // Interpolate y, then z one cycle later through the same multipliers
    logic               hold_valid;
    logic [11:0]        hold_fraction;
    logic [15:0]        hold_start;
    logic signed [16:0] hold_delta;
    logic               item_axis;
    logic [11:0]        item_fraction;
    logic [15:0]        item_start;
    logic signed [16:0] item_delta;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= divider_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        if (divider_valid) begin
            hold_fraction <= fraction;
            hold_start    <= divider_tag[49:34];
            hold_delta    <= divider_tag[16:0];
        end
    end

    assign item_axis     = hold_valid;
    assign item_fraction = hold_valid ? hold_fraction : fraction;
    assign item_start    = hold_valid ? hold_start : divider_tag[65:50];
    assign item_delta    = hold_valid ? hold_delta : divider_tag[33:17];

    logic               product_valid;
    logic               product_axis;
    logic [15:0]        product_start;
    logic signed [23:0] product_high;
    logic signed [23:0] product_low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= (divider_valid || hold_valid) && !flush;
        end
    end

    always_ff @(posedge clk) begin
        product_axis  <= item_axis;
        product_start <= item_start;
        product_high  <= item_delta * $signed({1'b0, item_fraction[11:6]});
        product_low   <= item_delta * $signed({1'b0, item_fraction[5:0]});
    end

    logic               sum_valid;
    logic               sum_axis;
    logic [15:0]        sum_start;
    logic signed [29:0] sum;
    logic [15:0]        coordinate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= product_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        sum_axis  <= product_axis;
        sum_start <= product_start;
        sum       <= (30'(product_high) <<< 6) + 30'(product_low) + 30'sd2048;
    end

    assign coordinate = sum_start + 16'(sum >>> 12);

    // Assemble the target point
    logic        target_new;
    logic        target_coming;
    logic [7:0]  target_index;
    logic [15:0] target_y;
    logic [15:0] target_z;
    logic [15:0] history_y [2];
    logic [15:0] history_z [2];

    assign target_coming = sum_valid && sum_axis;

    // Count targets as they complete, since they leave the divider in order
    logic [7:0] target_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_new  <= 1'b0;
            target_next <= '0;
        end else if (flush) begin
            target_new  <= 1'b0;
            target_next <= '0;
        end else begin
            target_new  <= target_coming;
            target_next <= target_next + 8'(target_coming);
        end
    end

    always_ff @(posedge clk) begin
        if (sum_valid && !sum_axis) begin
            target_y <= coordinate;
        end
        if (target_coming) begin
            target_z     <= coordinate;
            target_index <= target_next;
        end
        if (target_new) begin
            history_y[1] <= history_y[0];
            history_z[1] <= history_z[0];
            history_y[0] <= target_y;
            history_z[0] <= target_z;
        end
    end

    // Issue the final chord of k - 1 with target k, and the provisional chord of the newest
    // target in the first gap that keeps chords two cycles apart
    logic               chord_valid;
    logic               chord_final;
    logic [7:0]         chord_index;
    logic signed [16:0] chord_dy;
    logic signed [16:0] chord_dz;
    logic [15:0]        chord_start_y;
    logic [15:0]        chord_start_z;
    logic               chord_near;
    logic               owed;
    logic               issue_final;
    logic               issue_provisional;

    assign issue_final       = target_new && (target_index != 8'd0);
    assign issue_provisional = owed && !target_new && !chord_valid && !target_coming;
    assign chord_near        = target_new && (target_index < 8'd2);
    assign chord_start_y     = chord_near ? history_y[0] : history_y[1];
    assign chord_start_z     = chord_near ? history_z[0] : history_z[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chord_valid <= 1'b0;
            owed        <= 1'b0;
        end else if (flush) begin
            chord_valid <= 1'b0;
            owed        <= 1'b0;
        end else begin
            chord_valid <= issue_final || issue_provisional;
            if (target_new) begin
                owed <= target_index != 8'd0;
            end else if (issue_provisional) begin
                owed <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        chord_final <= target_new;
        chord_index <= target_new ? target_index - 8'd1 : target_index;
        chord_dy    <= 17'($signed(target_y)) - 17'($signed(chord_start_y));
        chord_dz    <= 17'($signed(target_z)) - 17'($signed(chord_start_z));
    end

    // Find the chord angle
    logic        angle_valid;
    logic [19:0] angle_raw;
    logic [8:0]  angle_tag;

    rpe_resampler_angle_cordic #(
        .TAG_WIDTH (9)
    ) u_angle_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (flush),
        .in_valid  (chord_valid),
        .in_dy     (chord_dy),
        .in_dz     (chord_dz),
        .in_tag    ({chord_final, chord_index}),
        .out_valid (angle_valid),
        .out_angle (angle_raw),
        .out_tag   (angle_tag)
    );

    // Step from the last final angle
    logic        step_valid;
    logic        step_final;
    logic        step_zero;
    logic [7:0]  step_index;
    logic [15:0] step_angle;
    logic [15:0] step_delta;
    logic [15:0] last_final;
    logic [15:0] angle_rounded;

    assign angle_rounded = angle_raw[19:4] + 16'(angle_raw[3]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= angle_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        step_final <= angle_tag[8];
        step_zero  <= angle_tag[8] && (angle_tag[7:0] == 8'd0);
        step_index <= angle_tag[7:0];
        step_angle <= angle_rounded;
        step_delta <= angle_rounded - last_final;
        if (angle_valid && angle_tag[8]) begin
            last_final <= angle_rounded;
        end
    end

    // Scale by 4 / h
    logic [4:0] scale_shift;
    logic [8:0] scale_reciprocal;

    rpe_resampler_scale u_scale (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (in_open),
        .spacing    (settings.spacing),
        .shift      (scale_shift),
        .reciprocal (scale_reciprocal)
    );

    logic               scaled_valid;
    logic               scaled_final;
    logic               scaled_zero;
    logic [7:0]         scaled_index;
    logic [15:0]        scaled_angle;
    logic signed [25:0] scaled_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= step_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        scaled_final   <= step_final;
        scaled_zero    <= step_zero;
        scaled_index   <= step_index;
        scaled_angle   <= step_angle;
        scaled_product <= $signed(step_delta) * $signed({1'b0, scale_reciprocal});
    end

    // Round, saturate and form the angle word
    logic signed [25:0] curvature_shifted;
    logic signed [25:0] curvature_rounded;
    logic [7:0]         curvature;
    logic               word_valid;
    logic               word_final;
    logic [7:0]         word_index;
    logic [31:0]        word_data;

    assign curvature_shifted = scaled_product >>> scale_shift;
    assign curvature_rounded = (curvature_shifted + 26'sd1) >>> 1;

    always_comb begin
        if (scaled_zero) begin
            curvature = 8'd0;
        end else if (curvature_rounded > 26'sd127) begin
            curvature = 8'd127;
        end else if (curvature_rounded < -26'sd128) begin
            curvature = 8'h80;
        end else begin
            curvature = curvature_rounded[7:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= scaled_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        word_final <= scaled_final;
        word_index <= scaled_index;
        word_data  <= {scaled_angle, curvature, 8'h01};
    end

    // Write point words first, then final angle words, then provisional ones
    logic        final_arrives;
    logic        provisional_arrives;
    logic        held_valid;
    logic [7:0]  held_index;
    logic [31:0] held_data;
    logic        pending_valid;
    logic [7:0]  pending_index;
    logic [31:0] pending_data;
    logic        take_point;
    logic        take_held;
    logic        take_final;
    logic        take_provisional;
    logic        take_pending;
    logic        kill;
    logic        write_angle;
    logic [7:0]  angle_index;

    assign final_arrives       = word_valid && word_final;
    assign provisional_arrives = word_valid && !word_final;

    assign take_point       = target_new;
    assign take_held        = !take_point && held_valid;
    assign take_final       = !take_point && !held_valid && final_arrives;
    assign take_provisional = !take_point && !held_valid && !final_arrives && provisional_arrives;
    assign take_pending     = !take_point && !held_valid && !final_arrives && !provisional_arrives
                              && pending_valid;

    // Write nothing from the close on, so no word reaches the next profile's buffer
    assign kill        = flush || (active && mp_close);
    assign write_angle = take_held || take_final || take_provisional || take_pending;

    always_comb begin
        if (take_held) begin
            angle_index = held_index;
        end else if (take_pending) begin
            angle_index = pending_index;
        end else begin
            angle_index = word_index;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en         <= 1'b0;
            held_valid    <= 1'b0;
            pending_valid <= 1'b0;
            n_valid       <= '0;
        end else if (flush) begin
            wr_en         <= 1'b0;
            held_valid    <= 1'b0;
            pending_valid <= 1'b0;
            n_valid       <= '0;
        end else begin
            wr_en      <= (take_point || write_angle) && !kill;
            held_valid <= take_point && final_arrives;
            if (final_arrives) begin
                pending_valid <= 1'b0;
            end else if (provisional_arrives) begin
                pending_valid <= !take_provisional;
            end else if (take_pending) begin
                pending_valid <= 1'b0;
            end
            if (write_angle && !kill) begin
                n_valid <= 9'(angle_index) + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (final_arrives) begin
            held_index <= word_index;
            held_data  <= word_data;
        end
        if (provisional_arrives) begin
            pending_index <= word_index;
            pending_data  <= word_data;
        end
        if (take_point) begin
            wr_addr <= {1'b0, target_index};
            wr_data <= {target_y, target_z};
        end else if (take_held) begin
            wr_addr <= {1'b1, held_index};
            wr_data <= held_data;
        end else if (take_pending) begin
            wr_addr <= {1'b1, pending_index};
            wr_data <= pending_data;
        end else begin
            wr_addr <= {1'b1, word_index};
            wr_data <= word_data;
        end
    end

endmodule
