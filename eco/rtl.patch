--- a/rtl/requantizer.sv
+++ b/rtl/requantizer.sv
@@ -17,6 +17,8 @@
   logic signed [39:0] rounded;
   /* verilator lint_on UNUSEDSIGNAL */
   logic signed [23:0] quotient;
+  logic               low_byte_zero;
+  logic               tie;
   logic               above;
   logic               below;
 
@@ -35,13 +37,17 @@
   always_ff @(posedge pipe_clk) begin
     product_low <= value * scale_low;
     product_high <= value * scale_high;
+    low_byte_zero <= 8'(operand[7:0] * scale[7:0]) == 8'd0;
   end
 
-  // round half up, then floor by 2^16
+  // round half to even: add one half and floor by 2^16, then clear bit 0 where the sum lay exactly
+  // halfway. Only that test reads the sum's low byte, which is product_low[7:0], so one flag is
+  // kept for it rather than the byte.
   assign rounded = {product_high, 8'd0} + 40'(product_low) + 40'sd32768;
+  assign tie = low_byte_zero & (rounded[15:8] == 8'd0);
 
   always_ff @(posedge pipe_clk) begin
-    quotient <= rounded[39:16];
+    quotient <= {rounded[39:17], rounded[16] & ~tie};
   end
 
   // saturate to 8 bits
