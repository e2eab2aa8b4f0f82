deliberate test bug: the self-clear of the sideband bit wins over an APB write in the same cycle.
It must make +test=parity_inject fail.

--- a/build/eco1/src/rtl/xsw_buffer.sv
+++ b/build/eco1/src/rtl/xsw_buffer.sv
@@ -193,7 +193,7 @@
       sideband_inject <= 1'b0;
     end else if (inject_write) begin
       inject <= inject_value;
-      sideband_inject <= sideband_inject_value;
+      sideband_inject <= write_store ? 1'b0 : sideband_inject_value;
     end else if (write_store) begin
       inject <= 1'b0;
       sideband_inject <= 1'b0;
