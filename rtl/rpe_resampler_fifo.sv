// Resampler skid FIFO
module rpe_resampler_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        push,
    input  logic [15:0] push_y,
    input  logic [15:0] push_z,
    output logic [5:0]  push_index,
    output logic        full,
    input  logic        length_valid,
    input  logic [5:0]  length_index,
    input  logic [18:0] length_value,
    input  logic        pop,
    output logic        available,
    output logic [15:0] head_y,
    output logic [15:0] head_z,
    output logic [18:0] head_length
);

    logic [31:0] point_memory  [64];
    logic [18:0] length_memory [64];
    logic [6:0]  write_pointer;
    logic [6:0]  ready_pointer;
    logic [6:0]  read_pointer;
    logic [6:0]  count;

    // Restart at entry 0 when a profile opens with its first point
    assign push_index = flush ? 6'd0 : write_pointer[5:0];
    assign count      = write_pointer - read_pointer;
    assign full       = count[6];
    assign available  = ready_pointer != read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            ready_pointer <= '0;
            read_pointer  <= '0;
        end else if (flush) begin
            write_pointer <= {6'd0, push};
            ready_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            write_pointer <= write_pointer + 7'(push);
            ready_pointer <= ready_pointer + 7'(length_valid);
            read_pointer  <= read_pointer + 7'(pop);
        end
    end

    // Store the point on arrival and its segment length when the CORDIC has it
    always_ff @(posedge clk) begin
        if (push) begin
            point_memory[push_index] <= {push_y, push_z};
        end
    end

    always_ff @(posedge clk) begin
        if (length_valid) begin
            length_memory[length_index] <= length_value;
        end
    end

    assign head_y      = point_memory[read_pointer[5:0]][31:16];
    assign head_z      = point_memory[read_pointer[5:0]][15:0];
    assign head_length = length_memory[read_pointer[5:0]];

endmodule
