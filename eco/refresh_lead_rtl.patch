--- a/rtl/rrd_redirector_refresh.sv
+++ b/rtl/rrd_redirector_refresh.sv
@@ -76,9 +76,12 @@
   endfunction
 
   // CLOSED BANKS
+  // The next bank is closed from the cycle after its choice, because the refresh erratum
+  // allows no command to that bank in the lead before its REFpb.
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
-      closed[b] = (wait_valid & (wait_bank == BANK_BITS'(b))) | (|duration[b]);
+      closed[b] = (wait_valid & (wait_bank == BANK_BITS'(b))) | (|duration[b])
+                | (next_valid & (next_bank == BANK_BITS'(b)));
     end
   end
 
