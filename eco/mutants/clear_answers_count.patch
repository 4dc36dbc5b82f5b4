--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -115,7 +115,7 @@
         reg_read_data = {16'd0, reg_write ? 16'd0 : counters[1]};
       end
       AddressDuplicates: begin
-        reg_read_data = {16'd0, reg_write ? 16'd0 : counters[2]};
+        reg_read_data = {16'd0, counters[2]};
       end
       AddressTrimmed: begin
         reg_read_data = {16'd0, reg_write ? 16'd0 : counters[3]};
