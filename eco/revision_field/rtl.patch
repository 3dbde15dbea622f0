--- a/rtl/lpm_ahb_slave.sv
+++ b/rtl/lpm_ahb_slave.sv
@@ -35,6 +35,8 @@
 
   localparam logic [2:0] INDEX_COMMAND = 3'd4;
   localparam logic [2:0] INDEX_STATUS = 3'd5;
+  localparam logic [7:0] BASE_RELEASE = 8'h20;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   logic        acknowledge_seen;
   logic        busy_seen;
@@ -197,7 +199,7 @@
   end
 
   // Return read data
-  assign status_word = {27'd0, error_seen, in_reset, timeout_sticky, reset_sticky, busy_seen};
+  assign status_word = {BASE_RELEASE, METAL_REVISION, 11'd0, error_seen, in_reset, timeout_sticky, reset_sticky, busy_seen};
 
   always_comb begin
     case (access_index)
