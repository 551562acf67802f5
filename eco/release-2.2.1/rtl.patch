--- a/rtl/fde_regs.sv
+++ b/rtl/fde_regs.sv
@@ -58,12 +58,22 @@
   logic [3:0][7:0] updates;
 
   logic        write;
+  logic        ctrl_write;
+  logic [3:0]  adapt_en_next;
+  logic        relock_stop;
+  logic        stop;
   logic [31:0] status_value;
 
   assign write = access_valid && access_write && init_done;
+  assign ctrl_write = write && (access_address == ADDR_CTRL);
+  assign adapt_en_next = ctrl_write ? access_wdata[3:0] : adapt_en;
+
+  // A loop-back relock with RELOCK_STOP set clears every enable. It wins over a CTRL write in
+  // the same cycle, and ADAPT_STOP records that an enable would otherwise have stayed on.
+  assign stop = lpbk_relock && relock_stop;
 
   // STATUS bits 23:4
-  assign sticky_set = {skip, 1'b0, lpbk_relock, lpbk_phase, lpbk_missing, in_relock, in_phase, in_missing};
+  assign sticky_set = {skip, stop && (adapt_en_next != 4'd0), lpbk_relock, lpbk_phase, lpbk_missing, in_relock, in_phase, in_missing};
   assign sticky_clear = (write && (access_address == ADDR_STATUS)) ? access_wdata[23:4] : 20'd0;
   assign status_value = {8'd0, sticky, 3'd0, init_done};
 
@@ -73,7 +83,7 @@
   always_comb begin
     access_rdata = '0;
     case (access_address)
-      ADDR_CTRL: access_rdata = {28'd0, adapt_en};
+      ADDR_CTRL: access_rdata = {27'd0, relock_stop, adapt_en};
       ADDR_STEP: access_rdata = {16'd0, step};
       ADDR_ALIGN: access_rdata = {23'd0, align};
       ADDR_STATUS: access_rdata = status_value;
@@ -98,6 +108,7 @@
     if (!rst_n) begin
       adapt_en <= '0;
       adapt_en_change <= '0;
+      relock_stop <= 1'b1;
       step <= '0;
       align <= '0;
       align_write <= 1'b0;
@@ -113,6 +124,7 @@
           ADDR_CTRL: begin
             adapt_en <= access_wdata[3:0];
             adapt_en_change <= adapt_en ^ access_wdata[3:0];
+            relock_stop <= access_wdata[4];
           end
           ADDR_STEP: step <= access_wdata[15:0];
           ADDR_ALIGN: begin
@@ -130,6 +142,10 @@
           default: ;
         endcase
       end
+      if (stop) begin
+        adapt_en <= '0;
+        adapt_en_change <= adapt_en;
+      end
     end
   end
 
--- a/rtl/fde_ahb.sv
+++ b/rtl/fde_ahb.sv
@@ -38,7 +38,7 @@
   logic [31:0] id_value;
 
   fde_revision #(
-    .VALUE (8'h02)
+    .VALUE (8'h03)
   ) u_revision (
     .revision (revision)
   );
