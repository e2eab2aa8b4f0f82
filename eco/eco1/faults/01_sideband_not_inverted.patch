deliberate test bug: the sideband parity bit is never inverted, so a sideband injection is lost.
It must make +test=parity_inject fail.

--- a/build/eco1/src/rtl/xsw_buffer.sv
+++ b/build/eco1/src/rtl/xsw_buffer.sv
@@ -200,7 +200,7 @@
     end
   end
 
-  assign write_sideband = head_data[289:256] ^ {sideband_inject, 7'b0, inject, 25'b0};
+  assign write_sideband = head_data[289:256] ^ {1'b0, 7'b0, inject, 25'b0};
 
   // Macros
   xsw_sram_256x256 u_payload (
