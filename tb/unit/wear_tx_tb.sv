// Wear output unit testbench
`timescale 1ns/1ps

module wear_tx_tb;

    import rpe_pkg::*;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic rst_port_n = 1'b0;

    always #5 clk = !clk;

    logic        rec_valid = 1'b0;
    logic [31:0] rec_data = '0;
    logic        rec_ready;
    logic        wear_valid;
    logic [31:0] wear_data;
    logic        wear_ready = 1'b0;
    logic        record_sent;

    rpe_wear_tx dut (.*);

    int errors = 0;
    int sent = 0;
    int received = 0;
    int records = 0;
    int offered_percent = 100;
    int ready_percent = 100;
    int cycles = 0;

    // Source: a counting sequence, offered at random and held until taken
    logic taken = 1'b0;

    always @(posedge clk) begin
        taken <= rec_valid && rec_ready;
        if (rec_valid && rec_ready) sent <= sent + 1;
    end

    always @(negedge clk) begin
        if (!rec_valid || taken) begin
            rec_valid = rst_n && ($urandom_range(0, 99) < offered_percent);
            rec_data  = 32'(sent);
        end
    end

    // Sink: every word once and in order
    always @(posedge clk) begin
        if (rst_port_n && wear_valid && wear_ready) begin
            if (wear_data !== 32'(received)) begin
                $error("word %0d received as %0d", received, wear_data);
                errors++;
            end
            received <= received + 1;
        end
        if (rst_n && record_sent) records <= records + 1;
        cycles <= cycles + 1;
    end

    // Expect record_sent exactly in the cycle after each record's last take
    logic sent_expected = 1'b0;
    int   sent_checked = 0;

    always @(posedge clk) begin
        if (rst_n && record_sent !== sent_expected) begin
            $error("record_sent %b after %0d words, expected %b", record_sent, received,
                   sent_expected);
            errors++;
        end
        if (rst_n && sent_expected) sent_checked++;
        sent_expected <= rst_port_n && wear_valid && wear_ready
                         && (received % RECORD_WORDS == RECORD_WORDS - 1);
    end

    always @(negedge clk) begin
        wear_ready = ($urandom_range(0, 99) < ready_percent);
    end

    task automatic phase(string name, int offered, int ready, int length);
        int start_received;
        int start_cycles;
        offered_percent = offered;
        ready_percent = ready;
        start_received = received;
        start_cycles = cycles;
        repeat (length) @(posedge clk);
        $display("%s: %0d words in %0d cycles", name, received - start_received, cycles - start_cycles);
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        rst_port_n = 1'b1;

        // One word a cycle with wear_ready high
        phase("ready high", 100, 100, 2 * RECORD_WORDS);
        if (received < 2 * RECORD_WORDS - 3) begin
            $error("only %0d words in %0d cycles with wear_ready high", received, 2 * RECORD_WORDS);
            errors++;
        end

        phase("ready random", 100, 50, 4000);
        phase("both random", 60, 70, 4000);
        phase("ready rare", 100, 10, 4000);

        // Drain, then check whole records were counted
        offered_percent = 0;
        ready_percent = 100;
        repeat (20) @(posedge clk);
        if (received != sent) begin
            $error("%0d words accepted, %0d delivered", sent, received);
            errors++;
        end
        if (records != received / RECORD_WORDS) begin
            $error("%0d records counted for %0d words", records, received);
            errors++;
        end

        // A core reset clears wear_valid at once
        offered_percent = 100;
        ready_percent = 0;
        repeat (10) @(posedge clk);
        #2 rst_port_n = 1'b0;
        #1;
        if (wear_valid !== 1'b0) begin
            $error("wear_valid high during the port reset");
            errors++;
        end
        @(posedge clk);
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        if (wear_valid !== 1'b0) begin
            $error("wear_valid high during the core reset");
            errors++;
        end

        if (errors == 0) begin
            $display("WEAR_TX PASS: %0d words, %0d records, record_sent checked after %0d",
                     received, records, sent_checked);
        end else begin
            $display("WEAR_TX FAIL: %0d errors", errors);
            $fatal(1);
        end
        $finish;
    end

endmodule
