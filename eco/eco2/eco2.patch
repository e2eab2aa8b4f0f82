diff -ruN a/rtl/xsw_regs.sv b/rtl/xsw_regs.sv
--- a/rtl/xsw_regs.sv
+++ b/rtl/xsw_regs.sv
@@ -136,6 +136,7 @@
   logic [5:0]  overflow_status;
   logic [5:0]  full_status;
   logic [5:0]  perr_status;
+  logic [5:0]  dest_status;
   logic [15:0] drop_count [6];
   logic [15:0] perr_count [6];
 
@@ -429,6 +430,18 @@
     end
   end
 
+  // Drops for an illegal destination (6 or 7) or a disabled queue, bits 21:16. The buffer's
+  // drop flag without its overflow and full-region flags gives exactly this reason, since both
+  // of those require an open queue. The status clock gate's enable has no drop, so these bits
+  // have their own ungated block; a new event wins over a clearing write in the same cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      dest_status <= '0;
+    else
+      dest_status <= (drop & ~drop_overflow & ~drop_full)
+                     | (dest_status & ~({6{write && is_drop_status}} & req_wdata[21:16]));
+  end
+
   // Drop and parity counters
   // A clearing write wins over an increment in the same cycle.
   for (genvar port = 0; port < 6; port++) begin : g_counter
@@ -496,7 +509,7 @@
     if (is_inject)
       read_value[13:0] = {sideband_inject, 2'b00, inject};
     if (is_drop_status)
-      read_value[13:0] = {full_status, 2'b00, overflow_status};
+      read_value[21:0] = {dest_status, 2'b00, full_status, 2'b00, overflow_status};
     if (is_perr_status)
       read_value[5:0] = perr_status;
     if (is_bist_ctrl)
diff -ruN a/rtl/xsw_revision.sv b/rtl/xsw_revision.sv
--- a/rtl/xsw_revision.sv
+++ b/rtl/xsw_revision.sv
@@ -1,13 +1,13 @@
 // Metal revision field of ID (bits 3:0), one tie cell of the kit per bit. Each bit is the
 // output of its own cell instance, so synthesis cannot fold the value into the read logic,
 // and the layout places a tie cell of the other value beside each one: a metal-only release
-// moves a bit's wire from one to the other and raises the field by one. Release 1.3 is metal
-// revision 0, every bit from a low tie.
+// moves a bit's wire from one to the other and raises the field by one. Release 1.4 is metal
+// revision 1: bit 0 from a high tie, the others from low ties.
 module xsw_revision (
   output logic [3:0] metal_revision
 );
 
-  TIELOx1_ASAP7_75t_L u_metal_0 (.L(metal_revision[0]));
+  TIEHIx1_ASAP7_75t_L u_metal_0 (.H(metal_revision[0]));
   TIELOx1_ASAP7_75t_L u_metal_1 (.L(metal_revision[1]));
   TIELOx1_ASAP7_75t_L u_metal_2 (.L(metal_revision[2]));
   TIELOx1_ASAP7_75t_L u_metal_3 (.L(metal_revision[3]));
diff -ruN a/model/xsw_model.sv b/model/xsw_model.sv
--- a/model/xsw_model.sv
+++ b/model/xsw_model.sv
@@ -19,7 +19,7 @@
   localparam logic [65:0] ERROR_BLOCK = {64'h3C78_F1E3_C78F_1E1E, 2'b10};
   localparam logic [263:0] IDLE_BEAT = {4{IDLE_BLOCK}};
   localparam logic [263:0] ERROR_BEAT = {4{ERROR_BLOCK}};
-  localparam logic [31:0] ID_VALUE = 32'h5853_5710;  // base revision 1, metal revision 0
+  localparam logic [31:0] ID_VALUE = 32'h5853_5711;  // base revision 1, metal revision 1
 
   // Register addresses
   localparam int A_ID = 'h000;
@@ -276,8 +276,8 @@
     int region_size[6][6];
     bit [5:0] perr_inject;
     bit [5:0] sideband_inject;
-    bit [13:0] drop_must;
-    bit [13:0] drop_may;
+    bit [21:0] drop_must;
+    bit [21:0] drop_may;
     bit [5:0] perr_must;
     bit [5:0] perr_may;
     // Counters are kept as the lowest and highest value the pins allow
@@ -380,7 +380,7 @@
     bit bist_window;
     bit drop_clearing[6];
     bit perr_clearing[6];
-    bit [13:0] drop_clear_mask;
+    bit [21:0] drop_clear_mask;
     bit [5:0] perr_clear_mask;
     bit mon_window[MON_LIMIT];
     int mon_alt_ingress[MON_LIMIT];
@@ -870,6 +870,7 @@
       if (dest < 6 && arrival_guard[p][dest])
         error($sformatf("bench: beat for queue (%0d,%0d) while its enable is being written", p, dest));
       if (dest >= 6 || !queue_en[p][dest]) begin
+        set_drop_status(16 + p, 1'b1);
         count_drop(p);
         drops_total[p]++;
         return;
@@ -1126,8 +1127,8 @@
         R_CYCLE: x.lo = 32'((now - r_edge) % STAMP_MODULUS);
         R_PERR_INJECT: x.lo = {18'b0, sideband_inject, 2'b00, perr_inject};
         R_DROP_STATUS: begin
-          x.lo = {18'b0, drop_must[13:8], 2'b0, drop_must[5:0]};
-          x.dc = {18'b0, drop_may[13:8], 2'b0, drop_may[5:0]} & ~x.lo;
+          x.lo = {10'b0, drop_must[21:16], 2'b0, drop_must[13:8], 2'b0, drop_must[5:0]};
+          x.dc = {10'b0, drop_may[21:16], 2'b0, drop_may[13:8], 2'b0, drop_may[5:0]} & ~x.lo;
         end
         R_PERR_STATUS: begin
           x.lo = 32'(perr_must);
@@ -1303,7 +1304,7 @@
           perr_hi[r.index] = 0;
         end
         R_DROP_STATUS: begin
-          drop_clear_mask = {data[13:8], data[5:0]};
+          drop_clear_mask = {data[21:16], 2'b0, data[13:8], 2'b0, data[5:0]};
           drop_must &= ~drop_clear_mask;
           drop_may &= ~drop_clear_mask;
         end
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -213,7 +213,7 @@
      - ``ID``
      - RO
      - 31:8 constant 0x585357. 7:4 base revision, 1 in this release. 3:0
-       metal revision, 0 in this release. ID reads 0x5853_5710. See
+       metal revision, 1 in this release. ID reads 0x5853_5711. See
        Revisions.
    * - 0x004
      - ``PORT_EN``
@@ -247,7 +247,11 @@
      - ``DROP_STATUS``
      - W1C
      - 5:0 staging FIFO overflow at port N, 13:8 beat dropped because its
-       queue region was full at port N. Sticky.
+       queue region was full at port N, 21:16 beat of ingress N dropped
+       because its destination is 6 or 7 or its queue is disabled. Sticky.
+       A bit of 21:16 is set at the edge that counts the beat in
+       ``DROP_CNT[N]``, the same edge that sets bits 5:0 and 13:8 for their
+       drops; a drop for overflow or a full region does not set it.
    * - 0x01C
      - ``PERR_STATUS``
      - W1C
@@ -342,6 +346,10 @@
    * - 1.3
      - 0x5853_5710
      - Base revision 1, metal revision 0
+   * - 1.4
+     - 0x5853_5711
+     - Base revision 1, metal revision 1: release 1.3's base layers, with
+       ``DROP_STATUS`` bits 21:16 in spare cells
 
 Ports and queues
 ----------------
