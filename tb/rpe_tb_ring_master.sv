// Register ring master
module rpe_tb_ring_master
    import rpe_tb_pkg::*;
(
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    output logic        ring_in_valid,
    output logic [15:0] ring_in_data,
    input  logic        ring_out_valid,
    input  logic [15:0] ring_out_data
);

    localparam int REPLY_TIMEOUT = 400;

    // Slots waiting to be driven, {valid, data}
    logic [16:0] transmit[$];
    longint unsigned slots_driven = 0;
    longint unsigned last_flit_cycle = 0;

    // Burst buffers shared with the caller
    logic [31:0] write_buffer[16];
    logic [31:0] read_buffer[16];

    // Outstanding request
    bit              waiting = 0;
    bit              request_lost = 0;
    bit              reply_arrived = 0;
    logic [1:0]      waiting_kind;
    logic [3:0]      waiting_tag;
    logic [3:0]      next_tag = 4'd0;
    logic [15:0]     reply[$];
    longint unsigned reply_cycle = 0;
    longint unsigned request_end_cycle = 0;

    // Packets expected to pass through unchanged
    logic [15:0]     forward_flits[$];
    int              forward_lengths[$];
    int unsigned     forwarded = 0;
    longint unsigned forward_cycle = 0;

    // Packet being received
    logic [15:0]     incoming[$];
    bit              incoming_reset = 0;
    longint unsigned incoming_cycle = 0;
    int unsigned     replies = 0;
    int unsigned     cut_packets = 0;
    int unsigned     idle_random = 1;

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
    end

    // Drive one slot per ring cycle
    // Idle slots carry random data so that the node is seen to ignore data without valid.
    always @(posedge ring_clk) begin
        logic [16:0] slot;
        if (noise) begin
            ring_in_valid <= random_below(idle_random, 3) == 0;
            ring_in_data  <= 16'(random_next(idle_random));
        end else if (transmit.size() > 0) begin
            slot = transmit.pop_front();
            slots_driven++;
            ring_in_valid <= slot[16];
            ring_in_data  <= slot[16] ? slot[15:0] : 16'(random_next(idle_random));
            if (slot[16]) begin
                last_flit_cycle = core_cycle;
            end
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data  <= 16'(random_next(idle_random));
        end
    end

    // Collect packets from ring_out
    always @(posedge ring_clk) begin
        if (!checking) begin
            incoming.delete();
        end else begin
            receive();
        end
    end

    task automatic receive();
        if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
            if (ring_rst_n === 1'b1) begin
                fail("ring_out_valid or ring_out_data unknown");
            end
        end
        if (ring_rst_n === 1'b0 && ring_out_valid === 1'b1) begin
            fail("ring_out_valid high during a ring reset");
        end
        if (ring_out_valid === 1'b1) begin
            if (incoming.size() == 0) begin
                incoming_cycle = core_cycle;
            end
            incoming.push_back(ring_out_data);
        end else if (incoming.size() > 0) begin
            take_packet();
            incoming.delete();
            incoming_reset = 1'b0;
        end
    endtask

    // Forget a request that a ring reset drops
    always @(negedge ring_rst_n) begin
        if (incoming.size() > 0) begin
            incoming_reset = 1'b1;
        end
        if (waiting && !reply_arrived) begin
            request_lost = 1'b1;
            waiting      = 1'b0;
        end
    end

    // Sort a received packet
    function automatic void take_packet();
        logic [15:0] header;
        bit          same;
        header = incoming[0];

        if (forward_lengths.size() > 0 && forward_lengths[0] == incoming.size()) begin
            same = 1'b1;
            foreach (incoming[i]) begin
                if (forward_flits[i] !== incoming[i]) begin
                    same = 1'b0;
                end
            end
            if (same) begin
                for (int i = 0; i < forward_lengths[0]; i++) begin
                    void'(forward_flits.pop_front());
                end
                void'(forward_lengths.pop_front());
                forwarded++;
                forward_cycle = incoming_cycle;
                return;
            end
        end

        if (waiting && !reply_arrived && header[15:14] == waiting_kind && header[11:8] == NODE_ID
            && header[7:4] == waiting_tag) begin
            reply         = incoming;
            reply_arrived = 1'b1;
            reply_cycle   = incoming_cycle;
            replies++;
            return;
        end

        if (incoming_reset) begin
            cut_packets++;
            note($sformatf("ring_out packet of %0d flits cut by a ring reset", incoming.size()));
            return;
        end

        fail($sformatf("unexpected ring_out packet: header %04h, %0d flits (waiting for tag %0d: %0d)",
                       header, incoming.size(), waiting_tag, waiting));
    endfunction

    // Queue flits and the idle slot after them
    task automatic queue_flits(input logic [15:0] flits[$]);
        foreach (flits[i]) begin
            transmit.push_back({1'b1, flits[i]});
        end
        transmit.push_back({1'b0, 16'h0000});
    endtask

    // Queue idle slots beyond the one that ends each packet
    task automatic queue_idle(input int slots);
        repeat (slots) begin
            transmit.push_back({1'b0, 16'h0000});
        end
    endtask

    // Forget all state after noise
    function automatic void clear();
        transmit.delete();
        forward_flits.delete();
        forward_lengths.delete();
        incoming.delete();
        waiting = 1'b0;
    endfunction

    // Wait until every queued slot has been driven
    task automatic drain();
        longint unsigned target;
        target = slots_driven + transmit.size();
        while (slots_driven < target) begin
            @(posedge ring_clk);
        end
    endtask

    // Send a request and wait for its reply
    // The status is STATUS_NONE when no reply came, which fails only when a reply is required.
    // Read data lands in read_buffer.
    task automatic transact(input logic [1:0] kind, input logic [3:0] space, input logic [9:0] address,
                            input int words, input bit reply_expected, output int status,
                            input int limit = REPLY_TIMEOUT);
        logic [15:0] flits[$];
        int          waited;
        logic [3:0]  tag;

        if (waiting) begin
            fail("ring master asked for a second outstanding request");
        end

        tag = next_tag;
        next_tag++;
        flits.push_back(request_header(kind, NODE_ID, tag, words));
        flits.push_back(address_flit(space, address));
        if (kind == KIND_WRITE) begin
            for (int i = 0; i < words; i++) begin
                flits.push_back(write_buffer[i][31:16]);
                flits.push_back(write_buffer[i][15:0]);
            end
        end

        waiting_kind  = kind + 2'd2;
        waiting_tag   = tag;
        reply_arrived = 1'b0;
        request_lost  = 1'b0;
        waiting       = 1'b1;
        queue_flits(flits);
        drain();
        request_end_cycle = last_flit_cycle;

        waited = 0;
        while (!reply_arrived && !request_lost && waited < limit) begin
            @(posedge ring_clk);
            waited++;
        end
        waiting = 1'b0;

        if (!reply_arrived) begin
            status = STATUS_NONE;
            if (reply_expected && !request_lost) begin
                fail($sformatf("no reply to %s of %s word %0d in %0d ring cycles",
                               kind == KIND_WRITE ? "write" : "read", space_name(space), address, limit));
            end
            return;
        end

        status = int'(reply[0][13:12]);
        if (kind == KIND_READ && status == STATUS_OK) begin
            if (reply.size() != 1 + 2 * words) begin
                fail($sformatf("read reply of %0d flits for %0d words", reply.size(), words));
            end else begin
                if (int'(reply[0][3:0]) != words - 1) begin
                    fail($sformatf("read reply count field %0d for %0d words", reply[0][3:0], words));
                end
                for (int i = 0; i < words; i++) begin
                    read_buffer[i] = {reply[1 + 2 * i], reply[2 + 2 * i]};
                end
            end
        end else if (reply.size() != 1) begin
            fail($sformatf("%s reply with status %0d has %0d flits, expected the header alone",
                           kind == KIND_WRITE ? "write" : "read", status, reply.size()));
        end
    endtask

    // Check a reply status
    function automatic void expect_status(int status, int expected, string what);
        if (status != expected) begin
            fail($sformatf("%s: reply status %0d, expected %0d", what, status, expected));
        end
    endfunction

    // Single-word access
    task automatic write_word(input logic [3:0] space, input logic [9:0] address, input logic [31:0] data,
                              input int expected);
        int status;
        write_buffer[0] = data;
        transact(KIND_WRITE, space, address, 1, 1'b1, status);
        expect_status(status, expected, $sformatf("write %s word %0d", space_name(space), address));
    endtask

    task automatic read_word(input logic [3:0] space, input logic [9:0] address, output logic [31:0] data,
                             input int expected);
        int status;
        transact(KIND_READ, space, address, 1, 1'b1, status);
        expect_status(status, expected, $sformatf("read %s word %0d", space_name(space), address));
        data = read_buffer[0];
    endtask

    // Read a register and compare it
    task automatic check_register(input logic [9:0] address, input logic [31:0] expected, string name);
        logic [31:0] data;
        read_word(SPACE_REGS, address, data, STATUS_OK);
        if (data !== expected) begin
            fail($sformatf("register %s reads %08h, expected %08h", name, data, expected));
        end
    endtask

    // Send a request packet that the node must discard without a reply
    task automatic send_malformed(input logic [15:0] flits[$], input int limit);
        int waited;
        waiting_kind  = flits[0][15:14] + 2'd2;
        waiting_tag   = flits[0][7:4];
        reply_arrived = 1'b0;
        request_lost  = 1'b0;
        waiting       = 1'b1;
        queue_flits(flits);
        drain();
        waited = 0;
        while (!reply_arrived && waited < limit) begin
            @(posedge ring_clk);
            waited++;
        end
        waiting = 1'b0;
        if (reply_arrived) begin
            fail($sformatf("reply %04h to a malformed packet of %0d flits", reply[0], flits.size()));
        end
    endtask

    // Send a packet that must pass through unchanged
    task automatic send_foreign(input logic [15:0] flits[$]);
        foreach (flits[i]) begin
            forward_flits.push_back(flits[i]);
        end
        forward_lengths.push_back(flits.size());
        queue_flits(flits);
    endtask

    // Wait for every foreign packet to come back
    task automatic wait_forwarded(input int limit);
        int waited;
        waited = 0;
        while (forward_lengths.size() > 0 && waited < limit) begin
            @(posedge ring_clk);
            waited++;
        end
        if (forward_lengths.size() > 0) begin
            fail($sformatf("%0d foreign packets not passed to ring_out", forward_lengths.size()));
            forward_flits.delete();
            forward_lengths.delete();
        end
    endtask

    // Wait a number of ring cycles
    task automatic idle(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

endmodule
