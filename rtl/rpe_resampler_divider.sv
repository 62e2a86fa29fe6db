// Interpolation divider
module rpe_resampler_divider #(
    parameter int QUOTIENT_BITS = 14,
    parameter int TAG_WIDTH     = 74
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     flush,
    input  logic                     in_valid,
    input  logic [18:0]              in_offset,
    input  logic [18:0]              in_length,
    input  logic [TAG_WIDTH-1:0]     in_tag,
    output logic                     out_valid,
    output logic [QUOTIENT_BITS-1:0] out_quotient,
    output logic [TAG_WIDTH-1:0]     out_tag
);

    localparam int STAGES = QUOTIENT_BITS / 2;

    // Two quotient bits per stage, one a cycle, because targets come at most every other cycle
    logic                     arrived   [STAGES-1:0];
    logic                     done      [STAGES-1:0];
    logic [18:0]              remainder [STAGES-1:0];
    logic [18:0]              length    [STAGES-1:0];
    logic [QUOTIENT_BITS-1:0] quotient  [STAGES-1:0];
    logic [TAG_WIDTH-1:0]     tag       [STAGES-1:0];

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        logic                     enter;
        logic [18:0]              source_remainder;
        logic [18:0]              source_length;
        logic [QUOTIENT_BITS-1:0] source_quotient;
        logic [TAG_WIDTH-1:0]     source_tag;
        logic [19:0]              doubled;
        logic [20:0]              difference;
        logic                     fits;

        if (s == 0) begin : g_from_input
            assign enter            = in_valid;
            assign source_remainder = arrived[s] ? remainder[s] : in_offset;
            assign source_length    = arrived[s] ? length[s] : in_length;
            assign source_quotient  = arrived[s] ? quotient[s] : '0;
            assign source_tag       = in_tag;
        end else begin : g_from_stage
            assign enter            = done[s-1];
            assign source_remainder = arrived[s] ? remainder[s] : remainder[s-1];
            assign source_length    = arrived[s] ? length[s] : length[s-1];
            assign source_quotient  = arrived[s] ? quotient[s] : quotient[s-1];
            assign source_tag       = tag[s-1];
        end

        assign doubled    = {source_remainder, 1'b0};
        assign difference = {1'b0, doubled} - {2'b00, source_length};
        assign fits       = !difference[20];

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
                remainder[s] <= fits ? difference[18:0] : doubled[18:0];
                quotient[s]  <= {source_quotient[QUOTIENT_BITS-2:0], fits};
            end
            if (enter) begin
                length[s] <= source_length;
                tag[s]    <= source_tag;
            end
        end
    end

    assign out_valid    = done[STAGES-1];
    assign out_quotient = quotient[STAGES-1];
    assign out_tag      = tag[STAGES-1];

endmodule
