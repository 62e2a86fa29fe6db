--- a/rtl/rpe_regs.sv
+++ b/rtl/rpe_regs.sv
@@ -69,6 +69,7 @@
     logic [15:0] incomplete;
     logic [15:0] overrun;
     logic [15:0] ring_err;
+    logic        count_full;
 
     // Drive the engine settings
     always_comb begin
@@ -150,7 +151,7 @@
         case (cmd_address)
             REG_ID:          register_value = ID_VALUE;
             REG_CONTROL:     register_value = {31'd0, run};
-            REG_STATUS:      register_value = {28'd0, status};
+            REG_STATUS:      register_value = {27'd0, count_full, status};
             REG_THRESHOLD:   register_value = {24'd0, threshold};
             REG_SPACING:     register_value = {16'd0, spacing};
             REG_N_MIN:       register_value = {23'd0, n_min};
@@ -325,7 +326,10 @@
         end
     end
 
-    // Count events in 16 bits, wrapping
+    // Error counters stop at 0x8000, each blocked by its own bit 15
+    assign count_full = dropped[15] || order_err[15] || incomplete[15] || overrun[15] || ring_err[15];
+
+    // Count events in 16 bits
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             profiles   <= '0;
@@ -338,11 +342,11 @@
         end else begin
             profiles   <= profiles + 16'(count_profile);
             records    <= records + 16'(count_record);
-            dropped    <= dropped + 16'(count_dropped);
-            order_err  <= order_err + 16'(count_order);
-            incomplete <= incomplete + 16'(count_incomplete);
-            overrun    <= overrun + 16'(count_overrun);
-            ring_err   <= ring_err + 16'(ring_error);
+            dropped    <= dropped + 16'(count_dropped && !dropped[15]);
+            order_err  <= order_err + 16'(count_order && !order_err[15]);
+            incomplete <= incomplete + 16'(count_incomplete && !incomplete[15]);
+            overrun    <= overrun + 16'(count_overrun && !overrun[15]);
+            ring_err   <= ring_err + 16'(ring_error && !ring_err[15]);
         end
     end
 
