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
