deliberate fault of ECO 2: bits 21:16 not read back (read_value keeps 13:0 only).
It must make +test=drop_status fail.

--- a/build/eco2/src/rtl/xsw_regs.sv
+++ b/build/eco2/src/rtl/xsw_regs.sv
@@ -509,7 +509,7 @@
     if (is_inject)
       read_value[13:0] = {sideband_inject, 2'b00, inject};
     if (is_drop_status)
-      read_value[21:0] = {dest_status, 2'b00, full_status, 2'b00, overflow_status};
+      read_value[13:0] = {full_status, 2'b00, overflow_status};
     if (is_perr_status)
       read_value[5:0] = perr_status;
     if (is_bist_ctrl)
