--- a/rtl/lpm_ahb_slave.sv
+++ b/rtl/lpm_ahb_slave.sv
@@ -36,10 +36,10 @@
   localparam logic [2:0] INDEX_COMMAND = 3'd4;
   localparam logic [2:0] INDEX_STATUS = 3'd5;
 
-  // STATUS bits 31:16: base release 0x22 and metal revision 0x00. Each bit is
+  // STATUS bits 31:16: base release 0x22 and metal revision 0x01. Each bit is
   // a cell of its own, which a metal revision turns on M2 and below.
   localparam logic [7:0] BASE_RELEASE = 8'h22;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
   localparam logic [15:0] REVISION_FIELD = {BASE_RELEASE, METAL_REVISION};
 
   logic        acknowledge_seen;
