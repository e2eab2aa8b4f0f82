deliberate fault of ECO 2: bits 21:16 not cleared by a core reset (the if (!rst_n) branch removed).
It must make +test=drop_status fail.

--- a/build/eco2/src/rtl/xsw_regs.sv
+++ b/build/eco2/src/rtl/xsw_regs.sv
@@ -435,10 +435,7 @@
   // of those require an open queue. The status clock gate's enable has no drop, so these bits
   // have their own ungated block; a new event wins over a clearing write in the same cycle.
   always_ff @(posedge clk) begin
-    if (!rst_n)
-      dest_status <= '0;
-    else
-      dest_status <= (drop & ~drop_overflow & ~drop_full)
+    dest_status <= (drop & ~drop_overflow & ~drop_full)
                      | (dest_status & ~({6{write && is_drop_status}} & req_wdata[21:16]));
   end
 
