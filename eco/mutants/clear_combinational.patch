--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -72,7 +72,7 @@
       clear <= clear_request;
     end
 
-    assign counter_enable = reset | clear | (events[index] & (count != 16'hffff));
+    assign counter_enable = reset | clear_request | (events[index] & (count != 16'hffff));
 
     clock_gate u_counter_gate (
       .clk      (clk),
@@ -82,7 +82,7 @@
     );
 
     always_ff @(posedge counter_clock) begin
-      if (reset || clear) begin
+      if (reset || clear_request) begin
         count <= 16'd0;
       end else if (events[index] && count != 16'hffff) begin
         count <= count + 16'd1;
