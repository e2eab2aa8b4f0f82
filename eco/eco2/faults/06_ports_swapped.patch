deliberate fault of ECO 2: drops of ports 0 and 1 set each other's bit (drop[1] into bit 16, drop[0] into 17).
It must make +test=drop_status fail.

--- a/build/eco2/src/rtl/xsw_regs.sv
+++ b/build/eco2/src/rtl/xsw_regs.sv
@@ -438,7 +438,8 @@
     if (!rst_n)
       dest_status <= '0;
     else
-      dest_status <= (drop & ~drop_overflow & ~drop_full)
+      dest_status <= ({drop[5:2], drop[0], drop[1]} & ~{drop_overflow[5:2], drop_overflow[0], drop_overflow[1]}
+                      & ~{drop_full[5:2], drop_full[0], drop_full[1]})
                      | (dest_status & ~({6{write && is_drop_status}} & req_wdata[21:16]));
   end
 
