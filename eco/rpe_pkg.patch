--- a/rtl/rpe_pkg.sv
+++ b/rtl/rpe_pkg.sv
@@ -62,7 +62,7 @@
     localparam logic [9:0] REG_OVERRUN     = 10'h015;
     localparam logic [9:0] REG_RING_ERR    = 10'h016;
 
-    localparam logic [31:0] ID_VALUE = 32'h5250_4501;
+    localparam logic [31:0] ID_VALUE = 32'h5250_4502;
 
     // Register reset values
     localparam logic [7:0]  THRESHOLD_RESET   = 8'd16;
