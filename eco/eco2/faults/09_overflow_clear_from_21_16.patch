deliberate fault of ECO 2: the overflow clear mask taken from req_wdata[21:16], so a write to bit 16+N clears bit N.
It must make +test=drop_status fail.

--- a/build/eco2/src/rtl/xsw_regs.sv
+++ b/build/eco2/src/rtl/xsw_regs.sv
@@ -422,7 +422,7 @@
       perr_status <= '0;
     end else begin
       overflow_status <= drop_overflow
-                         | (overflow_status & ~({6{write && is_drop_status}} & req_wdata[5:0]));
+                         | (overflow_status & ~({6{write && is_drop_status}} & req_wdata[21:16]));
       full_status <= drop_full
                      | (full_status & ~({6{write && is_drop_status}} & req_wdata[13:8]));
       perr_status <= parity_error
