// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam time SHIFT_PERIOD = 40ns;
    localparam time RING_OFFSET = 13ns;
    localparam int MARKER_BITS = 10;

    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (TRACED_LENGTH[chain] > longest) longest = TRACED_LENGTH[chain];
        end
        return longest;
    endfunction

    // The pattern is longer than every chain, so that each chain holds nothing
    // but pattern bits when the ring clock pauses.
    localparam int LONGEST = longest_chain();
    localparam int PATTERN_BITS = LONGEST + 64;
    localparam int RUN_CYCLES = LONGEST + PATTERN_BITS;
    localparam int PAUSE_CYCLE = LONGEST;
    localparam int PAUSE_CYCLES = 5;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAIN_COUNT-1:0] scan_in = '0;
    wire [CHAIN_COUNT-1:0] scan_out;
    wire stripe_credit;
    wire wear_valid;
    wire [31:0] wear_data;
    wire ring_out_valid;
    wire [15:0] ring_out_data;

    logic observed [CHAIN_COUNT][RUN_CYCLES + 1];
    bit core_done = 1'b0;
    bit ring_done = 1'b0;

    sylph_rpe dut (
        .core_clk         (core_clk),
        .core_rst_n       (1'b1),
        .ring_clk         (ring_clk),
        .ring_rst_n       (1'b1),
        .scan_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .stripe_valid     (1'b0),
        .stripe_column    (11'd0),
        .stripe_row       (16'd0),
        .stripe_intensity (8'd0),
        .stripe_credit    (stripe_credit),
        .wear_valid       (wear_valid),
        .wear_data        (wear_data),
        .wear_ready       (1'b0),
        .ring_in_valid    (1'b0),
        .ring_in_data     (16'd0),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data)
    );

    // Marker 1110, chain number, 0, then 0011 repeated
    function automatic logic pattern_bit(int chain, int index);
        if (index < 3) return 1'b1;
        if (index == 3) return 1'b0;
        if (index < 9) return 1'(chain >> (8 - index));
        if (index == 9) return 1'b0;
        if (index < PATTERN_BITS) return ((index - MARKER_BITS) % 4) >= 2;
        return 1'b0;
    endfunction

    function automatic logic expected_bit(int chain, int index);
        return pattern_bit(chain, index) ^ INVERTED[chain];
    endfunction

    // Sample the chains of one clock after its rising edge and drive the next bits
    function automatic void step(bit on_ring, int cycle);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (ON_RING_CLOCK[chain] != on_ring) continue;
            observed[chain][cycle] = scan_out[chain];
            scan_in[chain] = pattern_bit(chain, cycle);
        end
    endfunction

    // Run the core clock without a break
    initial begin : core_domain
        for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
            step(1'b0, cycle);
            #(SHIFT_PERIOD / 2) core_clk = 1'b1;
            #(SHIFT_PERIOD / 2) core_clk = 1'b0;
            if ((cycle + 1) % 200 == 0) begin
                $display("scan shift: core_clk cycle %0d of %0d at %0t", cycle + 1, RUN_CYCLES, $time);
            end
        end
        step(1'b0, RUN_CYCLES);
        core_done = 1'b1;
    end

    // Stop the ring clock for a few cycles once every chain is full of pattern
    // bits. A chain that mixes the two clocks then drops or repeats bits.
    initial begin : ring_domain
        #(RING_OFFSET);
        for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
            step(1'b1, cycle);
            if (cycle == PAUSE_CYCLE) begin
                #(PAUSE_CYCLES * SHIFT_PERIOD);
                $display("scan shift: ring_clk paused for %0d cycles after cycle %0d", PAUSE_CYCLES, cycle);
            end
            #(SHIFT_PERIOD / 2) ring_clk = 1'b1;
            #(SHIFT_PERIOD / 2) ring_clk = 1'b0;
        end
        step(1'b1, RUN_CYCLES);
        ring_done = 1'b1;
    end

    function automatic bit pattern_at(int chain, int cycle);
        for (int index = 0; index < PATTERN_BITS; index++) begin
            if (observed[chain][cycle + index] !== expected_bit(chain, index)) return 1'b0;
        end
        return 1'b1;
    endfunction

    // Find the first cycle from which the whole pattern follows at a chain's output
    // The flip-flops start at X here, but a two-state simulator starts them at
    // random values that can hold a marker, so only the whole pattern counts.
    function automatic int find_pattern(int chain);
        for (int cycle = 0; cycle + PATTERN_BITS - 1 <= RUN_CYCLES; cycle++) begin
            if (pattern_at(chain, cycle)) return cycle;
        end
        return -1;
    endfunction

    // Find the first marker of any chain at a chain's output
    function automatic int find_marker(int chain, output int marked_chain);
        for (int cycle = 0; cycle + MARKER_BITS - 1 <= RUN_CYCLES; cycle++) begin
            bit found = 1'b1;
            int number = 0;
            for (int index = 0; index < MARKER_BITS; index++) begin
                logic value = observed[chain][cycle + index] ^ INVERTED[chain];
                if (index >= 4 && index < 9) begin
                    if ($isunknown(value)) found = 1'b0;
                    number = (number << 1) | int'(value === 1'b1);
                end else if (value !== pattern_bit(0, index)) begin
                    found = 1'b0;
                end
            end
            if (found) begin
                marked_chain = number;
                return cycle;
            end
        end
        marked_chain = -1;
        return -1;
    endfunction

    // Check each chain's delay, and say where a failing chain went wrong
    function automatic bit check_chain(int chain);
        string clock_name = ON_RING_CLOCK[chain] ? "ring_clk" : "core_clk";
        string label = $sformatf("chain %2d", chain);
        int length = find_pattern(chain);
        int marked_chain;
        int marker;
        int compared = 0;
        int differ = 0;
        int first_difference = -1;

        if (length >= 0) begin
            if (length != TRACED_LENGTH[chain] || length > CHAIN_LIMIT) begin
                $display("FAIL %s: pattern after %0d %s cycles, %0d flip-flops traced, at most %0d", label, length,
                         clock_name, TRACED_LENGTH[chain], CHAIN_LIMIT);
                return 1'b0;
            end
            $display("PASS %s: %4d flip-flops on %s, %0d bits in order", label, length, clock_name, PATTERN_BITS);
            return 1'b1;
        end

        marker = find_marker(chain, marked_chain);
        if (marker < 0) begin
            $display("FAIL %s: no marker at scan_out within %0d %s cycles, last bit %b", label, RUN_CYCLES,
                     clock_name, observed[chain][RUN_CYCLES]);
            return 1'b0;
        end
        if (marked_chain != chain) begin
            $display("FAIL %s: marker of chain %0d after %0d %s cycles", label, marked_chain, marker, clock_name);
            return 1'b0;
        end
        for (int index = 0; index < PATTERN_BITS && marker + index <= RUN_CYCLES; index++) begin
            compared++;
            if (observed[chain][marker + index] !== expected_bit(chain, index)) begin
                differ++;
                if (first_difference < 0) first_difference = index;
            end
        end
        $display("FAIL %s: marker after %0d %s cycles, %0d flip-flops traced, %0d of %0d bits differ (first %0d)",
                 label, marker, clock_name, TRACED_LENGTH[chain], differ, compared, first_difference);
        return 1'b0;
    endfunction

    initial begin : judge
        int failed;
        $timeformat(-9, 0, " ns", 0);
        $display("scan shift: %0d chains, %0d-bit pattern, %0d cycles of %0t on each clock", CHAIN_COUNT,
                 PATTERN_BITS, RUN_CYCLES, SHIFT_PERIOD);
        wait (core_done && ring_done);
        failed = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (!check_chain(chain)) failed++;
        end
        if (failed) begin
            $error("FAIL scan shift: %0d of %0d chains", failed, CHAIN_COUNT);
        end else begin
            $display("PASS scan shift: %0d chains", CHAIN_COUNT);
        end
        $finish;
    end

endmodule
