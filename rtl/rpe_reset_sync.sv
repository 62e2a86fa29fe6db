// Reset synchronizer
module rpe_reset_sync #(
    parameter bit SYNC_ASSERT = 1'b0
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic [1:0] stage;

    // Assert on a clock edge for logic that drives SRAM pins
    // An asynchronous clear there could reach address, select and write enable at
    // different times inside the macro's setup window and corrupt a stored word.
    if (SYNC_ASSERT) begin : g_sync_assert
        always_ff @(posedge clk) begin
            stage <= {stage[0], rst_in_n};
        end
    end else begin : g_async_assert
        always_ff @(posedge clk or negedge rst_in_n) begin
            if (!rst_in_n) begin
                stage <= 2'b00;
            end else begin
                stage <= {stage[0], 1'b1};
            end
        end
    end

    // Bypass in scan mode so the tester controls every reset pin
    assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
