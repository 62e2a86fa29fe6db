// Resampler segment FIFO with gated entries
module rpe_resampler_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        push,
    input  logic [31:0] push_start,
    input  logic [31:0] push_end,
    input  logic [18:0] push_length,
    input  logic [17:0] push_offset,
    output logic        full,
    input  logic        pop,
    output logic        available,
    output logic [31:0] head_start,
    output logic [31:0] head_end,
    output logic [18:0] head_length,
    output logic [17:0] head_offset
);

    logic [31:0] start_memory  [32];
    logic [31:0] end_memory    [32];
    logic [18:0] length_memory [32];
    logic [17:0] offset_memory [32];
    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic [5:0]  count;

    assign count     = write_pointer - read_pointer;
    assign full      = count[5];
    assign available = write_pointer != read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else if (flush) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            write_pointer <= write_pointer + 6'(push);
            read_pointer  <= read_pointer + 6'(pop);
        end
    end

    // Clock each entry only in the cycle that writes it
    // An entry is written once in 32 segments, so its 101 flip-flops would
    // otherwise take a clock edge for nothing in 31 cycles of 32.
    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        logic        entry_clk;
        logic [31:0] start_word;
        logic [31:0] end_word;
        logic [18:0] length_word;
        logic [17:0] offset_word;

        rpe_clock_gate u_cg_entry (
            .clk       (clk),
            .enable    (push && write_pointer[4:0] == 5'(entry)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            start_word  <= push_start;
            end_word    <= push_end;
            length_word <= push_length;
            offset_word <= push_offset;
        end

        assign start_memory[entry]  = start_word;
        assign end_memory[entry]    = end_word;
        assign length_memory[entry] = length_word;
        assign offset_memory[entry] = offset_word;
    end

    assign head_start  = start_memory[read_pointer[4:0]];
    assign head_end    = end_memory[read_pointer[4:0]];
    assign head_length = length_memory[read_pointer[4:0]];
    assign head_offset = offset_memory[read_pointer[4:0]];

endmodule
