// Synchronizer with random resolution, for testbenches
// Each bit that changes takes either two or three edges to reach q, chosen at random, as a real
// first stage does when it resolves late. Replaces rtl/rpe_sync.sv in a testbench's file list.
module rpe_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= '0;
            held   <= '0;
            q      <= '0;
        end else begin
            for (int i = 0; i < WIDTH; i++) begin
                if (d[i] != stage1[i] && !held[i] && $urandom_range(0, 1) == 1) begin
                    held[i] <= 1'b1;
                end else begin
                    stage1[i] <= d[i];
                    held[i]   <= 1'b0;
                end
            end
            q <= stage1;
        end
    end

endmodule
