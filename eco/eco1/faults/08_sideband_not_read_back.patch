deliberate test bug: PERR_INJECT bits 13:8 read zero.
It must make +test=parity_inject fail.

--- a/build/eco1/src/rtl/xsw_regs.sv
+++ b/build/eco1/src/rtl/xsw_regs.sv
@@ -484,7 +484,7 @@
     if (is_cycle)
       read_value[16:0] = cycle;
     if (is_inject)
-      read_value[13:0] = {sideband_inject, 2'b00, inject};
+      read_value[13:0] = {6'b0, 2'b00, inject};
     if (is_drop_status)
       read_value[13:0] = {full_status, 2'b00, overflow_status};
     if (is_perr_status)
