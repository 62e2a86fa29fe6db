// Resampler segment FIFO
module rpe_resampler_fifo (
    input  logic        clk,
    input  logic        rst_n,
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

    always_ff @(posedge clk) begin
        if (push) begin
            start_memory[write_pointer[4:0]]  <= push_start;
            end_memory[write_pointer[4:0]]    <= push_end;
            length_memory[write_pointer[4:0]] <= push_length;
            offset_memory[write_pointer[4:0]] <= push_offset;
        end
    end

    assign head_start  = start_memory[read_pointer[4:0]];
    assign head_end    = end_memory[read_pointer[4:0]];
    assign head_length = length_memory[read_pointer[4:0]];
    assign head_offset = offset_memory[read_pointer[4:0]];

endmodule
