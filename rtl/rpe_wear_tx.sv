// Wear stream output
module rpe_wear_tx
    import rpe_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_port_n,

    input  logic        rec_valid,
    input  logic [31:0] rec_data,
    output logic        rec_ready,

    output logic        wear_valid,
    output logic [31:0] wear_data,
    input  logic        wear_ready,

    output logic        record_sent
);

    logic        skid_valid;
    logic [31:0] skid_data;
    logic        accept;
    logic        load;
    logic [8:0]  word_count;

    assign rec_ready = !skid_valid;
    assign accept    = rec_valid && !skid_valid;

    // wear_ready goes straight to the load enable. A registered ready would leave the
    // output register one cycle behind the receiver and halve the rate.
    assign load = !wear_valid || wear_ready;

    // Load the output register
    always_ff @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            wear_valid <= 1'b0;
        end else if (load) begin
            wear_valid <= skid_valid || accept;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            wear_data <= skid_valid ? skid_data : rec_data;
        end
    end

    // Keep a word accepted while the output is held
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (load) begin
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!load && accept) begin
            skid_data <= rec_data;
        end
    end

    // Count record words leaving the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count  <= '0;
            record_sent <= 1'b0;
        end else begin
            record_sent <= 1'b0;
            if (wear_valid && wear_ready) begin
                if (word_count == 9'(RECORD_WORDS - 1)) begin
                    word_count  <= '0;
                    record_sent <= 1'b1;
                end else begin
                    word_count <= word_count + 9'd1;
                end
            end
        end
    end

endmodule
