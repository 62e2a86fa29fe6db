// SRAM wrapper clock-gate testbench
`timescale 1ns / 1ps

module sram_gate_tb;

    localparam real PERIOD = 10.0;
    localparam int  WORDS  = 512;

    typedef enum int {FILL, FUNCTIONAL, OPEN, SCAN} mode_t;
    typedef enum int {CLOCK0, CLOCK1, READ_DATA, SCAN_SELECT, UNKNOWN_CLOCK, CONTENTS, CASES} check_t;

    // Wrapper ports
    logic        clk = 1'b0;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic        p0_en = 1'b0;
    logic        p0_we = 1'b0;
    logic [3:0]  p0_wmask = 4'h0;
    logic [8:0]  p0_addr = '0;
    logic [31:0] p0_wdata = '0;
    logic [31:0] p0_rdata;
    logic        p1_en = 1'b0;
    logic [8:0]  p1_addr = '0;
    logic [31:0] p1_rdata;

    rpe_sram_512x32 dut (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .p0_en     (p0_en),
        .p0_we     (p0_we),
        .p0_wmask  (p0_wmask),
        .p0_addr   (p0_addr),
        .p0_wdata  (p0_wdata),
        .p0_rdata  (p0_rdata),
        .p1_en     (p1_en),
        .p1_addr   (p1_addr),
        .p1_rdata  (p1_rdata)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    // Reference memory and expected outputs
    logic [31:0] reference [WORDS];
    logic [31:0] expected_rdata0 = 'x;
    logic [31:0] expected_rdata1 = 'x;
    logic [31:0] pending_word0;
    logic [31:0] pending_word1;
    bit          pending_read0 = 1'b0;
    bit          pending_read1 = 1'b0;
    int          expected_edges0 = 0;
    int          expected_edges1 = 0;
    bit          started = 1'b0;

    // Inputs as the last edge sampled them
    logic        edge_p0_en;
    logic        edge_p1_en;
    logic        edge_scan_mode;
    logic        edge_scan_en;

    // Counts
    int unsigned cycle = 0;
    int unsigned errors = 0;
    int unsigned check_errors [CASES + 1];
    int unsigned edges0 = 0;
    int unsigned edges1 = 0;
    int unsigned reads0 = 0;
    int unsigned reads1 = 0;
    int unsigned writes = 0;
    int unsigned macro_writes = 0;
    int unsigned idle_cycles0 = 0;
    int unsigned idle_cycles1 = 0;
    int unsigned open_idle_cycles = 0;
    int unsigned scan_cycles = 0;
    int unsigned scan_requests = 0;
    int unsigned pulses = 0;
    int unsigned mode_cycles [4];
    mode_t       mode = FILL;

    // Report the first errors in full and count the rest
    function automatic void fail(check_t check, string message);
        errors++;
        check_errors[check]++;
        if (errors <= 20) begin
            $error("sram_gate: cycle %0d: %s", cycle, message);
        end else if (errors == 21) begin
            $error("sram_gate: further errors are counted only");
        end
    endfunction

    // Follow each edge as the wrapper samples it
    // The driver changes inputs at least 0.5 ns after an edge, so the values seen
    // here are the ones that the latch of each gate closed on.
    always @(posedge clk) begin
        bit select0;
        bit select1;

        if (started) begin
            select0 = p0_en && !scan_mode;
            select1 = p1_en && !scan_mode;
            edge_p0_en     = p0_en;
            edge_p1_en     = p1_en;
            edge_scan_mode = scan_mode;
            edge_scan_en   = scan_en;
            expected_edges0 = (select0 || scan_en) ? 1 : 0;
            expected_edges1 = (select1 || scan_en) ? 1 : 0;
            idle_cycles0 += !select0 && !scan_en;
            idle_cycles1 += !select1 && !scan_en;
            open_idle_cycles += scan_en && !scan_mode && !select0 && !select1;
            scan_cycles += scan_mode;
            scan_requests += scan_mode && (p0_en || p1_en);

            // Update the capture registers from the reads of the last edge
            if (pending_read0) begin
                expected_rdata0 = pending_word0;
            end
            if (pending_read1) begin
                expected_rdata1 = pending_word1;
            end

            // Take the read words before this edge's write, which the driver keeps off port 1
            pending_read0 = select0 && !p0_we;
            pending_read1 = select1;
            pending_word0 = reference[p0_addr];
            pending_word1 = reference[p1_addr];
            reads0 += pending_read0;
            reads1 += pending_read1;

            if (select0 && p0_we) begin
                for (int lane = 0; lane < 4; lane++) begin
                    if (p0_wmask[lane]) begin
                        reference[p0_addr][8 * lane +: 8] = p0_wdata[8 * lane +: 8];
                    end
                end
                writes++;
            end
        end
    end

    // Count the macro's clock edges and the accesses that reach it
    int unsigned window_edges0 = 0;
    int unsigned window_edges1 = 0;

    always @(posedge dut.u_macro.clk0) begin
        window_edges0++;
        edges0++;
        if (scan_mode && dut.u_macro.csb0 !== 1'b1) begin
            fail(SCAN_SELECT, $sformatf("port 0 selected in scan mode (csb0 %b, web0 %b)", dut.u_macro.csb0,
                                        dut.u_macro.web0));
        end
        if (dut.u_macro.csb0 === 1'b0 && dut.u_macro.web0 === 1'b0) begin
            macro_writes++;
        end
    end

    always @(posedge dut.u_macro.clk1) begin
        window_edges1++;
        edges1++;
        if (scan_mode && dut.u_macro.csb1 !== 1'b1) begin
            fail(SCAN_SELECT, $sformatf("port 1 selected in scan mode (csb1 %b)", dut.u_macro.csb1));
        end
    end

    // Check each cycle from one falling edge to the next
    // The gated clocks are low while clk is low, so this window holds exactly one
    // rising edge of clk and every edge that the gates pass for it.
    always @(negedge clk) begin
        if (started && cycle > 0) begin
            if (window_edges0 != expected_edges0) begin
                fail(CLOCK0, $sformatf("clk0 had %0d rising edges, expected %0d (p0_en %b, scan_mode %b, scan_en %b)",
                                       window_edges0, expected_edges0, edge_p0_en, edge_scan_mode, edge_scan_en));
            end
            if (window_edges1 != expected_edges1) begin
                fail(CLOCK1, $sformatf("clk1 had %0d rising edges, expected %0d (p1_en %b, scan_mode %b, scan_en %b)",
                                       window_edges1, expected_edges1, edge_p1_en, edge_scan_mode, edge_scan_en));
            end
            if (p0_rdata !== expected_rdata0) begin
                fail(READ_DATA, $sformatf("p0_rdata %h, expected %h", p0_rdata, expected_rdata0));
            end
            if (p1_rdata !== expected_rdata1) begin
                fail(READ_DATA, $sformatf("p1_rdata %h, expected %h", p1_rdata, expected_rdata1));
            end
        end
        window_edges0 = 0;
        window_edges1 = 0;
    end

    // Catch an unknown gated clock
    always @(posedge clk) begin
        #1;
        if (started && ($isunknown(dut.u_macro.clk0) || $isunknown(dut.u_macro.clk1))) begin
            fail(UNKNOWN_CLOCK, $sformatf("macro clock unknown after a rising edge (clk0 %b, clk1 %b)",
                                          dut.u_macro.clk0, dut.u_macro.clk1));
        end
    end

    always @(dut.u_macro.clk0 or dut.u_macro.clk1) begin
        if (started && ($isunknown(dut.u_macro.clk0) || $isunknown(dut.u_macro.clk1))) begin
            fail(UNKNOWN_CLOCK, $sformatf("macro clock goes unknown (clk0 %b, clk1 %b)", dut.u_macro.clk0,
                                          dut.u_macro.clk1));
        end
    end

    // Pick the inputs of the next cycle for the current mode
    // A quarter of the addresses repeat the last word written, so that reads
    // often follow a write of the same word by one or a few cycles.
    logic [8:0] last_write_address = '0;

    task automatic choose(input int select_percent, input int write_percent);
        case (mode)
            FILL: begin
                scan_mode = 1'b0;
                scan_en   = 1'b0;
                p0_en     = 1'b1;
                p0_we     = 1'b1;
                p0_wmask  = 4'hf;
                p0_addr   = 9'(cycle);
                p1_en     = 1'b0;
            end
            FUNCTIONAL, OPEN: begin
                scan_mode = 1'b0;
                scan_en   = (mode == OPEN);
                p0_en     = ($urandom_range(99) < select_percent);
                p0_we     = ($urandom_range(99) < write_percent);
                p0_wmask  = ($urandom_range(3) == 0) ? 4'($urandom) : 4'hf;
                p0_addr   = ($urandom_range(3) == 0) ? last_write_address : 9'($urandom);
                p1_en     = ($urandom_range(99) < select_percent);
                p1_addr   = ($urandom_range(3) == 0) ? last_write_address : 9'($urandom);
            end
            SCAN: begin
                scan_mode = 1'b1;
                scan_en   = ($urandom_range(7) != 0);
                p0_en     = $urandom;
                p0_we     = $urandom;
                p0_wmask  = 4'($urandom);
                p0_addr   = 9'($urandom);
                p1_en     = $urandom;
                p1_addr   = 9'($urandom);
            end
        endcase
        p0_wdata = $urandom;
        if (p0_en && p0_we && !scan_mode) begin
            last_write_address = p0_addr;
        end

        // Keep a port 1 read off the word that port 0 writes in the same cycle
        // The macro's behaviour for that collision is undefined, so it is not tested.
        if (p0_en && p0_we && p1_en && p1_addr == p0_addr) begin
            p1_addr = p0_addr + 9'd1;
        end
    endtask

    // Drive the inputs, with a pulse on the enables inside some high phases
    // A pulse while clk is high must not reach a macro clock, because the latch of
    // the gate is closed then.
    task automatic drive(input int select_percent, input int write_percent);
        if (mode != FILL && $urandom_range(15) == 0) begin
            #(0.5 + real'($urandom_range(100)) / 100.0);
            p0_en     = ~p0_en;
            p1_en     = ~p1_en;
            scan_en   = ~scan_en;
            scan_mode = ~scan_mode;
            #(0.5 + real'($urandom_range(100)) / 100.0);
            pulses++;
            choose(select_percent, write_percent);
        end else begin
            #(0.5 + real'($urandom_range(850)) / 100.0);
            choose(select_percent, write_percent);
        end
    endtask

    // Compare the macro's contents with the reference
    task automatic compare_contents();
        int unsigned mismatches = 0;
        for (int address = 0; address < WORDS; address++) begin
            if (dut.u_macro.mem[address] !== reference[address]) begin
                if (mismatches < 5) begin
                    fail(CONTENTS, $sformatf("word %0d holds %h, expected %h", address, dut.u_macro.mem[address],
                                   reference[address]));
                end
                mismatches++;
            end
        end
        if (mismatches > 0) begin
            fail(CONTENTS, $sformatf("%0d of %0d words differ from the reference", mismatches, WORDS));
        end
    endtask

    initial begin
        int unsigned seed;
        int unsigned cycles;
        int unsigned phase_end;
        int          select_percent;
        int          write_percent;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 20000;
        end
        void'($urandom(seed));
        for (int address = 0; address < WORDS; address++) begin
            reference[address] = 'x;
        end
        $display("sram_gate: seed %0d, %0d cycles after a fill of %0d words", seed, cycles, WORDS);

        // Fill every word through port 0
        mode = FILL;
        choose(0, 0);
        started = 1'b1;
        phase_end = WORDS;

        // Run phases of random length, mode and load
        while (cycle < WORDS + cycles) begin
            @(posedge clk);
            cycle++;
            mode_cycles[mode]++;
            if (cycle >= phase_end) begin
                case ($urandom_range(9))
                    0, 1:    mode = OPEN;
                    2, 3:    mode = SCAN;
                    default: mode = FUNCTIONAL;
                endcase
                case ($urandom_range(2))
                    0:       select_percent = 10;
                    1:       select_percent = 50;
                    default: select_percent = 90;
                endcase
                write_percent = $urandom_range(20, 60);
                phase_end = cycle + $urandom_range(20, 400);
            end
            if (cycle % 5000 == 0) begin
                $display("sram_gate: cycle %0d, %0d reads, %0d writes, %0d scan cycles, %0d errors", cycle,
                         reads0 + reads1, writes, scan_cycles, errors);
            end
            drive(select_percent, write_percent);
        end

        // Deselect both ports, let the last read land and compare the contents
        mode = FUNCTIONAL;
        @(posedge clk);
        #1;
        {p0_en, p1_en, scan_en, scan_mode} = '0;
        repeat (3) @(posedge clk);
        #1;
        compare_contents();

        // Show that every case was reached
        if (writes == 0 || reads0 == 0 || reads1 == 0 || idle_cycles0 == 0 || idle_cycles1 == 0
            || open_idle_cycles == 0 || scan_cycles == 0 || scan_requests == 0 || pulses == 0) begin
            fail(CASES, "a case was never reached");
        end
        if (macro_writes != writes) begin
            fail(CONTENTS, $sformatf("the macro took %0d writes, the testbench made %0d", macro_writes, writes));
        end

        $display("sram_gate: %0d cycles (%0d functional, %0d with scan_en alone, %0d in scan mode)", cycle,
                 mode_cycles[FUNCTIONAL] + mode_cycles[FILL], mode_cycles[OPEN], mode_cycles[SCAN]);
        $display("sram_gate: %0d port 0 reads, %0d port 1 reads, %0d writes", reads0, reads1, writes);
        $display("sram_gate: %0d deselected cycles on port 0, %0d on port 1", idle_cycles0, idle_cycles1);
        $display("sram_gate: %0d clk0 and %0d clk1 edges, %0d pulses inside a high phase, %0d requests in scan mode",
                 edges0, edges1, pulses, scan_requests);
        $display("sram_gate: errors in clk0 edges %0d, clk1 edges %0d, read data %0d", check_errors[CLOCK0],
                 check_errors[CLOCK1], check_errors[READ_DATA]);
        $display("sram_gate: errors in scan selects %0d, unknown clocks %0d, contents %0d, cases %0d",
                 check_errors[SCAN_SELECT], check_errors[UNKNOWN_CLOCK], check_errors[CONTENTS], check_errors[CASES]);
        if (errors == 0) begin
            $display("SRAM GATE PASS");
        end else begin
            $display("sram_gate: %0d errors", errors);
            $display("SRAM GATE FAIL");
        end
        $finish;
    end

endmodule
