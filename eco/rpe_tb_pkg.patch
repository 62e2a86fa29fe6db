--- a/tb/rpe_tb_pkg.sv
+++ b/tb/rpe_tb_pkg.sv
@@ -50,7 +50,7 @@
     localparam logic [9:0] REG_OVERRUN     = 10'h015;
     localparam logic [9:0] REG_RING_ERR    = 10'h016;
 
-    localparam logic [31:0] ID_VALUE = 32'h5250_4501;
+    localparam logic [31:0] ID_VALUE = 32'h5250_4502;
 
     // Shared run state
     string           run_name = "";
