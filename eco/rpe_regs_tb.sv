// Register file testbench
`timescale 1ns / 1ps

module rpe_regs_tb;
    import rpe_pkg::*;

    localparam int WATCHDOG_CYCLES = 2000000;
    localparam logic [15:0] FULL = 16'h8000;

    // Clock and reset
    real  period = 10.0;
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    // Request and reply FIFOs as the ring crossing presents them
    logic        req_pop;
    logic [32:0] req_data = '0;
    logic        req_empty = 1'b1;
    logic        rsp_push;
    logic [31:0] rsp_data;
    logic        rsp_full = 1'b0;
    logic        ring_in_reset = 1'b0;
    logic        ring_error = 1'b0;

    // Engine side
    settings_t   settings;
    logic        run;
    logic [3:0]  status = 4'd0;
    logic        count_profile = 1'b0;
    logic        count_record = 1'b0;
    logic        count_dropped = 1'b0;
    logic        count_order = 1'b0;
    logic        count_incomplete = 1'b0;
    logic        count_overrun = 1'b0;

    // Table port
    logic [4:0]  table_en;
    logic        table_we;
    logic [8:0]  table_addr;
    logic [31:0] table_wdata;
    logic [4:0][31:0] table_rdata;

    rpe_regs_unit dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .req_pop          (req_pop),
        .req_data         (req_data),
        .req_empty        (req_empty),
        .rsp_push         (rsp_push),
        .rsp_data         (rsp_data),
        .rsp_full         (rsp_full),
        .ring_in_reset    (ring_in_reset),
        .ring_error       (ring_error),
        .settings         (settings),
        .run              (run),
        .status           (status),
        .count_profile    (count_profile),
        .count_record     (count_record),
        .count_dropped    (count_dropped),
        .count_order      (count_order),
        .count_incomplete (count_incomplete),
        .count_overrun    (count_overrun),
        .table_en         (table_en),
        .table_we         (table_we),
        .table_addr       (table_addr),
        .table_wdata      (table_wdata),
        .table_rdata      (table_rdata)
    );

    // Run state
    longint unsigned cycle = 0;
    int unsigned     errors = 0;
    int unsigned     error_lines = 0;
    int unsigned     random_state = 1;
    bit              finished = 1'b0;

    function automatic void fail(string message);
        errors++;
        if (error_lines < 40) begin
            error_lines++;
            $display("ERROR regs cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic void note(string message);
        $display("[regs cycle %0d] %s", cycle, message);
    endfunction

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return random_next() % limit;
    endfunction

    function automatic void finish_run();
        finished = 1'b1;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("regs: %0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (!finished && cycle > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog, still running after %0d cycles", WATCHDOG_CYCLES));
            finish_run();
        end
    end

    // Request FIFO model
    // A word is popped at the edge that samples req_pop, and the next word shows after that
    // edge. Random empty cycles may be mixed in.
    logic [32:0] request_words[$];
    bit          request_gaps = 1'b0;
    bit          reply_stalls = 1'b0;
    logic [31:0] replies[$];

    always @(posedge clk) begin
        if (req_pop === 1'b1) begin
            if (req_empty !== 1'b0 || request_words.size() == 0) begin
                fail("req_pop with the request FIFO empty");
            end else begin
                void'(request_words.pop_front());
            end
        end
        if (rsp_push === 1'b1) begin
            if (rsp_full !== 1'b0) begin
                fail("rsp_push with the reply FIFO full");
            end
            replies.push_back(rsp_data);
        end
        if (ring_in_reset === 1'b1 && (req_pop === 1'b1 || rsp_push === 1'b1)) begin
            fail($sformatf("req_pop %b, rsp_push %b during a ring reset", req_pop, rsp_push));
        end
        req_empty <= request_words.size() == 0 || (request_gaps && random_below(3) == 0);
        req_data  <= request_words.size() > 0 ? request_words[0] : 33'(random_next());
        rsp_full  <= reply_stalls && random_below(2) == 0;
    end

    // Table model: a read shows its word two edges after table_en, and holds it until the next
    // read of that port
    logic [31:0]     banks [5][512];
    bit              read_pending [5];
    logic [8:0]      read_address [5];
    logic            ring_reset_before = 1'b0;
    int unsigned     table_accesses = 0;

    initial begin
        for (int t = 0; t < 5; t++) begin
            table_rdata[t]  = 32'h0BAD_0000 + 32'(t);
            read_pending[t] = 1'b0;
            for (int a = 0; a < 512; a++) begin
                banks[t][a] = {4'(t), 28'(random_next())};
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            if ($isunknown(table_en) || $isunknown(table_we)) begin
                fail("table_en or table_we unknown");
            end
            if ($countones(table_en) > 1) begin
                fail($sformatf("table_en %b selects more than one port", table_en));
            end
            if (table_we === 1'b1 && table_en == 5'd0) begin
                fail("table_we without table_en");
            end
            if (table_en != 5'd0 && ring_reset_before) begin
                fail("table access started during a ring reset");
            end
        end
        ring_reset_before = ring_in_reset;
        for (int t = 0; t < 5; t++) begin
            if (read_pending[t]) begin
                table_rdata[t] <= banks[t][read_address[t]];
            end
            read_pending[t] = table_en[t] === 1'b1 && table_we === 1'b0;
            read_address[t] = table_addr;
            if (table_en[t] === 1'b1) begin
                table_accesses++;
            end
            if (table_en[t] === 1'b1 && table_we === 1'b1) begin
                banks[t][table_addr] <= table_wdata;
            end
        end
    end

    // Common steps

    task automatic step(input int cycles = 1);
        repeat (cycles) @(negedge clk);
    endtask

    // Queue a request: the header, then each word of a write
    logic [31:0] write_buffer[16];
    logic [31:0] read_buffer[16];

    function automatic void queue_request(bit write, logic [3:0] space, logic [9:0] address, int words,
                                          logic [1:0] spare = 2'd0, int data_words = -1);
        request_words.push_back({1'b1, write, 11'd0, 4'(words - 1), space, spare, address});
        if (write) begin
            for (int i = 0; i < (data_words < 0 ? words : data_words); i++) begin
                request_words.push_back({1'b0, write_buffer[i]});
            end
        end
    endfunction

    // Send a request and collect its reply: a status word, then each word of a read
    task automatic transact(input bit write, input logic [3:0] space, input logic [9:0] address, input int words,
                            output int status, input logic [1:0] spare = 2'd0);
        int expected;
        int waited;
        replies.delete();
        queue_request(write, space, address, words, spare);
        waited = 0;
        while (replies.size() == 0 && waited < 400) begin
            step();
            waited++;
        end
        if (replies.size() == 0) begin
            fail($sformatf("no reply to a %s of space %0d word %03h", write ? "write" : "read", space, address));
            status = -1;
            return;
        end
        if (replies[0][31:2] != 30'd0) begin
            fail($sformatf("status word %08h", replies[0]));
        end
        status = int'(replies[0][1:0]);
        expected = (!write && status == int'(STATUS_OK)) ? 1 + words : 1;
        while (replies.size() < expected && waited < 400) begin
            step();
            waited++;
        end
        for (int i = 0; i < words && i + 1 < replies.size(); i++) begin
            read_buffer[i] = replies[i + 1];
        end

        // Look for extra reply words once the request is done, and check that the outputs
        // toward the FIFOs and tables hold while the register file is idle
        check_idle(8);
        if (replies.size() != expected) begin
            fail($sformatf("%0d reply words to a %0d-word %s with status %0d, expected %0d", replies.size(), words,
                           write ? "write" : "read", status, expected));
        end
    endtask

    task automatic check_idle(input int cycles);
        logic [31:0] held_reply;
        logic [8:0]  held_address;
        logic [31:0] held_word;
        held_reply   = rsp_data;
        held_address = table_addr;
        held_word    = table_wdata;
        repeat (cycles) begin
            step();
            if (table_en !== 5'd0 || req_pop !== 1'b0 || rsp_push !== 1'b0) begin
                fail($sformatf("table_en %b, req_pop %b, rsp_push %b with no request", table_en, req_pop, rsp_push));
            end
            if (rsp_data !== held_reply || table_addr !== held_address || table_wdata !== held_word) begin
                fail($sformatf("rsp_data %08h, table_addr %03h, table_wdata %08h changed from %08h, %03h, %08h while idle",
                               rsp_data, table_addr, table_wdata, held_reply, held_address, held_word));
                held_reply   = rsp_data;
                held_address = table_addr;
                held_word    = table_wdata;
            end
        end
    endtask

    task automatic expect_status(input int status, input logic [1:0] expected, input string what);
        if (status != int'(expected)) begin
            fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
        end
    endtask

    task automatic write_register(input logic [9:0] address, input logic [31:0] data,
                                  input logic [1:0] expected = STATUS_OK);
        int status;
        write_buffer[0] = data;
        transact(1'b1, SPACE_REGS, address, 1, status);
        expect_status(status, expected, $sformatf("write register %03h", address));
    endtask

    task automatic read_register(input logic [9:0] address, output logic [31:0] data);
        int status;
        transact(1'b0, SPACE_REGS, address, 1, status);
        expect_status(status, STATUS_OK, $sformatf("read register %03h", address));
        data = read_buffer[0];
    endtask

    task automatic check_register(input logic [9:0] address, input logic [31:0] expected, input string name);
        logic [31:0] data;
        read_register(address, data);
        if (data !== expected) begin
            fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
        end
    endtask

    // Expected settings, as written
    logic [7:0]  threshold_written;
    logic [15:0] spacing_written;
    logic [8:0]  n_min_written;
    logic [31:0] nominal_written;
    logic [8:0]  search_base_written;
    logic [15:0] pivot_min_written;
    logic [31:0] dist_origin_written;

    function automatic void forget_settings();
        threshold_written   = THRESHOLD_RESET;
        spacing_written     = SPACING_RESET;
        n_min_written       = N_MIN_RESET;
        nominal_written     = '0;
        search_base_written = '0;
        pivot_min_written   = PIVOT_MIN_RESET;
        dist_origin_written = '0;
    endfunction

    function automatic logic [31:0] setting_value(logic [9:0] address);
        case (address)
            REG_THRESHOLD:   return {24'd0, threshold_written};
            REG_SPACING:     return {16'd0, spacing_written};
            REG_N_MIN:       return {23'd0, n_min_written};
            REG_NOMINAL:     return nominal_written;
            REG_SEARCH_BASE: return {23'd0, search_base_written};
            REG_PIVOT_MIN:   return {16'd0, pivot_min_written};
            default:         return dist_origin_written;
        endcase
    endfunction

    function automatic void take_setting(logic [9:0] address, logic [31:0] data);
        case (address)
            REG_THRESHOLD:   threshold_written   = data[7:0];
            REG_SPACING:     spacing_written     = data[15:0];
            REG_N_MIN:       n_min_written       = data[8:0];
            REG_NOMINAL:     nominal_written     = data;
            REG_SEARCH_BASE: search_base_written = data[8:0];
            REG_PIVOT_MIN:   pivot_min_written   = data[15:0];
            REG_DIST_ORIGIN: dist_origin_written = data;
            default: begin
            end
        endcase
    endfunction

    // Compare the settings output with the registers written
    function automatic void check_settings(string where);
        settings_t expected;
        expected.threshold     = threshold_written;
        expected.spacing       = spacing_written;
        expected.n_min         = (n_min_written < 9'd3) ? 9'd3 : n_min_written;
        expected.nominal_ty    = nominal_written[31:16];
        expected.nominal_tz    = nominal_written[15:0];
        expected.search_base   = search_base_written;
        expected.pivot_min     = pivot_min_written;
        expected.dist_origin_y = dist_origin_written[31:16];
        expected.dist_origin_z = dist_origin_written[15:0];
        if (settings !== expected) begin
            fail($sformatf("%s: settings %h, expected %h", where, settings, expected));
        end
    endfunction

    // Counter events

    localparam int COUNTERS = 7;

    // Counter index from PROFILES to RING_ERR, in address order
    function automatic string counter_name(int c);
        case (c)
            0:       return "PROFILES";
            1:       return "RECORDS";
            2:       return "DROPPED";
            3:       return "ORDER_ERR";
            4:       return "INCOMPLETE";
            5:       return "OVERRUN";
            default: return "RING_ERR";
        endcase
    endfunction

    function automatic logic [9:0] counter_address(int c);
        return REG_PROFILES + 10'(c);
    endfunction

    function automatic void set_event(int c, logic value);
        case (c)
            0:       count_profile    = value;
            1:       count_record     = value;
            2:       count_dropped    = value;
            3:       count_order      = value;
            4:       count_incomplete = value;
            5:       count_overrun    = value;
            default: ring_error       = value;
        endcase
    endfunction

    function automatic void clear_events();
        for (int c = 0; c < COUNTERS; c++) begin
            set_event(c, 1'b0);
        end
    endfunction

    // Model of the counters: PROFILES and RECORDS wrap, the error counters stop at 0x8000
    logic [15:0] counts[COUNTERS];

    function automatic void forget_counts();
        for (int c = 0; c < COUNTERS; c++) begin
            counts[c] = 16'd0;
        end
    endfunction

    function automatic void count_event(int c);
        if (c < 2 || !counts[c][15]) begin
            counts[c]++;
        end
    endfunction

    function automatic logic count_full();
        for (int c = 2; c < COUNTERS; c++) begin
            if (counts[c][15]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Drive events on a set of counters, one a cycle for a number of cycles
    task automatic drive_events(input bit [COUNTERS - 1:0] which, input int cycles);
        for (int i = 0; i < cycles; i++) begin
            step();
            for (int c = 0; c < COUNTERS; c++) begin
                set_event(c, which[c]);
                if (which[c]) begin
                    count_event(c);
                end
            end
        end
        step();
        clear_events();
    endtask

    // Read every counter in one burst and STATUS, and compare them with the model
    task automatic check_counters(input string where);
        int status_code;
        transact(1'b0, SPACE_REGS, REG_PROFILES, COUNTERS, status_code);
        expect_status(status_code, STATUS_OK, {"read the counters ", where});
        for (int c = 0; c < COUNTERS && status_code == int'(STATUS_OK); c++) begin
            if (read_buffer[c] !== {16'd0, counts[c]}) begin
                fail($sformatf("%s: %s reads %08h, expected %04h", where, counter_name(c), read_buffer[c], counts[c]));
            end
        end
        check_register(REG_STATUS, {27'd0, count_full(), status}, {"STATUS ", where});
    endtask

    // Assert the core reset between two edges and hold it for some cycles
    task automatic core_reset(input int cycles);
        #(period / 4.0);
        rst_n = 1'b0;
        step(cycles);
        rst_n = 1'b1;
        forget_counts();
        forget_settings();
        step(2);
    endtask

    // Compare every register with its reset value
    task automatic check_reset_values(input string where);
        int status_code;
        transact(1'b0, SPACE_REGS, REG_ID, 10, status_code);
        expect_status(status_code, STATUS_OK, {"read ID to DIST_ORIGIN ", where});
        if (status_code == int'(STATUS_OK)) begin
            if (read_buffer[0] !== 32'h5250_4502) begin
                fail($sformatf("%s: ID reads %08h, expected 52504502", where, read_buffer[0]));
            end
            if (read_buffer[1] !== 32'd0) begin
                fail($sformatf("%s: CONTROL reads %08h", where, read_buffer[1]));
            end
            if (read_buffer[2] !== {28'd0, status}) begin
                fail($sformatf("%s: STATUS reads %08h", where, read_buffer[2]));
            end
            for (int i = 3; i < 10; i++) begin
                if (read_buffer[i] !== setting_value(10'(i))) begin
                    fail($sformatf("%s: register %03h reads %08h, reset value %08h", where, i, read_buffer[i],
                                   setting_value(10'(i))));
                end
            end
        end
        if (run !== 1'b0) begin
            fail($sformatf("%s: run %b", where, run));
        end
        check_settings(where);
        check_counters(where);
    endtask

    // Tests

    // Read and write every register, bursts included
    task automatic test_registers();
        logic [9:0]  addresses[7];
        logic [31:0] data;
        int          status_code;

        note("status inputs in STATUS");
        for (int value = 0; value < 16; value++) begin
            status = 4'(value);
            check_register(REG_STATUS, {28'd0, status}, $sformatf("STATUS with status input %h", status));
        end
        status = 4'd0;

        note("write and read back every setting");
        addresses = '{REG_THRESHOLD, REG_SPACING, REG_N_MIN, REG_NOMINAL, REG_SEARCH_BASE, REG_PIVOT_MIN,
                      REG_DIST_ORIGIN};
        for (int pass = 0; pass < 4; pass++) begin
            for (int i = 0; i < 7; i++) begin
                data = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0000_0000 : random_next();
                write_register(addresses[i], data);
                take_setting(addresses[i], data);
                check_register(addresses[i], setting_value(addresses[i]), $sformatf("register %03h", addresses[i]));
                check_settings($sformatf("after a write of register %03h", addresses[i]));
            end
        end

        note("N_MIN under 3 acts as 3");
        for (int value = 0; value < 6; value++) begin
            write_register(REG_N_MIN, 32'(value));
            take_setting(REG_N_MIN, 32'(value));
            check_register(REG_N_MIN, 32'(value), "N_MIN");
            check_settings($sformatf("N_MIN %0d", value));
        end

        note("CONTROL.run");
        write_register(REG_CONTROL, 32'h0000_0001);
        check_register(REG_CONTROL, 32'd1, "CONTROL after run set");
        if (run !== 1'b1) begin
            fail("run output low after CONTROL.run set");
        end
        write_register(REG_CONTROL, 32'hFFFF_FFFE);
        check_register(REG_CONTROL, 32'd0, "CONTROL after run cleared");
        if (run !== 1'b0) begin
            fail("run output high after CONTROL.run cleared");
        end

        note("burst write and burst read");
        for (int i = 0; i < 7; i++) begin
            write_buffer[i] = random_next();
            take_setting(addresses[i], write_buffer[i]);
        end
        transact(1'b1, SPACE_REGS, REG_THRESHOLD, 7, status_code);
        expect_status(status_code, STATUS_OK, "burst write THRESHOLD to DIST_ORIGIN");
        check_settings("after the burst write");
        transact(1'b0, SPACE_REGS, REG_ID, 10, status_code);
        expect_status(status_code, STATUS_OK, "burst read ID to DIST_ORIGIN");
        for (int i = 3; i < 10 && status_code == int'(STATUS_OK); i++) begin
            if (read_buffer[i] !== setting_value(10'(i))) begin
                fail($sformatf("burst read: register %03h reads %08h, expected %08h", i, read_buffer[i],
                               setting_value(10'(i))));
            end
        end

        note("writes to read-only registers");
        write_register(REG_ID, 32'h0000_0000);
        write_register(REG_STATUS, 32'hFFFF_FFFF);
        for (int c = 0; c < COUNTERS; c++) begin
            write_register(counter_address(c), 32'h0000_1234);
        end
        check_register(REG_ID, 32'h5250_4502, "ID after a write");
        check_counters("after writes to the counters");
        check_settings("after writes to read-only registers");
    endtask

    // Addresses with no register, spare bits and spaces with no table
    task automatic test_addresses();
        int status_code;
        note("addresses out of range");
        for (int i = 0; i < 16; i++) begin
            write_buffer[i] = 32'h0000_0001;
        end
        transact(1'b0, SPACE_REGS, 10'h00A, 1, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "read 0x00A");
        transact(1'b0, SPACE_REGS, 10'h00F, 1, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "read 0x00F");
        transact(1'b0, SPACE_REGS, 10'h017, 1, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "read 0x017");
        transact(1'b0, SPACE_REGS, 10'h3FF, 1, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "read 0x3FF");
        transact(1'b0, SPACE_REGS, 10'h009, 1, status_code);
        expect_status(status_code, STATUS_OK, "read 0x009");
        transact(1'b0, SPACE_REGS, 10'h008, 3, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "read 0x008 to 0x00A");
        transact(1'b0, SPACE_REGS, 10'h00F, 2, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "read 0x00F to 0x010");
        transact(1'b0, SPACE_REGS, 10'h010, 7, status_code);
        expect_status(status_code, STATUS_OK, "read 0x010 to 0x016");
        transact(1'b0, SPACE_REGS, 10'h015, 3, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "read 0x015 to 0x017");
        transact(1'b1, SPACE_REGS, 10'h002, 9, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "write 0x002 to 0x00A");
        check_settings("after a refused burst write");
        for (int spare = 1; spare < 4; spare++) begin
            transact(1'b0, SPACE_REGS, REG_ID, 1, status_code, 2'(spare));
            expect_status(status_code, STATUS_BAD_ADDR, $sformatf("read ID with spare bits %0d", spare));
            transact(1'b1, SPACE_REGS, REG_THRESHOLD, 1, status_code, 2'(spare));
            expect_status(status_code, STATUS_BAD_ADDR, $sformatf("write THRESHOLD with spare bits %0d", spare));
        end
        check_settings("after writes with spare bits");
        for (int space = 4; space < 16; space++) begin
            transact(1'b0, 4'(space), 10'h000, 1, status_code);
            expect_status(status_code, STATUS_BAD_ADDR, $sformatf("read space %0d", space));
        end
        transact(1'b1, 4'd9, 10'h000, 2, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "write space 9");
        transact(1'b0, SPACE_SIGNATURE, 10'd511, 1, status_code);
        expect_status(status_code, STATUS_OK, "read signature word 511");
        transact(1'b0, SPACE_SIGNATURE, 10'd511, 2, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "read signature words 511 and 512");
        transact(1'b0, SPACE_SIGNATURE, 10'd600, 1, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "read signature word 600");
        transact(1'b0, SPACE_CALIBRATION, 10'd1008, 16, status_code);
        expect_status(status_code, STATUS_OK, "read calibration words 1008 to 1023");
        transact(1'b0, SPACE_CALIBRATION, 10'd1020, 5, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "read calibration words 1020 to 1024");
        transact(1'b1, SPACE_DISTANCE, 10'd1023, 2, status_code);
        expect_status(status_code, STATUS_BAD_ADDR, "write distance words 1023 and 1024");
    endtask

    // Table writes and reads, each word in its bank
    logic [31:0] shadow [4][1024];

    function automatic int bank_of(logic [3:0] space, logic [9:0] address);
        if (space == SPACE_SIGNATURE) begin
            return 2;
        end
        return ((space == SPACE_DISTANCE) ? 3 : 0) + int'(address[5]);
    endfunction

    function automatic logic [8:0] word_of(logic [3:0] space, logic [9:0] address);
        if (space == SPACE_SIGNATURE) begin
            return address[8:0];
        end
        return {address[9:6], address[4:0]};
    endfunction

    task automatic table_burst(input bit write, input logic [3:0] space, input logic [9:0] address, input int words);
        int status_code;
        if (write) begin
            for (int i = 0; i < words; i++) begin
                write_buffer[i] = random_next();
                shadow[space][int'(address) + i] = write_buffer[i];
            end
        end
        transact(write, space, address, words, status_code);
        expect_status(status_code, STATUS_OK, $sformatf("%s space %0d at %0d", write ? "write" : "read", space,
                                                        address));
        for (int i = 0; i < words && status_code == int'(STATUS_OK); i++) begin
            if (write) begin
                if (banks[bank_of(space, address + 10'(i))][word_of(space, address + 10'(i))] !== write_buffer[i]) begin
                    fail($sformatf("space %0d word %0d not in bank %0d word %0d", space, int'(address) + i,
                                   bank_of(space, address + 10'(i)), word_of(space, address + 10'(i))));
                end
            end else if (read_buffer[i] !== shadow[space][int'(address) + i]) begin
                fail($sformatf("space %0d word %0d reads %08h, written %08h", space, int'(address) + i,
                               read_buffer[i], shadow[space][int'(address) + i]));
            end
        end
    endtask

    task automatic test_tables();
        int          status_code;
        int unsigned accesses;
        logic [9:0]  starts[6];
        logic [3:0]  spaces[6];

        note("table bursts in every bank");
        for (int space = 1; space < 4; space++) begin
            for (int a = 0; a < 1024; a++) begin
                shadow[space][a] = (space == 2 && a >= 512) ? 32'd0 : banks[bank_of(4'(space), 10'(a))][word_of(4'(space), 10'(a))];
            end
        end
        spaces = '{SPACE_CALIBRATION, SPACE_CALIBRATION, SPACE_SIGNATURE, SPACE_SIGNATURE, SPACE_DISTANCE,
                   SPACE_DISTANCE};
        starts = '{10'd24, 10'd1000, 10'd0, 10'd496, 10'd56, 10'd700};
        for (int i = 0; i < 6; i++) begin
            table_burst(1'b1, spaces[i], starts[i], 16);
        end
        for (int i = 0; i < 6; i++) begin
            table_burst(1'b0, spaces[5 - i], starts[5 - i], 16);
            table_burst(1'b0, spaces[i], starts[i] + 10'd3, 1);
        end

        note("bursts that end at a bank boundary");
        table_burst(1'b0, SPACE_CALIBRATION, 10'd16, 16);
        table_burst(1'b0, SPACE_DISTANCE, 10'd48, 16);
        table_burst(1'b0, SPACE_CALIBRATION, 10'd95, 1);
        table_burst(1'b0, SPACE_DISTANCE, 10'd991, 1);

        note("single words from alternating banks");
        for (int k = 0; k < 24; k++) begin
            logic [3:0] space;
            logic [9:0] address;
            space   = 4'(1 + random_below(3));
            address = 10'(random_below(space == SPACE_SIGNATURE ? 512 : 1024));
            table_burst(random_below(2) == 0, space, address, 1);
        end

        note("table access refused while the engine runs or is busy");
        accesses = table_accesses;
        write_register(REG_CONTROL, 32'd1);
        transact(1'b1, SPACE_CALIBRATION, 10'd7, 1, status_code);
        expect_status(status_code, STATUS_BUSY, "calibration write with run set");
        transact(1'b0, SPACE_DISTANCE, 10'd7, 4, status_code);
        expect_status(status_code, STATUS_BUSY, "distance read with run set");
        check_register(REG_THRESHOLD, {24'd0, threshold_written}, "THRESHOLD with run set");
        write_register(REG_CONTROL, 32'd0);
        status = 4'b0001;
        transact(1'b1, SPACE_SIGNATURE, 10'd7, 2, status_code);
        expect_status(status_code, STATUS_BUSY, "signature write with the engine busy");
        transact(1'b0, SPACE_SIGNATURE, 10'd7, 1, status_code);
        expect_status(status_code, STATUS_BUSY, "signature read with the engine busy");
        status = 4'b1110;
        table_burst(1'b0, SPACE_SIGNATURE, 10'd7, 1);
        status = 4'b0000;
        if (table_accesses != accesses + 1) begin
            fail($sformatf("%0d table accesses for refused requests and one read", table_accesses - accesses));
        end
        table_burst(1'b0, SPACE_CALIBRATION, 10'd7, 1);
        table_burst(1'b0, SPACE_DISTANCE, 10'd7, 4);
    endtask

    // Requests with gaps in the request FIFO and a reply FIFO that fills
    task automatic test_flow();
        note("random request gaps and reply stalls");
        request_gaps = 1'b1;
        reply_stalls = 1'b1;
        for (int k = 0; k < 40; k++) begin
            logic [3:0] space;
            logic [9:0] address;
            int         words;
            space = 4'(random_below(4));
            words = 1 + random_below(16);
            if (space == SPACE_REGS) begin
                address = REG_THRESHOLD;
                words   = 1 + random_below(7);
                if (random_below(2) == 0) begin
                    int status_code;
                    for (int i = 0; i < words; i++) begin
                        write_buffer[i] = random_next();
                        take_setting(REG_THRESHOLD + 10'(i), write_buffer[i]);
                    end
                    transact(1'b1, SPACE_REGS, address, words, status_code);
                    expect_status(status_code, STATUS_OK, "register burst write with stalls");
                end else begin
                    int status_code;
                    transact(1'b0, SPACE_REGS, address, words, status_code);
                    expect_status(status_code, STATUS_OK, "register burst read with stalls");
                    for (int i = 0; i < words && status_code == int'(STATUS_OK); i++) begin
                        if (read_buffer[i] !== setting_value(address + 10'(i))) begin
                            fail($sformatf("register %03h reads %08h with stalls", address + 10'(i), read_buffer[i]));
                        end
                    end
                end
            end else begin
                address = 10'(random_below((space == SPACE_SIGNATURE ? 512 : 1024) - words + 1));
                table_burst(random_below(2) == 0, space, address, words);
            end
        end
        check_settings("after the requests with stalls");
        request_gaps = 1'b0;
        reply_stalls = 1'b0;
        step(4);
    endtask

    // A header in place of a write's data word ends the write without a reply
    task automatic test_cut_write();
        int status_code;
        note("write cut by the next header");
        replies.delete();
        write_buffer[0] = 32'h0000_00A5;
        queue_request(1'b1, SPACE_REGS, REG_THRESHOLD, 3, 2'd0, 1);
        take_setting(REG_THRESHOLD, write_buffer[0]);
        step(20);
        if (replies.size() != 0) begin
            fail($sformatf("%0d reply words to a write still waiting for its words", replies.size()));
        end
        transact(1'b0, SPACE_REGS, REG_THRESHOLD, 3, status_code);
        expect_status(status_code, STATUS_OK, "read after a cut write");
        for (int i = 0; i < 3 && status_code == int'(STATUS_OK); i++) begin
            if (read_buffer[i] !== setting_value(REG_THRESHOLD + 10'(i))) begin
                fail($sformatf("register %03h reads %08h after a cut write", REG_THRESHOLD + 10'(i), read_buffer[i]));
            end
        end
    endtask

    // Ring reset in each cycle of a table read and a register write
    task automatic test_ring_reset();
        int          status_code;
        logic [31:0] kept_threshold;
        note("ring reset in each cycle of a request");
        for (int kind = 0; kind < 2; kind++) begin
            for (int offset = 0; offset < 10; offset++) begin
                replies.delete();
                write_buffer[0] = random_next();
                write_buffer[1] = random_next();
                kept_threshold  = {24'd0, threshold_written};
                if (kind == 0) begin
                    queue_request(1'b0, SPACE_SIGNATURE, 10'd40, 2);
                end else begin
                    queue_request(1'b1, SPACE_REGS, REG_THRESHOLD, 2);
                end
                step(offset);
                ring_in_reset = 1'b1;
                request_words.delete();
                step(3);
                ring_in_reset = 1'b0;
                step(4);
                replies.delete();

                // Take the write only if it was taken whole before the reset
                check_register(REG_PROFILES, {16'd0, counts[0]}, "PROFILES after a ring reset");
                if (kind == 1) begin
                    logic [31:0] threshold_now;
                    read_register(REG_THRESHOLD, threshold_now);
                    if (threshold_now !== kept_threshold && threshold_now !== {24'd0, write_buffer[0][7:0]}) begin
                        fail($sformatf("THRESHOLD reads %08h after a ring reset in a write", threshold_now));
                    end
                    threshold_written = threshold_now[7:0];
                    read_register(REG_SPACING, write_buffer[2]);
                    spacing_written = write_buffer[2][15:0];
                end
                table_burst(1'b0, SPACE_SIGNATURE, 10'd40 + 10'(offset), 1);
            end
        end
        check_settings("after the ring resets");
    endtask

    // Event in each cycle around a read of the counter
    // The read returns the value before an event that falls in or after the cycle in which it
    // samples the counter, and the event is counted either way. The sweep finds that cycle.
    int sample_offset = -1;

    task automatic read_with_event(input logic [9:0] address, input int c, input int offset, output logic [31:0] data);
        int waited;
        replies.delete();
        queue_request(1'b0, SPACE_REGS, address, 1);
        fork
            begin
                step(offset);
                set_event(c, 1'b1);
                count_event(c);
                step();
                set_event(c, 1'b0);
            end
            begin
                waited = 0;
                while (replies.size() < 2 && waited < 200) begin
                    step();
                    waited++;
                end
            end
        join
        step(4);
        if (replies.size() != 2) begin
            fail($sformatf("%0d reply words to a read of %03h", replies.size(), address));
            data = 32'hDEAD_DEAD;
        end else begin
            data = replies[1];
        end
    endtask

    task automatic test_read_sweep();
        logic [31:0] data;
        logic [15:0] previous;
        int          last_after;
        note("event in each cycle around a read of DROPPED");
        last_after = -1;
        for (int offset = 0; offset < 12; offset++) begin
            previous = counts[2];
            read_with_event(REG_DROPPED, 2, offset, data);
            if (data !== {16'd0, previous} && data !== {16'd0, previous + 16'd1}) begin
                fail($sformatf("DROPPED reads %08h with an event %0d cycles after the header, before it %04h", data,
                               offset, previous));
            end
            if (data === {16'd0, previous + 16'd1}) begin
                if (last_after != offset - 1) begin
                    fail($sformatf("read with an event %0d cycles after the header includes it, but not at %0d",
                                   offset, offset - 1));
                end
                last_after = offset;
            end
            check_register(REG_DROPPED, {16'd0, counts[2]}, "DROPPED after a read with an event");
        end
        sample_offset = last_after + 1;
        note($sformatf("a read samples the counter %0d cycles after its header is queued", sample_offset));
        if (sample_offset < 1 || sample_offset > 10) begin
            fail("no cycle found in which the read samples the counter");
            sample_offset = 5;
        end
        core_reset(4);
        check_reset_values("after the read sweep");
    endtask

    // Count one error counter alone to 0x8000 and past it
    // The event that reaches 0x8000 comes in one of four ways: alone, in the cycle in which a read
    // samples that counter, in the cycle in which a read samples STATUS, and in the cycle before
    // a read samples the counter.
    task automatic fill_counter(input int c, input int way);
        logic [31:0]   data;
        bit [COUNTERS - 1:0] which;
        string         name;
        name  = counter_name(c);
        which = '0;
        which[c] = 1'b1;
        note($sformatf("%s to 0x7FFF", name));
        drive_events(which, 32767);
        check_counters($sformatf("with %s at 0x7FFF", name));

        case (way)
            0: begin
                note($sformatf("%s: one more event", name));
                drive_events(which, 1);
            end
            1: begin
                note($sformatf("%s: event in the cycle in which a read samples it", name));
                read_with_event(counter_address(c), c, sample_offset, data);
                if (data !== 32'h0000_7FFF) begin
                    fail($sformatf("%s reads %08h with the event to 0x8000 in its sampling cycle", name, data));
                end
            end
            2: begin
                note($sformatf("%s: event in the cycle in which a read samples STATUS", name));
                read_with_event(REG_STATUS, c, sample_offset, data);
                if (data !== {28'd0, status}) begin
                    fail($sformatf("STATUS reads %08h with %s reaching 0x8000 in its sampling cycle", data, name));
                end
            end
            default: begin
                note($sformatf("%s: event in the cycle before a read samples it", name));
                read_with_event(counter_address(c), c, sample_offset - 1, data);
                if (data !== 32'h0000_8000) begin
                    fail($sformatf("%s reads %08h with the event to 0x8000 before its sampling cycle", name, data));
                end
            end
        endcase
        check_counters($sformatf("with %s at 0x8000", name));

        note($sformatf("%s: 40 more events, one in a read", name));
        drive_events(which, 40);
        read_with_event(counter_address(c), c, sample_offset, data);
        if (data !== 32'h0000_8000) begin
            fail($sformatf("%s reads %08h at 0x8000 with an event in its sampling cycle", name, data));
        end
        check_counters($sformatf("with %s held", name));

        // Show that the bit blocks only its own counter
        note($sformatf("%s full: 3 events on every counter", name));
        drive_events('1, 3);
        check_counters($sformatf("with %s full and 3 events on each counter", name));

        note($sformatf("core reset with %s full", name));
        core_reset(4);
        check_reset_values($sformatf("after a core reset with %s full", name));
    endtask

    // PROFILES and RECORDS past 0xFFFF, with no effect on STATUS
    task automatic test_wrap();
        note("PROFILES to 0x8000 and RECORDS to 0x7FFF");
        drive_events(7'b000_0011, 32767);
        drive_events(7'b000_0001, 1);
        check_counters("with PROFILES at 0x8000");
        note("PROFILES and RECORDS past 0xFFFF");
        drive_events(7'b000_0011, 32767);
        check_counters("with PROFILES at 0xFFFF");
        drive_events(7'b000_0011, 5);
        check_counters("after PROFILES and RECORDS wrap");
    endtask

    // Events on every counter, staggered, so that each error counter reaches 0x8000 at its own time
    task automatic test_staggered();
        note("events on every counter, each error counter from its own start");
        for (int i = 0; i < 32768 + 60; i++) begin
            step();
            if (i == 32768 + 5) begin
                clear_events();
                check_counters("with DROPPED full and the other error counters short of it");
            end
            for (int c = 0; c < COUNTERS; c++) begin
                logic value;
                value = (c < 2) ? 1'b1 : (i >= 10 * (c - 2));
                set_event(c, value);
                if (value) begin
                    count_event(c);
                end
            end
        end
        step();
        clear_events();
        check_counters("with every error counter full");
    endtask

    // Core reset in the middle of counting, events going on through it
    task automatic test_reset_mid_count();
        note("core reset in mid-count");
        for (int round = 0; round < 3; round++) begin
            int length;
            length = 100 + random_below(900);
            for (int i = 0; i < length; i++) begin
                step();
                for (int c = 0; c < COUNTERS; c++) begin
                    set_event(c, random_below(2) == 0);
                end
            end
            #(period / 4.0 + real'(round));
            rst_n = 1'b0;
            step(3 + round);
            rst_n = 1'b1;
            forget_counts();
            forget_settings();
            clear_events();
            step(2);
            check_reset_values($sformatf("after a core reset in mid-count, round %0d", round));
            drive_events(7'b111_1111, 17 + round);
            drive_events(7'(random_next()), 9);
            check_counters($sformatf("counting again after the core reset, round %0d", round));
        end
    endtask

    // Run selection

    initial begin
        int seed;
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 10.0;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 32'h9E37_79B9 * (32'(seed) + 1);
        note($sformatf("register file, clock %0.3f ns, seed %0d", period, seed));

        fork
            forever begin
                #(period / 2.0);
                clk = ~clk;
            end
        join_none

        // Release the core reset after a few cycles
        forget_counts();
        forget_settings();
        clear_events();
        step(4);
        rst_n = 1'b1;
        step(2);
        check_reset_values("after power-up");

        test_registers();
        test_addresses();
        test_tables();
        test_flow();
        test_cut_write();
        test_ring_reset();
        test_read_sweep();
        for (int c = 2; c < COUNTERS; c++) begin
            fill_counter(c, c % 4);
        end
        test_wrap();
        test_staggered();
        test_reset_mid_count();
        finish_run();
    end

endmodule
