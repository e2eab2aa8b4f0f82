deliberate test bug: bit 8+N of PERR_INJECT sets the sideband bit of buffer N+1.
It must make +test=parity_inject fail.

--- a/build/eco1/src/rtl/xsw_regs.sv
+++ b/build/eco1/src/rtl/xsw_regs.sv
@@ -302,7 +302,7 @@
   assign bist_start = write && is_bist_ctrl && req_wdata[0];
   assign inject_write = write && is_inject;
   assign inject_value = req_wdata[5:0];
-  assign sideband_inject_value = req_wdata[13:8];
+  assign sideband_inject_value = {req_wdata[12:8], req_wdata[13]};
 
   // Monitor writes
   always_comb begin
