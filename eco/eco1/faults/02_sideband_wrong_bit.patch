deliberate test bug: the sideband injection inverts the lane 0 parity bit (bit 25) instead of bit 33.
It must make +test=parity_inject fail.

--- a/build/eco1/src/rtl/xsw_buffer.sv
+++ b/build/eco1/src/rtl/xsw_buffer.sv
@@ -200,7 +200,7 @@
     end
   end
 
-  assign write_sideband = head_data[289:256] ^ {sideband_inject, 7'b0, inject, 25'b0};
+  assign write_sideband = head_data[289:256] ^ {8'b0, inject ^ sideband_inject, 25'b0};
 
   // Macros
   xsw_sram_256x256 u_payload (
