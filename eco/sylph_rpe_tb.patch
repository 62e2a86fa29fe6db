--- a/tb/sylph_rpe_tb.sv
+++ b/tb/sylph_rpe_tb.sv
@@ -1902,6 +1902,118 @@
         join
     endtask
 
+    // Error counters held at 0x8000
+    // Each run counts one error counter to 0x7FFF, then to 0x8000 with one more event, and goes
+    // on with events that a wrapping counter would count. STATUS bit 4 must read 0 at 0x7FFF and
+    // 1 from 0x8000 on, and only a core reset clears both.
+
+    // Send points that are all dropped for column order, one a cycle
+    // With run set and no profile open, every column other than 0 is dropped.
+    task automatic send_dropped_points(input int count);
+        longint unsigned base;
+        base = core_cycle + 16;
+        for (int i = 0; i < count; i++) begin
+            stripe.queue_point(base + longint'(i), 11'(1 + i % 2047), 16'(i), 8'd200);
+        end
+        stripe.wait_idle(count + 200);
+        wait_core(8);
+    endtask
+
+    // Send request headers with no address flit, each one idle slot after the last
+    task automatic send_header_only(input int count);
+        logic [15:0] header[$];
+        header = '{request_header(KIND_READ, NODE_ID, 4'hE, 1)};
+        repeat (count) begin
+            ring.queue_flits(header);
+        end
+        ring.drain();
+        wait_ring(ring_settle_cycles);
+    endtask
+
+    // Read one error counter and STATUS and compare them
+    task automatic check_full(input logic [9:0] address, input string name, input logic [15:0] count,
+                              input string where);
+        ring.check_register(address, {16'd0, count}, $sformatf("%s %s", name, where));
+        ring.check_register(REG_STATUS, count[15] ? 32'h0000_0010 : 32'h0000_0000,
+                            $sformatf("STATUS with %s at %04h", name, count));
+    endtask
+
+    task automatic test_order_hold();
+        longint unsigned start;
+
+        power_up();
+        ring.check_register(REG_ID, ID_VALUE, "ID of the metal revision");
+        ring.check_register(REG_STATUS, 32'd0, "STATUS after power-up");
+        ring.write_word(SPACE_REGS, REG_CONTROL, 32'd1, STATUS_OK);
+
+        note("32,767 points dropped for column order");
+        start = core_cycle;
+        send_dropped_points(32767);
+        note($sformatf("sent in %0d core cycles", core_cycle - start));
+        check_full(REG_ORDER_ERR, "ORDER_ERR", 16'h7FFF, "one event short of full");
+
+        note("one more point dropped");
+        send_dropped_points(1);
+        check_full(REG_ORDER_ERR, "ORDER_ERR", 16'h8000, "after its 32,768th event");
+
+        note("2,000 more points dropped");
+        send_dropped_points(2000);
+        check_full(REG_ORDER_ERR, "ORDER_ERR", 16'h8000, "after 34,768 events");
+        check_counters(16'd0, 16'd0, 16'd0, 16'h8000, 16'd0, 16'd0, "with ORDER_ERR full");
+        ring.check_register(REG_RING_ERR, 32'd0, "RING_ERR with ORDER_ERR full");
+
+        // Hold through a ring reset, clear with a core reset, then count from 0
+        note("ring reset, then core reset, with ORDER_ERR full");
+        ring_reset(ring_reset_ns);
+        wait_ring(ring_settle_cycles);
+        check_full(REG_ORDER_ERR, "ORDER_ERR", 16'h8000, "after a ring reset");
+        core_reset(core_reset_ns);
+        check_reset_values("after a core reset with ORDER_ERR full");
+        ring.write_word(SPACE_REGS, REG_CONTROL, 32'd1, STATUS_OK);
+        send_dropped_points(5);
+        check_full(REG_ORDER_ERR, "ORDER_ERR", 16'd5, "counting again after the core reset");
+        ring.write_word(SPACE_REGS, REG_CONTROL, 32'd0, STATUS_OK);
+        stripe.check_pool("after the dropped points");
+    endtask
+
+    task automatic test_ring_err_hold();
+        longint unsigned start;
+        logic [15:0]     flits[$];
+
+        power_up();
+        ring.check_register(REG_ID, ID_VALUE, "ID of the metal revision");
+        ring.check_register(REG_STATUS, 32'd0, "STATUS after power-up");
+
+        note("32,767 header-only requests");
+        start = core_cycle;
+        send_header_only(32767);
+        note($sformatf("sent in %0d core cycles", core_cycle - start));
+        check_full(REG_RING_ERR, "RING_ERR", 16'h7FFF, "one event short of full");
+
+        note("one more header-only request");
+        send_header_only(1);
+        check_full(REG_RING_ERR, "RING_ERR", 16'h8000, "after its 32,768th event");
+
+        note("1,000 more header-only requests and one long write");
+        send_header_only(1000);
+        flits = '{request_header(KIND_WRITE, NODE_ID, 4'hD, 1), address_flit(SPACE_SIGNATURE, 10'd101), 16'h5555,
+                  16'h6666, 16'h7777, 16'h8888};
+        ring.send_malformed(flits, 150);
+        check_full(REG_RING_ERR, "RING_ERR", 16'h8000, "after 33,769 events");
+        check_counters(16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, "with RING_ERR full");
+        ring.check_register(REG_ID, ID_VALUE, "ID with RING_ERR full");
+
+        // Hold through a ring reset, clear with a core reset, then count from 0
+        note("ring reset, then core reset, with RING_ERR full");
+        ring_reset(ring_reset_ns);
+        wait_ring(ring_settle_cycles);
+        check_full(REG_RING_ERR, "RING_ERR", 16'h8000, "after a ring reset");
+        core_reset(core_reset_ns);
+        check_reset_values("after a core reset with RING_ERR full");
+        send_header_only(3);
+        check_full(REG_RING_ERR, "RING_ERR", 16'd3, "counting again after the core reset");
+    endtask
+
     // Run one test under a watchdog that counts from its start
     task automatic run_test(input string name);
         longint unsigned budget;
@@ -1918,6 +2030,8 @@
             "ring_release", "reply_forward": budget = 40000;
             "reset_request":                 budget = 100000;
             "grid_low":                      budget = 120000;
+            "order_hold":                    budget = 100000;
+            "ring_err_hold":                 budget = 400000;
             default:                         budget = 200000;
         endcase
         watchdog_cycles = core_cycle + budget;
@@ -1939,6 +2053,8 @@
             "grid_low":      test_grid_low();
             "spacing_write": test_spacing_write();
             "xcheck":        test_xcheck();
+            "order_hold":    test_order_hold();
+            "ring_err_hold": test_ring_err_hold();
             default:         fail($sformatf("unknown test %s", name));
         endcase
     endtask
