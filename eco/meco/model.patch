--- a/model/rdfe_model.py
+++ b/model/rdfe_model.py
@@ -39,8 +39,9 @@
     return DA_MIN if value < DA_MIN else DA_MAX if value > DA_MAX else value
 
 
+# Symmetric clip: the code 100000 (-32) is never sent.
 def llr6(value):
-    return sat(value >> 7, 6) & 0x3F
+    return min(max(value >> 7, -31), 31) & 0x3F
 
 
 def demap(u_i, u_q, qam16):
