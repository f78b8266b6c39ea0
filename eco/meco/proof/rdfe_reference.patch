--- a/rtl/rdfe.sv
+++ b/rtl/rdfe.sv
@@ -379,6 +379,14 @@
     .err_valid       (err_valid)
   );
 
+  // LLR MAP AFTER THE FROZEN DEMAPPER
+  logic [23:0] llr_frozen;
+
+  rdfe_llr_map u_llr_map (
+    .llr_in  (llr_frozen),
+    .llr_out (llr_data)
+  );
+
   rdfe_demapper u_demapper (
     .clk           (clk),
     .rst_n         (core_rst_n),
@@ -388,7 +396,7 @@
     .soft_combined (soft_combined),
     .soft_i        (soft_i),
     .soft_q        (soft_q),
-    .llr_data      (llr_data),
+    .llr_data      (llr_frozen),
     .llr_valid     (llr_valid)
   );
 
