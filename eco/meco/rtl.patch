--- a/rtl/rdfe.sv
+++ b/rtl/rdfe.sv
@@ -388,7 +388,7 @@
     .soft_combined (soft_combined),
     .soft_i        (soft_i),
     .soft_q        (soft_q),
-    .llr_data      (llr_data),
+    .llr_out       (llr_data),
     .llr_valid     (llr_valid)
   );
 
--- a/rtl/rdfe_demapper.sv
+++ b/rtl/rdfe_demapper.sv
@@ -11,7 +11,7 @@
   input  logic signed [15:0] soft_i,
   input  logic signed [15:0] soft_q,
 
-  output logic [23:0]        llr_data,
+  output logic [23:0]        llr_out,         // llr_data clipped, bit 0 of each field after its register
   output logic               llr_valid
 );
 
@@ -45,6 +45,9 @@
   end
 
   // LLR REGISTER
+  // Loads the same values as in the first and second revisions, -32 (6'b100000) included.
+  logic [23:0] llr_data;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       llr_data  <= '0;
@@ -60,4 +63,15 @@
     end
   end
 
+  // SYMMETRIC CLIP
+  // Third revision: a field that holds 6'b100000 (-32) is sent as 6'b100001 (-31), so that both
+  // bit values reach the same largest confidence (specification, section Demapper). Only bit 0
+  // of each field changes, and it is combinational after the register; a field of zeros, as in
+  // bits 23:12 in QPSK, stays zero.
+  function automatic logic [5:0] clip(input logic [5:0] field);
+    clip = {field[5:1], field[0] | (field[5] & ~|field[4:1])};
+  endfunction
+
+  assign llr_out = {clip(llr_data[23:18]), clip(llr_data[17:12]), clip(llr_data[11:6]), clip(llr_data[5:0])};
+
 endmodule
