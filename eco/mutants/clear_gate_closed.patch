--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -72,7 +72,7 @@
       clear <= clear_request;
     end
 
-    assign counter_enable = reset | clear | (events[index] & (count != 16'hffff));
+    assign counter_enable = reset | (events[index] & (count != 16'hffff));
 
     clock_gate u_counter_gate (
       .clk      (clk),
