deliberate test bug: the sideband bit also clears when a beat is dropped.
It must make +test=parity_inject fail.

--- a/build/eco1/src/rtl/xsw_buffer.sv
+++ b/build/eco1/src/rtl/xsw_buffer.sv
@@ -194,9 +194,11 @@
     end else if (inject_write) begin
       inject <= inject_value;
       sideband_inject <= sideband_inject_value;
-    end else if (write_store) begin
-      inject <= 1'b0;
-      sideband_inject <= 1'b0;
+    end else begin
+      if (write_store)
+        inject <= 1'b0;
+      if (write_store || (beat_valid && !accept))
+        sideband_inject <= 1'b0;
     end
   end
 
