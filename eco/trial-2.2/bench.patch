--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] CH_ADDR = 12'h030;
   localparam logic [11:0] ERR_ENERGY0 = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = {16'h4644, 8'(COEF_W), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h4644, 8'(COEF_W), 8'h03};
   localparam logic [31:0] MARK_SAMPLE = {16'sd16000, -16'sd16000};
 
   localparam int OKAY = 0;
