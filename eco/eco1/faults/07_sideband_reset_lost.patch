deliberate test bug: the core reset no longer clears the sideband bit.
It must make +test=parity_inject fail.

--- a/build/eco1/src/rtl/xsw_buffer.sv
+++ b/build/eco1/src/rtl/xsw_buffer.sv
@@ -190,7 +190,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       inject <= 1'b0;
-      sideband_inject <= 1'b0;
     end else if (inject_write) begin
       inject <= inject_value;
       sideband_inject <= sideband_inject_value;
