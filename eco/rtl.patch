--- a/rtl/requantizer.sv
+++ b/rtl/requantizer.sv
@@ -50,15 +50,16 @@
     quotient <= {rounded[39:17], rounded[16] & ~tie};
   end
 
-  // saturate to 8 bits
+  // saturate to 8 bits, symmetric about zero: below -127 the level is -127, so that -128 (0x80) never
+  // leaves the block and the link formatter may use it as its mark of a blanked sample
   assign above = ~quotient[23] & (|quotient[22:7]);
-  assign below = quotient[23] & ~(&quotient[22:7]);
+  assign below = quotient[23] & ~((&quotient[22:7]) & (|quotient[6:0]));
 
   always_comb begin
     if (above) begin
       level = 8'h7f;
     end else if (below) begin
-      level = 8'h80;
+      level = 8'h81;
     end else begin
       level = quotient[7:0];
     end
