deliberate fault of ECO 2: variant: the full-region clear mask taken from req_wdata[21:16], so a write to bit 16+N clears bit 8+N.
It must make +test=drop_status fail.

--- a/build/eco2/src/rtl/xsw_regs.sv
+++ b/build/eco2/src/rtl/xsw_regs.sv
@@ -424,7 +424,7 @@
       overflow_status <= drop_overflow
                          | (overflow_status & ~({6{write && is_drop_status}} & req_wdata[5:0]));
       full_status <= drop_full
-                     | (full_status & ~({6{write && is_drop_status}} & req_wdata[13:8]));
+                     | (full_status & ~({6{write && is_drop_status}} & req_wdata[21:16]));
       perr_status <= parity_error
                      | (perr_status & ~({6{write && is_perr_status}} & req_wdata[5:0]));
     end
