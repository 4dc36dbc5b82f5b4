--- a/rtl/spine_registers.sv
+++ b/rtl/spine_registers.sv
@@ -108,7 +108,7 @@
 
   clock_gate u_dropped_gate (
     .clk      (clk),
-    .enable   (reset | dropped_clear | (header_dropped & ~(&headers_dropped))),
+    .enable   (reset | (header_dropped & ~(&headers_dropped))),
     .scan_en  (scan_en),
     .gated_clk(dropped_clock)
   );
