--- a/rtl/demap_soft.sv
+++ b/rtl/demap_soft.sv
@@ -90,14 +90,16 @@
   endfunction
 
   // LLR from a weighted level that already holds its rounding half, so
-  // sat8(rnd(x, exponent + 12)) is only a shift and a clamp
+  // sat8(rnd(x, exponent + 12)) is only a shift and a clamp. The clamp is
+  // symmetric, because the decoder negates each soft bit and -128 has no
+  // positive twin.
   function automatic logic [7:0] llr_of(input logic signed [21:0] coarse, input logic [3:0] exponent);
     logic signed [21:0] shifted;
     shifted = coarse >>> exponent;
     if (shifted > 22'sd127)
       return 8'sd127;
-    else if (shifted < -22'sd128)
-      return -8'sd128;
+    else if (shifted < -22'sd127)
+      return -8'sd127;
     else
       return shifted[7:0];
   endfunction
