deliberate fault of ECO 2: bits 21:16 also set on full-region-only drops (drop & ~drop_overflow).
It must make +test=drop_status fail.

--- a/build/eco2/src/rtl/xsw_regs.sv
+++ b/build/eco2/src/rtl/xsw_regs.sv
@@ -438,7 +438,7 @@
     if (!rst_n)
       dest_status <= '0;
     else
-      dest_status <= (drop & ~drop_overflow & ~drop_full)
+      dest_status <= (drop & ~drop_overflow)
                      | (dest_status & ~({6{write && is_drop_status}} & req_wdata[21:16]));
   end
 
