--- a/rtl/spine_registers.sv
+++ b/rtl/spine_registers.sv
@@ -100,7 +100,7 @@
   end
 
   // a write clears the count at the edge after the access, as in the slices
-  assign dropped_clear_request = reg_valid & reg_write & (reg_address == AddressHeadersDropped);
+  assign dropped_clear_request = reg_valid & reg_write & (reg_address == AddressCreditsOut);
 
   always_ff @(posedge clk) begin
     dropped_clear <= dropped_clear_request;
