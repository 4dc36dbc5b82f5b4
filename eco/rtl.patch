diff -ru a/rtl/slice_registers.sv b/rtl/slice_registers.sv
--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -54,15 +54,25 @@
     end
   end
 
-  // saturating event counters, each behind its own gate
+  // saturating event counters, each behind its own gate and cleared by a write
   assign events = {nack_range, trimmed, duplicate, dropped_stale, dropped_length};
 
   for (genvar index = 0; index < 5; index++) begin : g_counter
+    logic        clear_request;
+    logic        clear;
     logic        counter_enable;
     logic        counter_clock;
     logic [15:0] count;
 
-    assign counter_enable = reset | (events[index] & (count != 16'hffff));
+    // A write clears the count at the edge after the access, from a register of its own, so the
+    // access has a whole cycle to reach the counter.
+    assign clear_request = reg_valid & reg_write & (reg_address == AddressDroppedLength + 8'(index));
+
+    always_ff @(posedge clk) begin
+      clear <= clear_request;
+    end
+
+    assign counter_enable = reset | clear | (events[index] & (count != 16'hffff));
 
     clock_gate u_counter_gate (
       .clk      (clk),
@@ -72,7 +82,7 @@
     );
 
     always_ff @(posedge counter_clock) begin
-      if (reset) begin
+      if (reset || clear) begin
         count <= 16'd0;
       end else if (events[index] && count != 16'hffff) begin
         count <= count + 16'd1;
@@ -99,24 +109,19 @@
         reg_error = reg_write;
       end
       AddressDroppedLength: begin
-        reg_read_data = {16'd0, counters[0]};
-        reg_error = reg_write;
+        reg_read_data = {16'd0, reg_write ? 16'd0 : counters[0]};
       end
       AddressDroppedStale: begin
-        reg_read_data = {16'd0, counters[1]};
-        reg_error = reg_write;
+        reg_read_data = {16'd0, reg_write ? 16'd0 : counters[1]};
       end
       AddressDuplicates: begin
-        reg_read_data = {16'd0, counters[2]};
-        reg_error = reg_write;
+        reg_read_data = {16'd0, reg_write ? 16'd0 : counters[2]};
       end
       AddressTrimmed: begin
-        reg_read_data = {16'd0, counters[3]};
-        reg_error = reg_write;
+        reg_read_data = {16'd0, reg_write ? 16'd0 : counters[3]};
       end
       AddressNackRanges: begin
-        reg_read_data = {16'd0, counters[4]};
-        reg_error = reg_write;
+        reg_read_data = {16'd0, reg_write ? 16'd0 : counters[4]};
       end
       default: begin
         reg_error = 1'b1;
diff -ru a/rtl/spine_registers.sv b/rtl/spine_registers.sv
--- a/rtl/spine_registers.sv
+++ b/rtl/spine_registers.sv
@@ -18,7 +18,7 @@
 );
 
   localparam logic [23:0] BlockIdentity = 24'h0C1F00;
-  localparam logic [7:0] BlockRevision = 8'h03;
+  localparam logic [7:0] BlockRevision = 8'h04;
   localparam logic [12:0] GrantLimitReset = 13'd122;
 
   localparam logic [7:0] AddressBlockId = 8'h00;
@@ -36,6 +36,8 @@
   logic        limit_clock;
   logic        headers_clock;
   logic        credits_clock;
+  logic        dropped_clear_request;
+  logic        dropped_clear;
   logic        dropped_clock;
   logic [7:0]  revision;
 
@@ -97,15 +99,22 @@
     end
   end
 
+  // a write clears the count at the edge after the access, as in the slices
+  assign dropped_clear_request = reg_valid & reg_write & (reg_address == AddressHeadersDropped);
+
+  always_ff @(posedge clk) begin
+    dropped_clear <= dropped_clear_request;
+  end
+
   clock_gate u_dropped_gate (
     .clk      (clk),
-    .enable   (reset | (header_dropped & ~(&headers_dropped))),
+    .enable   (reset | dropped_clear | (header_dropped & ~(&headers_dropped))),
     .scan_en  (scan_en),
     .gated_clk(dropped_clock)
   );
 
   always_ff @(posedge dropped_clock) begin
-    if (reset) begin
+    if (reset || dropped_clear) begin
       headers_dropped <= 16'd0;
     end else begin
       headers_dropped <= headers_dropped + 16'd1;
@@ -136,8 +145,7 @@
         reg_error = reg_write;
       end
       AddressHeadersDropped: begin
-        reg_read_data[15:0] = headers_dropped;
-        reg_error = reg_write;
+        reg_read_data[15:0] = reg_write ? 16'd0 : headers_dropped;
       end
       default: begin
         reg_error = 1'b1;
