--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -66,7 +66,7 @@
 
     // A write clears the count at the edge after the access, from a register of its own, so the
     // access has a whole cycle to reach the counter.
-    assign clear_request = reg_valid & reg_write & (reg_address == AddressDroppedLength + 8'(index));
+    assign clear_request = reg_valid & reg_write & (reg_address == AddressDroppedLength + 8'(index + 1));
 
     always_ff @(posedge clk) begin
       clear <= clear_request;
