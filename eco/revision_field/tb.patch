--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -26,6 +26,9 @@
   localparam int STATUS_IN_RESET = 3;
   localparam int STATUS_ERROR_SEEN = 4;
 
+  // STATUS bits 31:16, base release 2.0 in BCD and metal revision 1
+  localparam bit [15:0] STATUS_REVISION = 16'h2001;
+
   localparam bit [1:0] HTRANS_IDLE = 2'd0;
   localparam bit [1:0] HTRANS_BUSY = 2'd1;
   localparam bit [1:0] HTRANS_NONSEQ = 2'd2;
@@ -75,6 +78,11 @@
     bit [13:0] hop;
   } expect_t;
 
+  // STATUS word with the revision field, bits 15:5 clear and the given flags
+  function automatic bit [31:0] status_value(bit [31:0] flags);
+    return {STATUS_REVISION, 11'd0, flags[4:0]};
+  endfunction
+
   function automatic bit [63:0] prefix_mask(int length);
     if (length <= 0)
       return 64'd0;
@@ -947,9 +955,9 @@
 
   function automatic void check_status_read(bit [31:0] data);
     status_reads++;
-    if (data[31:5] !== 27'd0 || data[STATUS_ERROR_SEEN] !== error_seen)
-      fail($sformatf("STATUS reads 0x%08h in hclk cycle %0d, expected ERROR_SEEN %0d and bits 31:5 clear (last ERROR response ended in cycle %0d, last clear in %0d)",
-                     data, hcycle, error_seen, last_error_hcycle, last_clear_hcycle));
+    if (data[31:16] !== STATUS_REVISION || data[15:5] !== 11'd0 || data[STATUS_ERROR_SEEN] !== error_seen)
+      fail($sformatf("STATUS reads 0x%08h in hclk cycle %0d, expected bits 31:16 0x%04h, bits 15:5 clear and ERROR_SEEN %0d (last ERROR response ended in cycle %0d, last clear in %0d)",
+                     data, hcycle, STATUS_REVISION, error_seen, last_error_hcycle, last_clear_hcycle));
   endfunction
 
   function automatic void finish_transfer(int slot, int resp);
@@ -1163,9 +1171,9 @@
 
   function automatic void batch_expect_status(int k, string what, bit [31:0] status);
     int index = batch[k] % SLOTS;
-    if (xfer_resp[index] != RESP_OKAY || xfer_waits[index] != 0 || xfer_rdata[index] != status)
+    if (xfer_resp[index] != RESP_OKAY || xfer_waits[index] != 0 || xfer_rdata[index] != status_value(status))
       fail($sformatf("%s: STATUS reads 0x%08h with response %0d after %0d wait states, expected 0x%08h",
-                     what, xfer_rdata[index], xfer_resp[index], xfer_waits[index], status));
+                     what, xfer_rdata[index], xfer_resp[index], xfer_waits[index], status_value(status)));
   endfunction
 
   // The Verilator build sizes a ternary of two strings as one vector and
@@ -1760,13 +1768,30 @@
 
     // status after reset
     wait_idle(status);
-    if (status != 32'h2)
-      fail($sformatf("STATUS reads 0x%08h after reset, expected RESET_SEEN alone", status));
+    if (status != status_value(32'h2))
+      fail($sformatf("STATUS reads 0x%08h after reset, expected the revision field and RESET_SEEN alone", status));
     write_register(ADDR_STATUS, 32'hffff_ffff);
     read_register(ADDR_STATUS, status);
-    if (status != 32'd0)
+    if (status != status_value(32'd0))
       fail($sformatf("STATUS reads 0x%08h after writing 1 to every bit", status));
 
+    // Write the revision field's bits to 1 and to its inverse, first with the
+    // sticky bits kept and then cleared. An ERROR sets ERROR_SEEN beforehand,
+    // so that the reads also show that the low bits of each write still act.
+    batch.delete();
+    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, 12'h018, 3'd2, 32'd0);
+    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'hffff_0000);
+    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
+    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'hdffe_0000);
+    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
+    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'hdffe_0016);
+    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
+    batch_wait();
+    batch_expect(0, "read of 0x018", RESP_ERROR, 1);
+    batch_expect_status(2, "STATUS write of 0xffff0000", 32'h10);
+    batch_expect_status(4, "STATUS write of 0xdffe0000", 32'h10);
+    batch_expect_status(6, "STATUS write of 0xdffe0016", 32'd0);
+
     // data registers read back
     for (int n = 0; n < 4; n++)
       value[n] = 32'(random_word());
@@ -1811,7 +1836,7 @@
       batch_expect_status(batch.size() - 1, {"STATUS write with bit 4 set after the ", what}, 32'd0);
     end
     read_register(ADDR_STATUS, status);
-    if (status != 32'd0)
+    if (status != status_value(32'd0))
       fail($sformatf("STATUS reads 0x%08h after the bus checks", status));
     progress++;
   endtask
@@ -2491,6 +2516,9 @@
         expect_okay("STATUS read in the first cycle after hresetn", xfer_resp[id % SLOTS], xfer_waits[id % SLOTS], 0);
         if (!xfer_rdata[id % SLOTS][STATUS_RESET_SEEN])
           fail("STATUS.RESET_SEEN is clear in the first cycle after hresetn");
+        if (xfer_rdata[id % SLOTS][31:16] != STATUS_REVISION)
+          fail($sformatf("STATUS reads 0x%08h in the first cycle after hresetn, expected bits 31:16 0x%04h",
+                         xfer_rdata[id % SLOTS], STATUS_REVISION));
       end else if (first_access == 1) begin
         expect_okay("DATA0 write in the first cycle after hresetn", xfer_resp[id % SLOTS], xfer_waits[id % SLOTS], 40);
       end else if (xfer_resp[id % SLOTS] == RESP_RESET || xfer_waits[id % SLOTS] > 40) begin
@@ -2603,6 +2631,39 @@
       run_cycles(100);
     end
     check_reset_seen("the resets");
+
+    // read STATUS back to back through rst_n at its minimum length
+    note("lookup_reset: STATUS reads in every hclk cycle before, during and after rst_n");
+    for (int k = 0; k < resets; k++) begin
+      bit [31:0] word;
+      int        first_in_reset = -1;
+      int        last_in_reset = -1;
+      batch.delete();
+      for (int n = 0; n < 24; n++)
+        batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
+      @(negedge clk);
+      rst_from = cycle + 2 + 3 * k;
+      rst_until = rst_from + 16;
+      batch_wait();
+      foreach (batch[n]) begin
+        word = xfer_rdata[batch[n] % SLOTS];
+        batch_expect(n, $sformatf("STATUS read %0d around rst_n", n), RESP_OKAY, 0);
+        if (word[31:16] != STATUS_REVISION)
+          fail($sformatf("STATUS read %0d around rst_n gives 0x%08h, expected bits 31:16 0x%04h", n, word, STATUS_REVISION));
+        if (word[STATUS_IN_RESET]) begin
+          if (first_in_reset < 0)
+            first_in_reset = n;
+          last_in_reset = n;
+        end
+      end
+      if (first_in_reset <= 0 || last_in_reset >= batch.size() - 1)
+        fail($sformatf("STATUS reads around rst_n show IN_RESET in reads %0d to %0d of %0d, not inside them",
+                       first_in_reset, last_in_reset, batch.size()));
+      while (cycle < rst_until + 2)
+        @(negedge clk);
+      run_cycles(40);
+    end
+    check_reset_seen("the resets between STATUS reads");
   endtask
 
   task automatic test_ahb_reset();
@@ -2615,6 +2676,50 @@
       int       item = (k % 2 == 0) ? pick_leaf(1'b1) : pick_root();
       disturbed_edit(item, mask, -1, 0, k, 8, k % 3);
     end
+
+    // Cut back-to-back STATUS reads with hresetn at its minimum length. The
+    // read in flight is abandoned, and the queued ones go out from the first
+    // cycle after the reset.
+    note("ahb_reset: STATUS reads in every hclk cycle before and right after hresetn");
+    for (int k = 0; k < 4; k++) begin
+      bit [31:0] word;
+      int        index;
+      int        abandoned = 0;
+      int        first_after = -1;
+      batch.delete();
+      for (int n = 0; n < 12; n++)
+        batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
+      @(posedge hclk);
+      hreset_from = hcycle + 4 + k;
+      hreset_until = hreset_from + 8;
+      batch_wait();
+      foreach (batch[n]) begin
+        index = batch[n] % SLOTS;
+        word = xfer_rdata[index];
+        if (xfer_resp[index] == RESP_RESET) begin
+          abandoned++;
+        end else begin
+          expect_okay($sformatf("STATUS read %0d around hresetn", n), xfer_resp[index], xfer_waits[index], 0);
+          if (word[31:16] != STATUS_REVISION)
+            fail($sformatf("STATUS read %0d around hresetn gives 0x%08h, expected bits 31:16 0x%04h", n, word, STATUS_REVISION));
+          if (abandoned > 0 && first_after < 0)
+            first_after = n;
+        end
+      end
+      if (abandoned == 0 || first_after < 0 || xfer_resp[batch[0] % SLOTS] == RESP_RESET) begin
+        fail($sformatf("STATUS reads around hresetn do not span it: read 0 response %0d, %0d abandoned, first after it %0d",
+                       xfer_resp[batch[0] % SLOTS], abandoned, first_after));
+      end else begin
+        index = batch[first_after] % SLOTS;
+        if (xfer_accept_hcycle[index] != hreset_until + 1)
+          fail($sformatf("first STATUS read after hresetn taken in hclk cycle %0d, release in %0d",
+                         xfer_accept_hcycle[index], hreset_until));
+        if (!xfer_rdata[index][STATUS_RESET_SEEN])
+          fail("STATUS.RESET_SEEN is clear in the first cycle after hresetn");
+      end
+      run_cycles(40);
+    end
+    check_reset_seen("hresetn between STATUS reads");
   endtask
 
   // Register contents that the error_seen run expects to stay as written
@@ -2626,7 +2731,7 @@
     bit [31:0] value;
     for (int n = 0; n < 6; n++) begin
       bit [11:0] addr = 12'(4 * n);
-      bit [31:0] expected = n < 4 ? known_data[n % 4] : n == 4 ? known_command : status;
+      bit [31:0] expected = n < 4 ? known_data[n % 4] : n == 4 ? known_command : status_value(status);
       read_register(addr, value);
       if (value != expected)
         fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", where, register_name(addr), value, expected));
