--- a/rtl/spine_registers.sv
+++ b/rtl/spine_registers.sv
@@ -18,7 +18,7 @@
 );
 
   localparam logic [23:0] BlockIdentity = 24'h0C1F00;
-  localparam logic [7:0] BlockRevision = 8'h04;
+  localparam logic [7:0] BlockRevision = 8'h03;
   localparam logic [12:0] GrantLimitReset = 13'd122;
 
   localparam logic [7:0] AddressBlockId = 8'h00;
