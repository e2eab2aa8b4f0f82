deliberate fault of ECO 2: bits 21:16 set one edge late (t+3), through one more register.
It must make +test=drop_status fail.

--- a/build/eco2/src/rtl/xsw_regs.sv
+++ b/build/eco2/src/rtl/xsw_regs.sv
@@ -434,12 +434,17 @@
   // drop flag without its overflow and full-region flags gives exactly this reason, since both
   // of those require an open queue. The status clock gate's enable has no drop, so these bits
   // have their own ungated block; a new event wins over a clearing write in the same cycle.
+  logic [5:0] dest_event_q;
+
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
+      dest_event_q <= '0;
       dest_status <= '0;
-    else
-      dest_status <= (drop & ~drop_overflow & ~drop_full)
+    end else begin
+      dest_event_q <= drop & ~drop_overflow & ~drop_full;
+      dest_status <= dest_event_q
                      | (dest_status & ~({6{write && is_drop_status}} & req_wdata[21:16]));
+    end
   end
 
   // Drop and parity counters
