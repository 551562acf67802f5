Release 1.1: the per-beam error energy readout (ERR_ENERGY0 to ERR_ENERGY3, ID revision 2), RTL of the top's own modules.
Applied by make to a copy of the sources (eco/eco.mk); written by eco/make_patches.sh.

diff -ruN -x vectors -x __pycache__ a/rtl/fde_ahb.sv b/rtl/fde_ahb.sv
--- a/rtl/fde_ahb.sv
+++ b/rtl/fde_ahb.sv
@@ -33,7 +33,7 @@
   input  logic [32:0] hs_response
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4644, 8'(COEF_W), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4644, 8'(COEF_W), 8'h02};
 
   typedef enum logic [1:0] {
     IDLE,
@@ -59,8 +59,8 @@
   always_comb begin
     refused = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
     case (ahb_haddr[11:2])
-      // ID, UPDATES and FRAME are read-only
-      10'd0, 10'd5, 10'd6: refused = refused || ahb_hwrite;
+      // ID, UPDATES, FRAME and ERR_ENERGY0 to ERR_ENERGY3 are read-only
+      10'd0, 10'd5, 10'd6, 10'd16, 10'd17, 10'd18, 10'd19: refused = refused || ahb_hwrite;
       // CTRL, STEP, ALIGN, STATUS, CH_DATA0 to CH_DATA3
       10'd1, 10'd2, 10'd3, 10'd4, 10'd8, 10'd9, 10'd10, 10'd11: ;
       // CH_ADDR is write-only
diff -ruN -x vectors -x __pycache__ a/rtl/fde_capture.sv b/rtl/fde_capture.sv
--- a/rtl/fde_capture.sv
+++ b/rtl/fde_capture.sv
@@ -44,6 +44,7 @@
   output logic               win_last,
   output logic [1:0]         win_beam,
   output logic               win_run,
+  output logic               win_ok,
 
   output logic [3:0]         skip,
   output logic [1:0]         lpbk_sel
@@ -137,6 +138,7 @@
   assign win_last = win_slot && (index == 8'(NEW_SAMPLES - 1));
   assign window_valid = stream && beam_valid[win_beam] && window_ok && lpbk_clean;
   assign win_run = adapt_en[win_beam] && window_valid;
+  assign win_ok = window_valid;
   assign rd_first = start;
   assign rd_request = start || (slot && index[0] && (index != 8'(NEW_SAMPLES - 1)));
 
diff -ruN -x vectors -x __pycache__ a/rtl/fde_err_energy.sv b/rtl/fde_err_energy.sv
--- a/rtl/fde_err_energy.sv
+++ b/rtl/fde_err_energy.sv
@@ -0,0 +1,100 @@
+// Error energy of each beam's latest valid window. We square I and then Q of
+// every error sample in one shared squarer, sum the squares of a window in a
+// 39-bit accumulator, and at the window's last sample load the beam's
+// register with the sum shifted right by 6 and saturated to 32 bits, if the
+// window is still valid. Register reads are selected here, beside the
+// registers, so that only one word goes to the register file's read mux.
+module fde_err_energy (
+  input  logic             clk,
+  input  logic             rst_n,
+
+  // Error stream, held for the four cycles of a sample
+  input  logic             err_valid,
+  input  logic [15:0]      err_i,
+  input  logic [15:0]      err_q,
+  input  logic             err_last,
+  input  logic             err_ok,
+  input  logic [1:0]       err_beam,
+
+  // Register read, zero outside ERR_ENERGY0 to ERR_ENERGY3
+  input  logic [9:0]       read_address,
+  output logic [31:0]      read_data
+);
+
+  localparam int SQUARE_W = 31;
+  localparam int SUM_W = 39;
+  localparam int SHIFT = 6;
+
+  logic [3:0]                stage;
+  logic                      last;
+  logic                      ok;
+  logic [1:0]                beam;
+  logic signed [15:0]        operand;
+  logic signed [31:0]        product;
+  logic [SQUARE_W-1:0]       square;
+  logic [SUM_W-1:0]          sum;
+  logic [31:0]               value;
+  logic [3:0][31:0]          energy;
+
+  // Sample stages: operand I, operand Q and square I, square Q, sum done
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stage <= '0;
+    end else begin
+      stage <= {stage[2:0], err_valid};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (err_valid) begin
+      last <= err_last;
+      ok <= err_ok;
+      beam <= err_beam;
+    end
+  end
+
+  // Operand, I then Q. err_q is taken in the cycle after err_valid, which is
+  // safe because fde_error holds it until the next slot, four cycles later.
+  always_ff @(posedge clk) begin
+    if (err_valid) begin
+      operand <= err_i;
+    end else if (stage[0]) begin
+      operand <= err_q;
+    end
+  end
+
+  // Squarer
+  assign product = operand * operand;
+
+  always_ff @(posedge clk) begin
+    if (stage[0] || stage[1]) begin
+      square <= product[SQUARE_W-1:0];
+    end
+  end
+
+  // Window sum, cleared after the last sample
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sum <= '0;
+    end else if (stage[1] || stage[2]) begin
+      sum <= sum + SUM_W'(square);
+    end else if (stage[3] && last) begin
+      sum <= '0;
+    end
+  end
+
+  // Scaling and load
+  assign value = (sum[SUM_W-1:SHIFT] > 33'hffffffff) ? 32'hffffffff : sum[SHIFT+31:SHIFT];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      energy <= '0;
+    end else if (stage[3] && last && ok) begin
+      energy[beam] <= value;
+    end
+  end
+
+  // Read, word addresses 16 to 19
+  assign read_data = (read_address[9:2] == 8'd4) ? energy[read_address[1:0]] : '0;
+
+endmodule
diff -ruN -x vectors -x __pycache__ a/rtl/fde_error.sv b/rtl/fde_error.sv
--- a/rtl/fde_error.sv
+++ b/rtl/fde_error.sv
@@ -7,6 +7,7 @@
   input  logic        win_last,
   input  logic [1:0]  win_beam,
   input  logic        win_run,
+  input  logic        win_ok,
 
   // Reference and loop-back samples of the slot
   input  logic [15:0] ref_i,
@@ -20,7 +21,10 @@
   output logic [15:0] err_q,
   output logic        err_last,
   output logic [1:0]  err_beam,
-  output logic        err_run
+  output logic        err_run,
+
+  // Window valid so far, whatever the beam's enable
+  output logic        err_ok
 );
 
   function automatic logic [15:0] difference(input logic [15:0] d, input logic [15:0] z);
@@ -44,11 +48,13 @@
       err_valid <= 1'b0;
       err_last <= 1'b0;
       err_run <= 1'b0;
+      err_ok <= 1'b0;
       err_beam <= '0;
     end else begin
       err_valid <= win_slot;
       err_last <= win_last;
       err_run <= win_slot && win_run;
+      err_ok <= win_slot && win_ok;
       if (win_slot) begin
         err_beam <= win_beam;
       end
diff -ruN -x vectors -x __pycache__ a/rtl/fde_regs.sv b/rtl/fde_regs.sv
--- a/rtl/fde_regs.sv
+++ b/rtl/fde_regs.sv
@@ -24,6 +24,7 @@
   input  logic [3:0]           skip,
   input  logic                 update_done,
   input  logic [1:0]           update_beam,
+  input  logic [31:0]          err_read_data,
 
   // Register values
   output logic [3:0]           adapt_en,
@@ -84,6 +85,7 @@
       ADDR_CH_DATA3: access_rdata = ch_data[31:0];
       default: ;
     endcase
+    access_rdata = access_rdata | err_read_data;
     if (access_write) begin
       access_rdata = '0;
     end
diff -ruN -x vectors -x __pycache__ a/rtl/fde_top.sv b/rtl/fde_top.sv
--- a/rtl/fde_top.sv
+++ b/rtl/fde_top.sv
@@ -141,6 +141,7 @@
   logic [3:0]                  skip;
   logic                        update_done_q;
   logic [1:0]                  update_beam_q;
+  logic [31:0]                 err_read_data;
 
   // Capture and error
   logic                        cap_slot;
@@ -157,6 +158,7 @@
   logic                        win_last;
   logic [1:0]                  win_beam;
   logic                        win_run;
+  logic                        win_ok;
   logic [15:0]                 ref_i;
   logic [15:0]                 ref_q;
   logic                        err_valid;
@@ -165,6 +167,7 @@
   logic                        err_last;
   logic [1:0]                  err_beam;
   logic                        err_run;
+  logic                        err_ok;
 
   // Beam partition ports
   logic [3:0]                  beam_bout_valid;
@@ -316,6 +319,7 @@
     .skip            (skip),
     .update_done     (update_done_q),
     .update_beam     (update_beam_q),
+    .err_read_data   (err_read_data),
     .adapt_en        (adapt_en),
     .adapt_en_change (adapt_en_change),
     .step            (step),
@@ -424,7 +428,7 @@
     .sts_relock  (lpbk_relock)
   );
 
-  // Capture scheduler, reference delay and error
+  // Capture scheduler, reference delay, error and error energy
   fde_capture u_capture (
     .clk             (clk),
     .rst_n           (core_rst_n),
@@ -451,6 +455,7 @@
     .win_last        (win_last),
     .win_beam        (win_beam),
     .win_run         (win_run),
+    .win_ok          (win_ok),
     .skip            (skip),
     .lpbk_sel        (lpbk_sel)
   );
@@ -482,6 +487,7 @@
     .win_last  (win_last),
     .win_beam  (win_beam),
     .win_run   (win_run),
+    .win_ok    (win_ok),
     .ref_i     (ref_i),
     .ref_q     (ref_q),
     .lpbk_i    (lpbk_framed_i),
@@ -491,7 +497,21 @@
     .err_q     (err_q),
     .err_last  (err_last),
     .err_beam  (err_beam),
-    .err_run   (err_run)
+    .err_run   (err_run),
+    .err_ok    (err_ok)
+  );
+
+  fde_err_energy u_err_energy (
+    .clk       (clk),
+    .rst_n     (core_rst_n),
+    .err_valid (err_valid),
+    .err_i     (err_i),
+    .err_q     (err_q),
+    .err_last  (err_last),
+    .err_ok    (err_ok),
+    .err_beam     (err_beam),
+    .read_address (access_request[41:32]),
+    .read_data    (err_read_data)
   );
 
   // Weight writes, adaptation to the beam named by wt_beam
