--- a/rtl/rdfe_demapper.sv
+++ b/rtl/rdfe_demapper.sv
@@ -15,14 +15,16 @@
   output logic               llr_valid
 );
 
-  // L(x) = sat6(x >> 7)
+  // L(x) = x >> 7 clipped symmetrically to -31..+31: the code 6'b100000
+  // (-32) is never sent, so that both bit values reach the same largest
+  // confidence (specification, section Demapper, third revision)
   function automatic logic [5:0] llr(input logic signed [17:0] value);
     logic signed [10:0] scaled;
     scaled = 11'(value >>> 7);
     if (scaled > 11'sd31)
       llr = 6'h1f;
-    else if (scaled < -11'sd32)
-      llr = 6'h20;
+    else if (scaled < -11'sd31)
+      llr = 6'h21;
     else
       llr = scaled[5:0];
   endfunction
