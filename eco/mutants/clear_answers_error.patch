--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -122,6 +122,7 @@
       end
       AddressNackRanges: begin
         reg_read_data = {16'd0, reg_write ? 16'd0 : counters[4]};
+        reg_error = reg_write;
       end
       default: begin
         reg_error = 1'b1;
