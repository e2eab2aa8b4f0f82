deliberate fault of ECO 2: metal revision left at 0, xsw_revision bit 0 back to a low tie.
It must make +test=drop_status fail.

--- a/build/eco2/src/rtl/xsw_revision.sv
+++ b/build/eco2/src/rtl/xsw_revision.sv
@@ -7,7 +7,7 @@
   output logic [3:0] metal_revision
 );
 
-  TIEHIx1_ASAP7_75t_L u_metal_0 (.H(metal_revision[0]));
+  TIELOx1_ASAP7_75t_L u_metal_0 (.L(metal_revision[0]));
   TIELOx1_ASAP7_75t_L u_metal_1 (.L(metal_revision[1]));
   TIELOx1_ASAP7_75t_L u_metal_2 (.L(metal_revision[2]));
   TIELOx1_ASAP7_75t_L u_metal_3 (.L(metal_revision[3]));
