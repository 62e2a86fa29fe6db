// Register ring unit testbench
`timescale 1ns/1ps

module ring_tb;

    import rpe_pkg::*;

    localparam int CORE_RESET_CYCLES = 16;
    localparam int RING_RESET_CYCLES = 1;
    localparam int REPLY_TIMEOUT = 400;
    localparam logic [3:0] OTHER_NODE = 4'h3;

    // Clocks and resets
    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic ring_rst_n = 1'b0;
    logic core_rst_n = 1'b0;

    always #20 ring_clk = !ring_clk;
    always #5.5555 core_clk = !core_clk;

    logic rst_n;
    logic ring_rst_sync_n;

    rpe_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_n)
    );

    rpe_reset_sync #(.SYNC_ASSERT(1'b0)) u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .scan_mode (1'b0),
        .rst_out_n (ring_rst_sync_n)
    );

    // Ring node, crossing and register file
    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        ring_req_push;
    logic [32:0] ring_req_data;
    logic        ring_req_full;
    logic        ring_rsp_pop;
    logic [31:0] ring_rsp_data;
    logic        ring_rsp_empty;
    logic        packet_error;
    logic        core_in_reset;
    logic        core_req_pop;
    logic [32:0] core_req_data;
    logic        core_req_empty;
    logic        core_rsp_push;
    logic [31:0] core_rsp_data;
    logic        core_rsp_full;
    logic        core_error;
    logic        ring_in_reset;

    rpe_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_sync_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .req_push       (ring_req_push),
        .req_data       (ring_req_data),
        .req_full       (ring_req_full),
        .rsp_pop        (ring_rsp_pop),
        .rsp_data       (ring_rsp_data),
        .rsp_empty      (ring_rsp_empty),
        .core_in_reset  (core_in_reset),
        .packet_error   (packet_error)
    );

    rpe_ring_cdc u_ring_cdc (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_sync_n),
        .core_clk       (core_clk),
        .core_rst_n     (rst_n),
        .ring_req_push  (ring_req_push),
        .ring_req_data  (ring_req_data),
        .ring_req_full  (ring_req_full),
        .ring_rsp_pop   (ring_rsp_pop),
        .ring_rsp_data  (ring_rsp_data),
        .ring_rsp_empty (ring_rsp_empty),
        .ring_error     (packet_error),
        .core_in_reset  (core_in_reset),
        .core_req_pop   (core_req_pop),
        .core_req_data  (core_req_data),
        .core_req_empty (core_req_empty),
        .core_rsp_push  (core_rsp_push),
        .core_rsp_data  (core_rsp_data),
        .core_rsp_full  (core_rsp_full),
        .core_error     (core_error),
        .ring_in_reset  (ring_in_reset)
    );

    settings_t   settings;
    logic        run;
    logic [3:0]  engine_status = '0;
    logic [4:0]  table_en;
    logic        table_we;
    logic [8:0]  table_addr;
    logic [31:0] table_wdata;
    logic [31:0] table_rdata [5];

    rpe_regs u_regs (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .req_pop          (core_req_pop),
        .req_data         (core_req_data),
        .req_empty        (core_req_empty),
        .rsp_push         (core_rsp_push),
        .rsp_data         (core_rsp_data),
        .rsp_full         (core_rsp_full),
        .ring_in_reset    (ring_in_reset),
        .ring_error       (core_error),
        .settings         (settings),
        .run              (run),
        .status           (engine_status),
        .count_profile    (1'b0),
        .count_record     (1'b0),
        .count_dropped    (1'b0),
        .count_order      (1'b0),
        .count_incomplete (1'b0),
        .count_overrun    (1'b0),
        .table_en         (table_en),
        .table_we         (table_we),
        .table_addr       (table_addr),
        .table_wdata      (table_wdata),
        .table_rdata      (table_rdata)
    );

    // Table memories: calibration even/odd, signature, distance even/odd
    for (genvar t = 0; t < 5; t++) begin : g_table
        logic [31:0] unused_p1;

        rpe_sram_512x32 u_memory (
            .clk       (core_clk),
            .scan_mode (1'b0),
            .p0_en     (table_en[t]),
            .p0_we     (table_we),
            .p0_wmask  (4'hf),
            .p0_addr   (table_addr),
            .p0_wdata  (table_wdata),
            .p0_rdata  (table_rdata[t]),
            .p1_en     (1'b0),
            .p1_addr   (9'd0),
            .p1_rdata  (unused_p1)
        );
    end

    // Expected state
    logic [31:0] expect_table [4][1024];
    logic [31:0] expect_register [32];
    int errors = 0;
    int checks = 0;

    task automatic fail(string message);
        $error("%s", message);
        errors++;
    endtask

    // Ring output monitor: packets are framed by valid
    typedef logic [15:0] flits_t [$];
    flits_t out_packets [$];
    flits_t current_out;
    logic   last_out_valid = 1'b0;

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            current_out.push_back(ring_out_data);
        end else if (last_out_valid) begin
            out_packets.push_back(current_out);
            current_out = {};
        end
        last_out_valid <= ring_out_valid;
    end

    // Forward buffer never overflows
    int forward_peak = 0;

    always @(posedge ring_clk) begin
        if (u_ring_node.forward_count > forward_peak) forward_peak = u_ring_node.forward_count;
        if (u_ring_node.hold_valid && u_ring_node.forward_count == 34) begin
            $error("forward buffer full with a flit to push");
            errors++;
        end
    end

    // Packet builders
    function automatic logic [15:0] header(logic [1:0] kind, logic [3:0] node, logic [3:0] tag,
                                           int words);
        return {kind, 2'b00, node, tag, 4'(words - 1)};
    endfunction

    function automatic flits_t read_request(logic [3:0] tag, logic [3:0] space, int address,
                                            int words);
        flits_t flits;
        flits.push_back(header(KIND_READ, NODE_ID, tag, words));
        flits.push_back({space, 2'b00, 10'(address)});
        return flits;
    endfunction

    function automatic flits_t write_request(logic [3:0] tag, logic [3:0] space, int address,
                                             logic [31:0] words [$]);
        flits_t flits;
        flits.push_back(header(KIND_WRITE, NODE_ID, tag, words.size()));
        flits.push_back({space, 2'b00, 10'(address)});
        foreach (words[i]) begin
            flits.push_back(words[i][31:16]);
            flits.push_back(words[i][15:0]);
        end
        return flits;
    endfunction

    // Send a packet followed by one idle slot
    task automatic send(flits_t flits);
        foreach (flits[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = flits[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
    endtask

    function automatic logic is_own_reply(flits_t packet);
        return packet.size() > 0 && packet[0][15] && packet[0][11:8] == NODE_ID;
    endfunction

    // Wait for this node's next reply; foreign packets are left in the queue
    task automatic wait_reply(output flits_t reply, output logic found);
        found = 1'b0;
        for (int cycle = 0; cycle < REPLY_TIMEOUT && !found; cycle++) begin
            @(posedge ring_clk);
            #1;
            for (int i = 0; i < out_packets.size(); i++) begin
                if (is_own_reply(out_packets[i])) begin
                    reply = out_packets[i];
                    out_packets.delete(i);
                    found = 1'b1;
                    break;
                end
            end
        end
    endtask

    task automatic expect_no_reply(string what);
        flits_t reply;
        logic   found;
        wait_reply(reply, found);
        checks++;
        if (found) fail($sformatf("%s: unexpected reply %h", what, reply[0]));
    endtask

    // Requests with checked replies
    task automatic read_words(logic [3:0] space, int address, int words, logic [1:0] status_expected,
                              output logic [31:0] data [$]);
        flits_t reply;
        logic   found;
        logic [3:0] tag;
        tag = 4'($urandom);
        data = {};
        send(read_request(tag, space, address, words));
        wait_reply(reply, found);
        checks++;
        if (!found) begin
            fail($sformatf("read %0d:%h: no reply", space, address));
            return;
        end
        if (reply[0] !== {KIND_READ_REPLY, status_expected, NODE_ID, tag, 4'(words - 1)}) begin
            fail($sformatf("read %0d:%h x%0d: header %h, status expected %0d", space, address,
                           words, reply[0], status_expected));
            return;
        end
        if (status_expected != STATUS_OK) begin
            if (reply.size() != 1) fail("error reply is not the header alone");
            return;
        end
        if (reply.size() != 1 + 2 * words) begin
            fail($sformatf("read reply of %0d flits for %0d words", reply.size(), words));
            return;
        end
        for (int i = 0; i < words; i++) data.push_back({reply[1 + 2 * i], reply[2 + 2 * i]});
    endtask

    task automatic write_words(logic [3:0] space, int address, logic [31:0] words [$],
                               logic [1:0] status_expected);
        flits_t reply;
        logic   found;
        logic [3:0] tag;
        tag = 4'($urandom);
        send(write_request(tag, space, address, words));
        wait_reply(reply, found);
        checks++;
        if (!found) begin
            fail($sformatf("write %0d:%h: no reply", space, address));
            return;
        end
        if (reply.size() != 1 ||
            reply[0] !== {KIND_WRITE_REPLY, status_expected, NODE_ID, tag, 4'(words.size() - 1)}) begin
            fail($sformatf("write %0d:%h: reply %h (%0d flits), status expected %0d", space,
                           address, reply[0], reply.size(), status_expected));
            return;
        end
        if (status_expected == STATUS_OK) begin
            foreach (words[i]) begin
                if (space == SPACE_REGS) begin
                    expect_register[address + i] = words[i];
                end else begin
                    expect_table[space][address + i] = words[i];
                end
            end
        end
    endtask

    task automatic check_read(logic [3:0] space, int address, int words);
        logic [31:0] data [$];
        read_words(space, address, words, STATUS_OK, data);
        foreach (data[i]) begin
            logic [31:0] expected;
            expected = (space == SPACE_REGS) ? expect_register[address + i] :
                                               expect_table[space][address + i];
            if (data[i] !== expected) begin
                fail($sformatf("space %0d word %h: read %h, expected %h", space, address + i,
                               data[i], expected));
            end
        end
    endtask

    function automatic logic [31:0] pattern(int seed, int index);
        return {16'(seed * 4099 + index * 17), 16'(index ^ (seed << 6))};
    endfunction

    function automatic logic [31:0] register_reset(int address);
        case (10'(address))
            REG_ID:        return ID_VALUE;
            REG_THRESHOLD: return 32'(THRESHOLD_RESET);
            REG_SPACING:   return 32'(SPACING_RESET);
            REG_N_MIN:     return 32'(N_MIN_RESET);
            REG_PIVOT_MIN: return 32'(PIVOT_MIN_RESET);
            default:       return '0;
        endcase
    endfunction

    task automatic expect_registers_reset();
        for (int i = 0; i < 32; i++) expect_register[i] = register_reset(i);
        expect_register[REG_STATUS] = {28'd0, engine_status};
    endtask

    // Resets at their minimum lengths
    task automatic pulse_ring_reset();
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #3 ring_rst_n = 1'b1;
    endtask

    task automatic pulse_core_reset();
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #2 core_rst_n = 1'b1;
    endtask

    task automatic settle();
        repeat (12) @(posedge ring_clk);
        out_packets = {};
    endtask

    // Words of a table region are old, or new up to some word and old after it
    task automatic check_prefix(string what, logic [3:0] space, int address, logic [31:0] old [$],
                                logic [31:0] written [$], output int taken);
        logic [31:0] data [$];
        read_words(space, address, old.size(), STATUS_OK, data);
        taken = 0;
        while (taken < data.size() && data[taken] === written[taken]) taken++;
        for (int i = taken; i < data.size(); i++) begin
            if (data[i] !== old[i]) begin
                fail($sformatf("%s: word %0d reads %h, neither old %h nor a prefix of the write",
                               what, i, data[i], old[i]));
            end
        end
        foreach (data[i]) expect_table[space][address + i] = data[i];
    endtask

    // Tests
    task automatic test_registers();
        logic [31:0] data [$];
        logic [31:0] words [$];
        $display("registers: read, write, bursts, read-only, bad address");
        check_read(SPACE_REGS, REG_ID, 1);
        check_read(SPACE_REGS, REG_ID, 10);
        words = '{32'h0000_00a5, 32'h0000_1234, 32'h0000_0107, 32'hfe80_0440, 32'h0000_01ff,
                  32'h0000_0033, 32'hc200_c600};
        write_words(SPACE_REGS, REG_THRESHOLD, words, STATUS_OK);
        check_read(SPACE_REGS, REG_ID, 10);
        if (settings.threshold !== 8'ha5 || settings.spacing !== 16'h1234 || settings.n_min !== 9'h107)
            fail("settings do not follow the registers");
        write_words(SPACE_REGS, REG_N_MIN, '{32'd1}, STATUS_OK);
        if (settings.n_min !== 9'd3) fail("N_MIN under 3 does not act as 3");
        write_words(SPACE_REGS, REG_ID, '{32'hffff_ffff}, STATUS_OK);
        expect_register[REG_ID] = ID_VALUE;
        write_words(SPACE_REGS, REG_STATUS, '{32'hffff_ffff}, STATUS_OK);
        expect_register[REG_STATUS] = {28'd0, engine_status};
        check_read(SPACE_REGS, REG_ID, 3);
        check_read(SPACE_REGS, REG_PROFILES, 7);
        read_words(SPACE_REGS, 10'h00a, 1, STATUS_BAD_ADDR, data);
        read_words(SPACE_REGS, REG_PIVOT_MIN, 4, STATUS_BAD_ADDR, data);
        read_words(SPACE_REGS, REG_RING_ERR, 2, STATUS_BAD_ADDR, data);
        read_words(4'd5, 0, 1, STATUS_BAD_ADDR, data);
        write_words(SPACE_REGS, 10'h00f, '{32'h1, 32'h2}, STATUS_BAD_ADDR);
    endtask

    task automatic test_tables();
        logic [31:0] words [$];
        logic [31:0] data [$];
        $display("tables: bursts while stopped, limits, busy");
        for (int space = 1; space <= 3; space++) begin
            int size;
            size = (space == SPACE_SIGNATURE) ? 512 : 1024;
            for (int start = 0; start < size; start += 16) begin
                words = {};
                for (int i = 0; i < 16; i++) words.push_back(pattern(space, start + i));
                write_words(4'(space), start, words, STATUS_OK);
            end
            check_read(4'(space), 0, 16);
            check_read(4'(space), size - 16, 16);
            check_read(4'(space), 31, 3);
            check_read(4'(space), 33, 1);
            read_words(4'(space), size - 2, 4, STATUS_BAD_ADDR, data);
            write_words(4'(space), size - 1, '{32'h1, 32'h2}, STATUS_BAD_ADDR);
        end

        // Any stage busy
        engine_status = 4'b0101;
        expect_register[REG_STATUS] = 32'h5;
        write_words(SPACE_CALIBRATION, 64, '{32'hdead_beef}, STATUS_BUSY);
        read_words(SPACE_DISTANCE, 64, 2, STATUS_BUSY, data);
        check_read(SPACE_REGS, REG_STATUS, 1);
        engine_status = 4'b0000;
        expect_register[REG_STATUS] = 32'h0;

        // Running
        write_words(SPACE_REGS, REG_CONTROL, '{32'h1}, STATUS_OK);
        write_words(SPACE_SIGNATURE, 7, '{32'hdead_beef}, STATUS_BUSY);
        write_words(SPACE_REGS, REG_CONTROL, '{32'h0}, STATUS_OK);
        check_read(SPACE_CALIBRATION, 64, 1);
        check_read(SPACE_SIGNATURE, 7, 1);
    endtask

    // Foreign packets pass unchanged and in order around this node's replies
    task automatic test_forwarding();
        flits_t sent [$];
        flits_t packet;
        flits_t reply;
        logic   found;
        int     seen;
        $display("forwarding: foreign requests and all replies, around a long reply");

        for (int round = 0; round < 16; round++) begin
            sent = {};
            out_packets = {};
            // A 16-word read whose 33-flit reply must go out while packets keep arriving. The
            // later rounds follow the request with a quiet spell and then 34-flit packets, so
            // that the reply starts just before a long packet.
            send(read_request(4'(round), SPACE_DISTANCE, 128, 16));
            if (round >= 3) repeat (round + 3) @(negedge ring_clk);
            for (int i = 0; i < 12; i++) begin
                packet = {};
                case (round >= 3 ? 0 : (i + round) % 4)
                    0: packet.push_back(header(KIND_WRITE, OTHER_NODE, 4'(i), 16));
                    1: packet.push_back(header(KIND_READ_REPLY, 4'h6, 4'(i), 16));
                    2: packet.push_back(header(KIND_WRITE_REPLY, 4'h9, 4'(i), 1));
                    default: packet.push_back(header(KIND_READ, 4'h1, 4'(i), 1));
                endcase
                for (int j = 0; j < (round >= 3 ? 33 : (i * 7 + round) % 34); j++)
                    packet.push_back(16'($urandom));
                sent.push_back(packet);
                send(packet);
                repeat ($urandom_range(0, 3)) @(negedge ring_clk);
            end
            wait_reply(reply, found);
            checks++;
            if (!found || reply.size() != 33) begin
                fail("long reply missing or cut while forwarding");
            end else begin
                for (int i = 0; i < 16; i++) begin
                    if ({reply[1 + 2 * i], reply[2 + 2 * i]} !== expect_table[SPACE_DISTANCE][128 + i])
                        fail("long reply data wrong while forwarding");
                end
            end
            repeat (80) @(posedge ring_clk);

            // Foreign packets in order, each unchanged; own replies already taken out
            seen = 0;
            foreach (out_packets[i]) begin
                checks++;
                if (seen >= sent.size()) begin
                    fail("extra packet on ring_out");
                end else if (out_packets[i] != sent[seen]) begin
                    fail($sformatf("forwarded packet %0d changed or out of order", seen));
                end
                seen++;
            end
            if (seen != sent.size()) fail($sformatf("%0d of %0d packets forwarded", seen, sent.size()));
        end
        out_packets = {};
        $display("  forward buffer peak %0d flits", forward_peak);
    endtask

    task automatic test_malformed();
        flits_t packet;
        logic [31:0] words [$];
        logic [31:0] data [$];
        int errors_before;
        $display("malformed packets: short and long requests discarded and counted");
        read_words(SPACE_REGS, REG_RING_ERR, 1, STATUS_OK, data);
        errors_before = int'(data[0]);

        packet = read_request(4'h1, SPACE_REGS, REG_ID, 1);
        packet.pop_back();
        send(packet);
        expect_no_reply("header alone");

        packet = read_request(4'h2, SPACE_REGS, REG_ID, 1);
        packet.push_back(16'h1234);
        send(packet);
        expect_no_reply("read with an extra flit");

        words = '{32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444};
        packet = write_request(4'h3, SPACE_CALIBRATION, 200, words);
        packet.pop_back();
        send(packet);
        expect_no_reply("write one flit short");

        packet = write_request(4'h4, SPACE_CALIBRATION, 200, words);
        packet.push_back(16'h5555);
        send(packet);
        expect_no_reply("write one flit long");

        packet = write_request(4'h5, SPACE_CALIBRATION, 200, words);
        for (int i = 0; i < 40; i++) packet.push_back(16'(i));
        send(packet);
        expect_no_reply("write far too long");

        check_read(SPACE_CALIBRATION, 200, 4);
        read_words(SPACE_REGS, REG_RING_ERR, 1, STATUS_OK, data);
        checks++;
        if (int'(data[0]) != errors_before + 5) begin
            fail($sformatf("RING_ERR counted %0d, expected %0d", int'(data[0]) - errors_before, 5));
        end
    endtask

    // Ring reset at each flit of a write. Either the ring master restarts with an access in the
    // first ring cycle after the reset, or the rest of the packet keeps arriving from upstream.
    // The packet ends in a well-formed write request to a canary word, which the node must not
    // take for a header whatever flit its reset ends on.
    localparam int CANARY = 1000;

    task automatic test_ring_reset_in_write(logic upstream_continues);
        flits_t packet;
        logic [31:0] old [$];
        logic [31:0] written [$];
        logic [31:0] data [$];
        int taken;
        int flits;
        $display("ring reset at each flit of a write, %s",
                 upstream_continues ? "rest of the packet still arriving" : "then an access at once");
        for (int point = 0; point < 40; point++) begin
            int address;
            address = 256 + 4 * (point % 32);
            old = {};
            written = {};
            for (int i = 0; i < 4; i++) old.push_back(expect_table[SPACE_DISTANCE][address + i]);
            written.push_back(pattern(upstream_continues ? 200 + point : 100 + point, 0));
            written.push_back(pattern(upstream_continues ? 200 + point : 100 + point, 1));
            written.push_back({header(KIND_WRITE, NODE_ID, 4'h9, 1), SPACE_DISTANCE, 2'b00, 10'(CANARY)});
            written.push_back(32'h0bad_cafe);
            packet = write_request(4'(point), SPACE_DISTANCE, address, written);
            flits = packet.size();
            out_packets = {};

            if (upstream_continues) begin
                fork
                    send(packet);
                    begin
                        repeat (point + 1) @(negedge ring_clk);
                        pulse_ring_reset();
                    end
                join
                repeat (4) @(negedge ring_clk);
                out_packets = {};
                current_out = {};
                check_read(SPACE_REGS, REG_ID, 1);
            end else begin
                // Drive the write up to slot point, where the whole ring resets
                for (int slot = 0; slot < point && slot <= flits; slot++) begin
                    @(negedge ring_clk);
                    ring_in_valid = (slot < flits);
                    ring_in_data  = (slot < flits) ? packet[slot] : '0;
                end
                if (point > flits) repeat (point - flits - 1) @(negedge ring_clk);
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
                pulse_ring_reset();
                out_packets = {};
                current_out = {};

                // First ring cycle after the reset: the node is still resynchronizing
                send(read_request(4'hf, SPACE_REGS, REG_ID, 1));
                expect_no_reply($sformatf("read right after a ring reset at slot %0d", point));
            end

            check_prefix($sformatf("ring reset at slot %0d of %0d", point, flits), SPACE_DISTANCE,
                         address, old, written, taken);
            if (point < flits && taken != 0) begin
                fail($sformatf("reset at slot %0d wrote %0d words of an unfinished packet", point,
                               taken));
            end
            check_read(SPACE_DISTANCE, CANARY, 1);
        end
    endtask

    // Core reset at each cycle of a table write
    task automatic test_core_reset_in_write();
        flits_t packet;
        flits_t reply;
        logic   found;
        logic [31:0] old [$];
        logic [31:0] written [$];
        int taken;
        int whole = 0;
        int none = 0;
        $display("core reset in each cycle of a table write");
        for (int point = 0; point < 120; point++) begin
            int address;
            address = 512 + 16 * (point % 32);
            old = {};
            written = {};
            for (int i = 0; i < 16; i++) begin
                old.push_back(expect_table[SPACE_CALIBRATION][address + i]);
                written.push_back(pattern(300 + point, i));
            end
            packet = write_request(4'(point), SPACE_CALIBRATION, address, written);
            out_packets = {};
            fork
                send(packet);
                begin
                    repeat (packet.size() * 3 + point) @(negedge core_clk);
                    pulse_core_reset();
                end
            join
            wait_reply(reply, found);
            checks++;
            if (!found || reply.size() != 1 || reply[0][15:14] != KIND_WRITE_REPLY ||
                (reply[0][13:12] != STATUS_OK && reply[0][13:12] != STATUS_RESET)) begin
                fail($sformatf("core reset %0d cycles into a write: bad or missing reply", point));
            end
            settle();
            expect_registers_reset();
            check_prefix($sformatf("core reset %0d cycles into a write", point), SPACE_CALIBRATION,
                         address, old, written, taken);
            if (found && reply[0][13:12] == STATUS_OK && taken != 16) begin
                fail($sformatf("write answered ok but only %0d words written", taken));
            end
            if (taken == 16) whole++;
            if (taken == 0) none++;
        end
        $display("  whole writes %0d, none %0d, partial %0d", whole, none, 120 - whole - none);
    endtask

    // Core reset while a read is in flight
    task automatic test_core_reset_in_read();
        flits_t reply;
        logic   found;
        int ok = 0;
        int reset = 0;
        $display("core reset while a table read is in flight");
        for (int point = 0; point < 160; point++) begin
            out_packets = {};
            fork
                send(read_request(4'(point), SPACE_SIGNATURE, 64, 16));
                begin
                    repeat (point) @(negedge core_clk);
                    pulse_core_reset();
                end
            join
            wait_reply(reply, found);
            checks++;
            if (!found) begin
                fail($sformatf("core reset %0d cycles into a read: no reply", point));
            end else if (reply[0][13:12] == STATUS_RESET) begin
                if (reply.size() != 1) fail("reset reply is not the header alone");
                reset++;
            end else if (reply[0][13:12] == STATUS_OK) begin
                if (reply.size() != 33) fail("read reply cut by a core reset");
                for (int i = 0; i < 16 && reply.size() == 33; i++) begin
                    if ({reply[1 + 2 * i], reply[2 + 2 * i]} !== expect_table[SPACE_SIGNATURE][64 + i])
                        fail("read reply data wrong around a core reset");
                end
                ok++;
            end else begin
                fail($sformatf("core reset in a read: status %0d", reply[0][13:12]));
            end
            settle();
        end
        expect_registers_reset();
        check_read(SPACE_REGS, REG_ID, 10);
        $display("  replies ok %0d, reset %0d", ok, reset);
    endtask

    // Requests during a core reset get status reset, and the ring keeps forwarding
    task automatic test_during_core_reset();
        flits_t reply;
        flits_t packet;
        logic   found;
        logic [31:0] data [$];
        $display("requests during a core reset, and right after it");

        // Leave one malformed packet counted, so the error toggle stands at one
        packet = read_request(4'h1, SPACE_REGS, REG_ID, 1);
        packet.pop_back();
        send(packet);
        repeat (10) @(posedge ring_clk);

        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        read_words(SPACE_REGS, REG_ID, 1, STATUS_RESET, data);
        write_words(SPACE_CALIBRATION, 0, '{32'h0bad_0bad}, STATUS_RESET);
        packet = '{header(KIND_READ, OTHER_NODE, 4'h2, 1), 16'h0000};
        out_packets = {};
        send(packet);
        repeat (20) @(posedge ring_clk);
        checks++;
        if (out_packets.size() != 1 || out_packets[0] != packet) fail("no forwarding during a core reset");
        core_rst_n = 1'b1;

        // First ring cycle after the reset: reset or ok, well formed either way
        send(read_request(4'h7, SPACE_REGS, REG_ID, 1));
        wait_reply(reply, found);
        checks++;
        if (!found || !((reply.size() == 1 && reply[0][13:12] == STATUS_RESET) ||
                        (reply.size() == 3 && reply[0][13:12] == STATUS_OK &&
                         {reply[1], reply[2]} == ID_VALUE))) begin
            fail("access right after a core reset: bad reply");
        end
        settle();
        expect_registers_reset();
        check_read(SPACE_REGS, REG_ID, 10);
        check_read(SPACE_REGS, REG_PROFILES, 7);
        check_read(SPACE_CALIBRATION, 0, 16);
    endtask

    // Both resets together, then accesses at once
    task automatic test_both_resets();
        $display("both resets together");
        fork
            pulse_ring_reset();
            pulse_core_reset();
        join
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        settle();
        expect_registers_reset();
        check_read(SPACE_REGS, REG_ID, 10);
        check_read(SPACE_DISTANCE, 1008, 16);
    endtask

    // Watchdog
    initial begin
        #50ms;
        $display("RING FAIL: watchdog");
        $fatal(1);
    end

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        for (int i = 0; i < 32; i++) expect_register[i] = '0;

        // Both resets, ring first released
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        expect_registers_reset();
        settle();

        test_registers();
        test_tables();
        test_forwarding();
        test_malformed();
        test_ring_reset_in_write(1'b0);
        test_ring_reset_in_write(1'b1);
        test_core_reset_in_write();
        test_core_reset_in_read();
        test_during_core_reset();
        test_both_resets();

        if (errors == 0) begin
            $display("RING PASS: %0d checks", checks);
        end else begin
            $display("RING FAIL: %0d errors in %0d checks", errors, checks);
            $fatal(1);
        end
        $finish;
    end

endmodule
