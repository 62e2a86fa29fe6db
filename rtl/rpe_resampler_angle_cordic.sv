// Chord angle CORDIC
module rpe_resampler_angle_cordic #(
    parameter int TAG_WIDTH = 9
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 flush,
    input  logic                 in_valid,
    input  logic signed [16:0]   in_dy,
    input  logic signed [16:0]   in_dz,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [19:0]          out_angle,
    output logic [TAG_WIDTH-1:0] out_tag
);

    localparam int ITERATIONS = 14;
    localparam int STAGES     = ITERATIONS / 2;
    localparam int WIDTH      = 19;

    // List the arc tangents of 2^-i in 2^-20 turn
    localparam logic [19:0] ATAN [ITERATIONS] = '{
        20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
        20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20
    };

    // Fold into the right half plane
    logic                 fold_valid;
    logic [15:0]          fold_x;
    logic signed [16:0]   fold_y;
    logic [19:0]          fold_angle;
    logic [TAG_WIDTH-1:0] fold_tag;
    logic                 negative;
    logic signed [17:0]   negated_x;
    logic signed [17:0]   negated_y;

    assign negative  = in_dy[16];
    assign negated_x = -18'(in_dy);
    assign negated_y = -18'(in_dz);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_valid <= 1'b0;
        end else begin
            fold_valid <= in_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        fold_x     <= negative ? negated_x[15:0] : in_dy[15:0];
        fold_y     <= negative ? negated_y[16:0] : in_dz;
        fold_angle <= negative ? 20'h80000 : 20'h00000;
        fold_tag   <= in_tag;
    end

    // Scale up to 16 significant bits, since the angle does not depend on the length
    logic                    scaled_valid;
    logic signed [WIDTH-1:0] scaled_x;
    logic signed [WIDTH-1:0] scaled_y;
    logic [19:0]             scaled_angle;
    logic [TAG_WIDTH-1:0]    scaled_tag;
    logic [15:0]             magnitude;
    logic [4:0]              shift;

    assign magnitude = fold_x | (fold_y[16] ? ~fold_y[15:0] : fold_y[15:0]);

    always_comb begin
        shift = 5'd16;
        for (int b = 0; b < 16; b++) begin
            if (magnitude[b]) begin
                shift = 5'(15 - b);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= fold_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        scaled_x     <= WIDTH'(fold_x) << shift;
        scaled_y     <= WIDTH'(fold_y) <<< shift;
        scaled_angle <= fold_angle;
        scaled_tag   <= fold_tag;
    end

    // Two iterations per stage, one a cycle, because chords come at most every other cycle
    logic                    arrived    [STAGES-1:0];
    logic                    done       [STAGES-1:0];
    logic signed [WIDTH-1:0] x          [STAGES-1:0];
    logic signed [WIDTH-1:0] y          [STAGES-1:0];
    logic [19:0]             angle      [STAGES-2:0];
    logic [19:2]             last_angle;
    logic [TAG_WIDTH-1:0]    tag        [STAGES-1:0];

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        logic                    enter;
        logic signed [WIDTH-1:0] source_x;
        logic signed [WIDTH-1:0] source_y;
        logic [19:0]             source_angle;
        logic [19:0]             own_angle;
        logic [19:0]             next_angle;
        logic [TAG_WIDTH-1:0]    source_tag;
        logic signed [WIDTH-1:0] x_shift;
        logic signed [WIDTH-1:0] y_shift;
        logic                    x_round;
        logic                    y_round;
        logic                    below;
        logic [19:0]             step;

        if (s == 0) begin : g_from_fold
            assign enter        = scaled_valid;
            assign source_tag   = scaled_tag;
            assign source_x     = arrived[s] ? x[s] : scaled_x;
            assign source_y     = arrived[s] ? y[s] : scaled_y;
            assign source_angle = arrived[s] ? own_angle : scaled_angle;
            assign x_round      = arrived[s] && source_x[0];
            assign y_round      = arrived[s] && source_y[0];
        end else begin : g_from_stage
            assign enter        = done[s-1];
            assign source_tag   = tag[s-1];
            assign source_x     = arrived[s] ? x[s] : x[s-1];
            assign source_y     = arrived[s] ? y[s] : y[s-1];
            assign source_angle = arrived[s] ? own_angle : angle[s-1];
            assign x_round      = arrived[s] ? source_x[2*s] : source_x[2*s-1];
            assign y_round      = arrived[s] ? source_y[2*s] : source_y[2*s-1];
        end

        assign x_shift = arrived[s] ? source_x >>> (2 * s + 1) : source_x >>> (2 * s);
        assign y_shift = arrived[s] ? source_y >>> (2 * s + 1) : source_y >>> (2 * s);
        assign step       = arrived[s] ? ATAN[2*s+1] : ATAN[2*s];
        assign below      = source_y[WIDTH-1];
        assign next_angle = below ? source_angle - step : source_angle + step;

        // Keep bits 19:2 of the last angle, since its second step (20) leaves the two low bits as
        // they are and the output rounds at bit 3
        if (s < STAGES - 1) begin : g_angle
            assign own_angle = angle[s];

            always_ff @(posedge clk) begin
                if (enter || arrived[s]) begin
                    angle[s] <= next_angle;
                end
            end
        end else begin : g_last_angle
            assign own_angle = {last_angle, 2'b00};

            always_ff @(posedge clk) begin
                if (enter || arrived[s]) begin
                    last_angle <= next_angle[19:2];
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                arrived[s] <= 1'b0;
                done[s]    <= 1'b0;
            end else begin
                arrived[s] <= enter && !flush;
                done[s]    <= arrived[s] && !flush;
            end
        end

        always_ff @(posedge clk) begin
            if (enter || arrived[s]) begin
                x[s] <= source_x + (y_shift ^ {WIDTH{below}}) + WIDTH'(below ^ y_round);
                y[s] <= source_y + (x_shift ^ {WIDTH{!below}}) + WIDTH'(!below ^ x_round);
            end
            if (enter) begin
                tag[s] <= source_tag;
            end
        end
    end

    assign out_valid = done[STAGES-1];
    assign out_angle = {last_angle, 2'b00};
    assign out_tag   = tag[STAGES-1];

endmodule
