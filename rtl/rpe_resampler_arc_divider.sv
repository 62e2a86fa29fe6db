// Target count divider
module rpe_resampler_arc_divider #(
    parameter int TAG_WIDTH = 51
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 flush,
    input  logic                 in_valid,
    input  logic [26:0]          in_arc,
    input  logic [17:0]          in_pitch,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic                 out_beyond,
    output logic [7:0]           out_count,
    output logic [17:0]          out_remainder,
    output logic [TAG_WIDTH-1:0] out_tag
);

    localparam int STAGES = 4;

    // Restore two quotient bits per stage, one arc a cycle
    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        localparam int FIRST = 7 - 2 * s;
        localparam int WIDTH = 24 - 2 * s;

        logic                 source_valid;
        logic                 source_beyond;
        logic [25:0]          source;
        logic [1:0]           bits;
        logic [2*s+1:0]       next_count;
        logic [TAG_WIDTH-1:0] source_tag;
        logic [26:0]          first_trial;
        logic [25:0]          middle;
        logic [26:0]          second_trial;
        logic [25:0]          result;

        logic                 valid;
        logic                 beyond;
        logic [WIDTH-1:0]     remainder;
        logic [2*s+1:0]       count;
        logic [TAG_WIDTH-1:0] tag;

        // Bit 26 of the arc is sticky, so an arc past 2^26 is always beyond the last target
        if (s == 0) begin : g_from_input
            assign source_valid  = in_valid;
            assign source_beyond = in_arc[26] || (in_arc[25:0] >= {in_pitch, 8'd0});
            assign source        = in_arc[25:0];
            assign next_count    = bits;
            assign source_tag    = in_tag;
        end else begin : g_from_stage
            assign source_valid  = g_stage[s-1].valid;
            assign source_beyond = g_stage[s-1].beyond;
            assign source        = 26'(g_stage[s-1].remainder);
            assign next_count    = {g_stage[s-1].count, bits};
            assign source_tag    = g_stage[s-1].tag;
        end

        assign first_trial  = {1'b0, source} - (27'(in_pitch) << FIRST);
        assign middle       = first_trial[26] ? source : first_trial[25:0];
        assign second_trial = {1'b0, middle} - (27'(in_pitch) << (FIRST - 1));
        assign result       = second_trial[26] ? middle : second_trial[25:0];
        assign bits         = {!first_trial[26], !second_trial[26]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid <= 1'b0;
            end else begin
                valid <= source_valid && !flush;
            end
        end

        always_ff @(posedge clk) begin
            beyond    <= source_beyond;
            remainder <= result[WIDTH-1:0];
            count     <= next_count;
            tag       <= source_tag;
        end
    end

    assign out_valid     = g_stage[STAGES-1].valid;
    assign out_beyond    = g_stage[STAGES-1].beyond;
    assign out_count     = g_stage[STAGES-1].count;
    assign out_remainder = g_stage[STAGES-1].remainder;
    assign out_tag       = g_stage[STAGES-1].tag;

endmodule
