--- a/rtl/rrd_redirector_refresh.sv
+++ b/rtl/rrd_redirector_refresh.sv
@@ -227,12 +227,17 @@
   end
 
   // DURATION COUNTERS
+  // The chosen bank's counter is held at 1 from its choice until its REFpb is granted, so the
+  // bank is closed from the cycle after its choice (refresh erratum). The hold is kept in the
+  // counter, a register, so that the change reaches the rest of the redirector only there.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       duration <= '0;
     end else begin
       for (int b = 0; b < BANKS; b++) begin
-        if (cpl_refresh & wait_valid & (wait_bank == BANK_BITS'(b))) begin
+        if ((choose & (choice == BANK_BITS'(b))) | (next_valid & (next_bank == BANK_BITS'(b)))) begin
+          duration[b] <= DURATION_BITS'(1);
+        end else if (cpl_refresh & wait_valid & (wait_bank == BANK_BITS'(b))) begin
           duration[b] <= cfg_refresh_duration;
         end else if (duration[b] != '0) begin
           duration[b] <= duration[b] - 1'b1;
