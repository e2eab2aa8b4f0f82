ECO 1 on release 1.1: sideband parity injection, PERR_INJECT bits 13:8
RTL, reference model and testbench, for patch -p1 in a copy of the sources

diff -ruN a/rtl/xsw.sv b/rtl/xsw.sv
--- a/rtl/xsw.sv
+++ b/rtl/xsw.sv
@@ -78,7 +78,9 @@
   logic [35:0]        queue_flush;
   logic               inject_write;
   logic [5:0]         inject_value;
+  logic [5:0]         sideband_inject_value;
   logic [5:0]         inject;
+  logic [5:0]         sideband_inject;
   logic [5:0]         drop;
   logic [5:0]         drop_overflow;
   logic [5:0]         drop_full;
@@ -242,7 +244,9 @@
       .flush         (queue_flush[6*port +: 6]),
       .inject_write  (inject_write),
       .inject_value  (inject_value[port]),
+      .sideband_inject_value(sideband_inject_value[port]),
       .inject        (inject[port]),
+      .sideband_inject(sideband_inject[port]),
       .beat_valid    (beat_valid),
       .beat_dest     (beat_dest),
       .beat_payload  (beat_payload),
@@ -388,7 +392,9 @@
     .queue_flush       (queue_flush),
     .inject_write      (inject_write),
     .inject_value      (inject_value),
+    .sideband_inject_value(sideband_inject_value),
     .inject            (inject),
+    .sideband_inject   (sideband_inject),
     .drop              (drop),
     .drop_overflow     (drop_overflow),
     .drop_full         (drop_full),
diff -ruN a/rtl/xsw_buffer.sv b/rtl/xsw_buffer.sv
--- a/rtl/xsw_buffer.sv
+++ b/rtl/xsw_buffer.sv
@@ -16,7 +16,9 @@
   input  logic [5:0]   flush,
   input  logic         inject_write,
   input  logic         inject_value,
+  input  logic         sideband_inject_value,
   output logic         inject,
+  output logic         sideband_inject,
 
   // Beat in the ingress register
   input  logic         beat_valid,
@@ -186,15 +188,19 @@
 
   // Parity injection
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       inject <= 1'b0;
-    else if (inject_write)
+      sideband_inject <= 1'b0;
+    end else if (inject_write) begin
       inject <= inject_value;
-    else if (write_store)
+      sideband_inject <= sideband_inject_value;
+    end else if (write_store) begin
       inject <= 1'b0;
+      sideband_inject <= 1'b0;
+    end
   end
 
-  assign write_sideband = head_data[289:256] ^ {8'b0, inject, 25'b0};
+  assign write_sideband = head_data[289:256] ^ {sideband_inject, 7'b0, inject, 25'b0};
 
   // Macros
   xsw_sram_256x256 u_payload (
diff -ruN a/rtl/xsw_regs.sv b/rtl/xsw_regs.sv
--- a/rtl/xsw_regs.sv
+++ b/rtl/xsw_regs.sv
@@ -33,7 +33,9 @@
   output logic [35:0]         queue_flush,
   output logic                inject_write,
   output logic [5:0]          inject_value,
+  output logic [5:0]          sideband_inject_value,
   input  logic [5:0]          inject,
+  input  logic [5:0]          sideband_inject,
   input  logic [5:0]          drop,
   input  logic [5:0]          drop_overflow,
   input  logic [5:0]          drop_full,
@@ -300,6 +302,7 @@
   assign bist_start = write && is_bist_ctrl && req_wdata[0];
   assign inject_write = write && is_inject;
   assign inject_value = req_wdata[5:0];
+  assign sideband_inject_value = req_wdata[13:8];
 
   // Monitor writes
   always_comb begin
@@ -481,7 +484,7 @@
     if (is_cycle)
       read_value[16:0] = cycle;
     if (is_inject)
-      read_value[5:0] = inject;
+      read_value[13:0] = {sideband_inject, 2'b00, inject};
     if (is_drop_status)
       read_value[13:0] = {full_status, 2'b00, overflow_status};
     if (is_perr_status)
