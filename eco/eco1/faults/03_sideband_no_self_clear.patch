deliberate test bug: the sideband bit never clears itself when a beat is stored.
It must make +test=parity_inject fail.

--- a/build/eco1/src/rtl/xsw_buffer.sv
+++ b/build/eco1/src/rtl/xsw_buffer.sv
@@ -196,7 +196,6 @@
       sideband_inject <= sideband_inject_value;
     end else if (write_store) begin
       inject <= 1'b0;
-      sideband_inject <= 1'b0;
     end
   end
 
