deliberate fault of ECO 2: the clear mask of bits 21:16 taken from req_wdata[5:0], so a write to bit N clears bit 16+N.
It must make +test=drop_status fail.

--- a/build/eco2/src/rtl/xsw_regs.sv
+++ b/build/eco2/src/rtl/xsw_regs.sv
@@ -439,7 +439,7 @@
       dest_status <= '0;
     else
       dest_status <= (drop & ~drop_overflow & ~drop_full)
-                     | (dest_status & ~({6{write && is_drop_status}} & req_wdata[21:16]));
+                     | (dest_status & ~({6{write && is_drop_status}} & req_wdata[5:0]));
   end
 
   // Drop and parity counters
