--- a/rtl/rrd_redirector_refresh.sv
+++ b/rtl/rrd_redirector_refresh.sv
@@ -223,16 +223,27 @@
       if (cpl_refresh & wait_valid) begin
         wait_valid <= 1'b0;
       end
+
+      // A lead starts once no earlier REFpb waits, one cycle longer than from a choice, so
+      // that the next bank is closed for exactly its lead in either case.
+      if (wait_valid) begin
+        lead <= LEAD_BITS'(REFRESH_LEAD + 1);
+      end
     end
   end
 
   // DURATION COUNTERS
+  // The chosen bank's counter is held at 1 from its choice until its REFpb is granted, so the
+  // bank is closed through its lead (refresh erratum). The hold is kept in the counter, a
+  // register, so that the change reaches the rest of the redirector only there.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       duration <= '0;
     end else begin
       for (int b = 0; b < BANKS; b++) begin
-        if (cpl_refresh & wait_valid & (wait_bank == BANK_BITS'(b))) begin
+        if (((choose & (choice == BANK_BITS'(b))) | (next_valid & (next_bank == BANK_BITS'(b)))) & ~wait_valid) begin
+          duration[b] <= DURATION_BITS'(1);
+        end else if (cpl_refresh & wait_valid & (wait_bank == BANK_BITS'(b))) begin
           duration[b] <= cfg_refresh_duration;
         end else if (duration[b] != '0) begin
           duration[b] <= duration[b] - 1'b1;
