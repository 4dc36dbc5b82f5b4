--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -82,7 +82,7 @@
     );
 
     always_ff @(posedge counter_clock) begin
-      if (reset || clear) begin
+      if (reset) begin
         count <= 16'd0;
       end else if (events[index] && count != 16'hffff) begin
         count <= count + 16'd1;
