// Wear stream monitor and scoreboard
module rpe_tb_wear_monitor
    import rpe_tb_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        wear_valid,
    input  logic [31:0] wear_data,
    output logic        wear_ready
);

    // Ready pattern
    int          ready_percent = 100;
    int unsigned ready_random = 1;

    // Stall set up for one record, and the edge at which it began
    int              hold_sequence = -1;
    int              hold_words = 0;
    longint unsigned hold_edge = 0;

    // Records expected, in the order their profiles open
    // A record number of -1 marks a profile whose words are checked only for their structure, and
    // an optional profile may be dropped for want of a buffer.
    int              expect_record[$];
    int              expect_sequence[$];
    longint unsigned expect_last_point[$];
    longint unsigned expect_deadline[$];
    bit              expect_optional[$];
    logic [5:0]      expect_flags[$];

    // Record in progress
    int              word_index = 0;
    int              current_record = -1;
    int              current_sequence = 0;
    longint unsigned current_last_point = 0;
    longint unsigned current_deadline = 0;
    logic [5:0]      current_flags = '0;
    logic [8:0]      current_offset = '0;
    int              current_valid_words = 0;
    int              current_mismatches = 0;
    bit              gap_in_record = 1'b0;
    int              gap_word = 0;
    int              gap_cycles = 0;
    longint unsigned gap_edge = 0;

    // Handshake state of the previous edge
    bit          held = 1'b0;
    logic [31:0] held_data = '0;

    // Results
    int unsigned     words_taken = 0;
    int unsigned     records_done = 0;
    int unsigned     records_checked = 0;
    int unsigned     records_dropped = 0;
    int unsigned     records_cut = 0;
    int unsigned     gapped_records = 0;
    longint unsigned completion_edges[$];
    longint unsigned worst_latency = 0;
    longint unsigned last_header_edge = 0;

    initial begin
        wear_ready = 1'b1;
    end

    // Abandon the record in flight at a core reset
    always @(negedge core_rst_n) begin
        if (word_index != 0) begin
            records_cut++;
            note($sformatf("record of sequence %0d cut at word %0d by the core reset", current_sequence,
                           word_index));
        end
        word_index = 0;
        held       = 1'b0;
        forget_expected();
    end

    // Take words and drive ready
    always @(posedge core_clk) begin
        bit taken;

        if (!checking) begin
            held = 1'b0;
        end else if (core_rst_n !== 1'b1) begin
            if (wear_valid === 1'b1) begin
                fail("wear_valid high during a core reset");
            end
        end else begin
            if ($isunknown(wear_valid) || (wear_valid === 1'b1 && $isunknown(wear_data))) begin
                fail("wear_valid or wear_data unknown");
            end
            if (held && (wear_valid !== 1'b1 || wear_data !== held_data)) begin
                fail($sformatf("word %08h withdrawn or changed before it was taken (now valid %b data %08h)",
                               held_data, wear_valid, wear_data));
            end
            if (word_index != 0 && wear_ready === 1'b1 && wear_valid !== 1'b1) begin
                if (!gap_in_record) begin
                    gap_word = word_index;
                    gap_edge = core_cycle;
                end
                gap_in_record = 1'b1;
                gap_cycles++;
            end
            taken = (wear_valid === 1'b1) && (wear_ready === 1'b1);
            held      = (wear_valid === 1'b1) && (wear_ready !== 1'b1);
            held_data = wear_data;
            if (taken) begin
                take_word(wear_data);
                start_hold();
            end
        end

        if (noise) begin
            wear_ready <= random_below(ready_random, 2) == 0;
        end else if (ready_percent >= 100) begin
            wear_ready <= 1'b1;
        end else if (ready_percent <= 0) begin
            wear_ready <= 1'b0;
        end else begin
            wear_ready <= random_below(ready_random, 100) < ready_percent;
        end
    end

    // Expect the record of a profile that opens
    function automatic void expect_profile(int record, int sequence_number, longint unsigned last_point,
                                           longint unsigned deadline, bit optional = 1'b0,
                                           logic [5:0] flags = 6'd0);
        expect_record.push_back(record);
        expect_sequence.push_back(sequence_number & 63);
        expect_last_point.push_back(last_point);
        expect_deadline.push_back(deadline);
        expect_optional.push_back(optional);
        expect_flags.push_back(flags);
    endfunction

    // Hold wear_ready low once a number of words of a record have been taken
    // Ready is set from the process that takes the words, so that it is low from the edge after
    // the last word taken whatever order the simulator runs processes in.
    function automatic void hold_after(int sequence_number, int words);
        hold_sequence = sequence_number & 63;
        hold_words    = words;
        hold_edge     = 0;
    endfunction

    function automatic void start_hold();
        if (hold_sequence >= 0 && word_index == hold_words && current_sequence == hold_sequence) begin
            ready_percent = 0;
            hold_sequence = -1;
            hold_edge     = core_cycle;
            note($sformatf("wear_ready held low after %0d words of the record of sequence %0d", hold_words,
                           current_sequence));
        end
    endfunction

    // Forget the profiles still expected
    function automatic void forget_expected();
        expect_record.delete();
        expect_sequence.delete();
        expect_last_point.delete();
        expect_deadline.delete();
        expect_optional.delete();
        expect_flags.delete();
    endfunction

    // Move the timing of the newest expectation once its last point is known
    function automatic void set_last_point(longint unsigned last_point, longint unsigned deadline);
        int last;
        last = expect_record.size() - 1;
        if (last >= 0) begin
            expect_last_point[last] = last_point;
            expect_deadline[last]   = deadline;
        end
    endfunction

    function automatic string record_name();
        if (current_record >= 0) begin
            return $sformatf("record of sequence %0d (case record %0d)", current_sequence, current_record);
        end
        return $sformatf("record of sequence %0d", current_sequence);
    endfunction

    // Pick the expectation that a header answers
    function automatic void start_record(logic [31:0] header);
        int position;

        current_record      = -2;
        current_sequence    = int'(header[29:24]);
        current_last_point  = 0;
        current_deadline    = 0;
        current_offset      = header[8:0];
        current_valid_words = 0;
        current_mismatches  = 0;
        gap_in_record       = 1'b0;
        gap_word            = 0;
        gap_cycles          = 0;
        last_header_edge    = core_cycle;

        if (header[31:30] != 2'b10) begin
            fail($sformatf("header %08h without tag 2'b10 (record framing lost)", header));
        end

        position = -1;
        foreach (expect_sequence[i]) begin
            if (position < 0 && expect_sequence[i] == current_sequence) begin
                position = i;
            end
        end
        if (position < 0) begin
            fail($sformatf("record with sequence %0d that no open profile expects (header %08h)",
                           current_sequence, header));
            return;
        end

        for (int i = 0; i < position; i++) begin
            records_dropped++;
            if (!expect_optional[0]) begin
                fail($sformatf("no record for the profile of sequence %0d", expect_sequence[0]));
            end
            void'(expect_record.pop_front());
            void'(expect_sequence.pop_front());
            void'(expect_last_point.pop_front());
            void'(expect_deadline.pop_front());
            void'(expect_optional.pop_front());
            void'(expect_flags.pop_front());
        end
        current_record     = expect_record.pop_front();
        void'(expect_sequence.pop_front());
        current_last_point = expect_last_point.pop_front();
        current_deadline   = expect_deadline.pop_front();
        current_flags      = expect_flags.pop_front();
        void'(expect_optional.pop_front());

        if ((header[23:18] & current_flags) != current_flags) begin
            fail($sformatf("%s: header flags %06b lack %06b", record_name(), header[23:18], current_flags));
        end
    endfunction

    // Check one word against the record's structure and its expected value
    function automatic void take_word(logic [31:0] word);
        logic [31:0] expected;

        words_taken++;
        if (word_index == 0) begin
            start_record(word);
        end

        if (word_index >= 1 && word_index <= TARGETS) begin
            if (word[31:23] != 9'(current_offset + word_index - 1)) begin
                fail($sformatf("%s word %0d: arc index %0d, expected %0d", record_name(), word_index,
                               word[31:23], 9'(current_offset + word_index - 1)));
            end
            if (word[21:16] != 6'd0 || (!word[22] && word[15:0] != 16'd0)) begin
                fail($sformatf("%s word %0d: %08h has bits set that must be zero", record_name(), word_index,
                               word));
            end
            if (word[22]) begin
                current_valid_words++;
            end
        end
        if (word_index == RECORD_WORDS - 1 && int'(word[15:0]) != current_valid_words) begin
            fail($sformatf("%s: pose word gives %0d valid points, the point words %0d", record_name(),
                           word[15:0], current_valid_words));
        end

        if (current_record >= 0) begin
            expected = rpe_tb_cases::expected_word(current_record, word_index);
            if (word_index == 0) begin
                expected[29:24] = 6'(current_sequence);
            end
            if (word !== expected) begin
                current_mismatches++;
                if (current_mismatches <= 6) begin
                    fail($sformatf("%s word %0d: got %08h, expected %08h", record_name(), word_index, word,
                                   expected));
                end
            end
        end

        word_index++;
        if (word_index == RECORD_WORDS) begin
            finish_record();
            word_index = 0;
        end
    endfunction

    // Close a record and keep its timing
    function automatic void finish_record();
        longint unsigned latency;
        records_done++;
        completion_edges.push_back(core_cycle);
        if (current_record >= 0) begin
            records_checked++;
            if (current_mismatches > 6) begin
                fail($sformatf("%s: %0d words differ in all", record_name(), current_mismatches));
            end
        end
        if (current_last_point != 0) begin
            latency = core_cycle - current_last_point;
            if (latency > worst_latency) begin
                worst_latency = latency;
            end
        end
        if (current_deadline != 0 && core_cycle > current_deadline) begin
            fail($sformatf("%s: last word at edge %0d, after its deadline %0d", record_name(), core_cycle,
                           current_deadline));
        end
        if (gap_in_record) begin
            gapped_records++;
            fail({$sformatf("%s: wear_valid low with wear_ready high for %0d cycles, ", record_name(), gap_cycles),
                  $sformatf("first at edge %0d before word %0d (header at edge %0d)", gap_edge, gap_word,
                            last_header_edge)});
        end
    endfunction

    // Fail for every profile still waiting for its record
    function automatic void check_all_arrived();
        if (word_index != 0) begin
            fail($sformatf("%s stopped after %0d words", record_name(), word_index));
        end
        foreach (expect_sequence[i]) begin
            records_dropped++;
            if (!expect_optional[i]) begin
                fail($sformatf("no record for the profile of sequence %0d", expect_sequence[i]));
            end
        end
        forget_expected();
    endfunction

    // Clear the figures before a measured stretch
    function automatic void clear_figures();
        completion_edges.delete();
        worst_latency = 0;
    endfunction

    // Mean cycles between consecutive record completions
    function automatic int mean_interval();
        if (completion_edges.size() < 2) begin
            return 0;
        end
        return int'((completion_edges[completion_edges.size() - 1] - completion_edges[0])
                    / (completion_edges.size() - 1));
    endfunction

    // Wait until no record is expected or in flight
    task automatic wait_records(input int limit);
        int waited;
        waited = 0;
        while ((expect_sequence.size() > 0 || word_index != 0) && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
    endtask

endmodule
