ECO 1 on release 1.1: sideband parity injection, PERR_INJECT bits 13:8
RTL, reference model and testbench, for patch -p1 in a copy of the sources

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=swap",
       "+test=queues",
       "+test=overflow",
-      "+test=parity",
+      "+test=parity_inject",
       "+test=bist",
       "+test=monitors",
       "+test=mesh",
diff -ruN a/model/xsw_model.sv b/model/xsw_model.sv
--- a/model/xsw_model.sv
+++ b/model/xsw_model.sv
@@ -216,6 +216,13 @@
     int egress;
     bit perr;
     bit discard;
+    // Mark still open: it depends on the execution edge of a PERR_INJECT write
+    bit open_mark;
+    longint stored_at;
+    longint stored_after;
+    bit old_mark;
+    bit new_mark;
+    bit gone;
   } beat_t;
 
   typedef struct {
@@ -243,6 +250,7 @@
   } slot_rec_t;
 
   localparam int POOL = 8192;
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
   class xsw_model;
 
@@ -267,6 +275,7 @@
     int region_base[6][6];
     int region_size[6][6];
     bit [5:0] perr_inject;
+    bit [5:0] sideband_inject;
     bit [13:0] drop_must;
     bit [13:0] drop_may;
     bit [5:0] perr_must;
@@ -338,6 +347,19 @@
     longint errors_out[6];
     longint drops_total[6];
     longint writes_total[6];
+    longint discards_total[6];
+
+    // PERR_INJECT written while beats are stored. The pins do not show the edge that
+    // executes the write, so we keep every edge of its access that the beats seen so far
+    // allow (NEVER stands for a write not executed yet, or refused) and settle the marks
+    // of the beats stored meanwhile as they leave.
+    bit inject_open;
+    bit inject_active;
+    longint inject_edges[$];
+    int inject_beats[$];
+    bit [5:0] inject_payload_value;
+    bit [5:0] inject_sideband_value;
+    longint last_store[6];
 
     // Open APB access
     bit win_active;
@@ -354,7 +376,6 @@
     bit [5:0] port_en_alt;
     bit queue_either[6][6];
     bit arrival_guard[6][6];
-    bit [5:0] inject_guard;
     bit swap_guard;
     bit bist_window;
     bit drop_clearing[6];
@@ -386,6 +407,11 @@
     function void reset_state();
       port_en = '0;
       perr_inject = '0;
+      sideband_inject = '0;
+      inject_open = 1'b0;
+      inject_active = 1'b0;
+      inject_edges.delete();
+      inject_beats.delete();
       drop_must = '0;
       drop_may = '0;
       perr_must = '0;
@@ -410,6 +436,7 @@
         end
         fifo_count[p] = 0;
         inreg_valid[p] = 1'b0;
+        last_store[p] = -1;
         drop_lo[p] = 0;
         drop_hi[p] = 0;
         perr_lo[p] = 0;
@@ -437,7 +464,6 @@
     function void clear_window_flags();
       port_window = 1'b0;
       port_en_alt = '0;
-      inject_guard = '0;
       swap_guard = 1'b0;
       bist_window = 1'b0;
       drop_clear_mask = '0;
@@ -567,6 +593,7 @@
     endfunction
 
     function void leave(int i, int e, beat_t b, longint t5);
+      pool[b.seq].gone = 1'b1;
       if (b.perr) begin
         if (perr_hi[i] < COUNT_LIMIT)
           perr_hi[i]++;
@@ -659,6 +686,158 @@
       end
     endfunction
 
+    // Parity injection
+    // Mark of a beat if the write executed at edge_x. A beat stored at that very edge
+    // still takes the old bits, because the write wins over its self-clear.
+    function bit mark_at(beat_t b, longint edge_x);
+      if (edge_x >= b.stored_at)
+        return b.old_mark;
+      if (edge_x >= b.stored_after)
+        return b.new_mark;
+      return 1'b0;
+    endfunction
+
+    // Bit 0 set when the beat can be stored unmarked, bit 1 when marked
+    function bit [1:0] marks_allowed(beat_t b);
+      bit [1:0] allowed;
+      allowed = '0;
+      foreach (inject_edges[k])
+        if (mark_at(b, inject_edges[k]))
+          allowed[1] = 1'b1;
+        else
+          allowed[0] = 1'b1;
+      return allowed;
+    endfunction
+
+    // PERR_INJECT in the current cycle if the write executed at edge_x
+    function bit [13:0] inject_state(longint edge_x);
+      bit [5:0] payload;
+      bit [5:0] sideband;
+      for (int p = 0; p < PORTS; p++) begin
+        if (edge_x > now) begin
+          payload[p] = perr_inject[p];
+          sideband[p] = sideband_inject[p];
+        end else begin
+          payload[p] = inject_payload_value[p] && last_store[p] <= edge_x;
+          sideband[p] = inject_sideband_value[p] && last_store[p] <= edge_x;
+        end
+      end
+      return {sideband, 2'b00, payload};
+    endfunction
+
+    // A stored beat takes the bits of its buffer, which then clear. The bits themselves
+    // follow the order without the write, so that NEVER keeps its meaning.
+    function void mark_stored(int p, int id, longint n);
+      pool[id].perr = perr_inject[p] || sideband_inject[p];
+      pool[id].open_mark = 1'b0;
+      if (inject_active) begin
+        bit [1:0] allowed;
+        pool[id].stored_at = n;
+        pool[id].stored_after = last_store[p];
+        pool[id].old_mark = pool[id].perr;
+        pool[id].new_mark = inject_payload_value[p] || inject_sideband_value[p];
+        allowed = marks_allowed(pool[id]);
+        if (allowed == 2'b11) begin
+          pool[id].open_mark = 1'b1;
+          inject_beats.push_back(id);
+        end else begin
+          pool[id].perr = allowed[1];
+        end
+      end
+      perr_inject[p] = 1'b0;
+      sideband_inject[p] = 1'b0;
+      last_store[p] = n;
+    endfunction
+
+    function void inject_observe(beat_t b, int port, bit marked);
+      longint kept[$];
+      foreach (inject_edges[k])
+        if (mark_at(b, inject_edges[k]) == marked)
+          kept.push_back(inject_edges[k]);
+      if (kept.size() == 0) begin
+        error($sformatf("beat %0d of buffer %0d left %s, which no execution edge of the PERR_INJECT write explains",
+                        b.seq, port, marked ? "as error blocks" : "unmarked"));
+        kept.push_back(NEVER);
+      end
+      inject_edges = kept;
+    endfunction
+
+    // The line against a beat, settling a mark that was still open
+    function bit beat_seen(ref beat_t b, input int port, input logic [263:0] data);
+      bit marked;
+      if (b.open_mark && !pool[b.seq].open_mark) begin
+        b.open_mark = 1'b0;
+        b.perr = pool[b.seq].perr;
+      end
+      if (!b.open_mark)
+        return data === beat_on_line(b);
+      if (data === ERROR_BEAT)
+        marked = 1'b1;
+      else if (data === b.data)
+        marked = 1'b0;
+      else
+        return 1'b0;
+      inject_observe(b, port, marked);
+      b.perr = marked;
+      b.open_mark = 1'b0;
+      pool[b.seq].perr = marked;
+      pool[b.seq].open_mark = 1'b0;
+      return 1'b1;
+    endfunction
+
+    // Back to one known state once every world agrees on the bits and on every beat left
+    function void inject_settle();
+      int still_open[$];
+      bit [13:0] state;
+      if (!inject_active || inject_open)
+        return;
+      foreach (inject_beats[k]) begin
+        int id;
+        bit [1:0] allowed;
+        id = inject_beats[k];
+        if (pool[id].gone || !pool[id].open_mark)
+          continue;
+        allowed = marks_allowed(pool[id]);
+        if (allowed == 2'b11) begin
+          still_open.push_back(id);
+        end else begin
+          pool[id].perr = allowed[1];
+          pool[id].open_mark = 1'b0;
+        end
+      end
+      inject_beats = still_open;
+      if (still_open.size() > 0)
+        return;
+      state = inject_state(inject_edges[0]);
+      foreach (inject_edges[k])
+        if (inject_state(inject_edges[k]) != state)
+          return;
+      perr_inject = state[5:0];
+      sideband_inject = state[13:8];
+      inject_active = 1'b0;
+      inject_edges.delete();
+    endfunction
+
+    function bit inject_settled();
+      return !inject_active;
+    endfunction
+
+    function void inject_close(bit executed);
+      longint kept[$];
+      inject_open = 1'b0;
+      foreach (inject_edges[k])
+        if ((inject_edges[k] != NEVER) == executed)
+          kept.push_back(inject_edges[k]);
+      if (kept.size() == 0) begin
+        if (executed)
+          kept.push_back(now);
+        else
+          error("a beat showed the PERR_INJECT write, which was refused");
+        kept.push_back(NEVER);
+      end
+      inject_edges = kept;
+    endfunction
+
     function void write_buffers(longint n, bit [5:0] reserved);
       for (int p = 0; p < PORTS; p++) begin
         int id;
@@ -669,14 +848,11 @@
         fifo_count[p]--;
         pool[id].w = n;
         writes_total[p]++;
-        if (inject_guard[p])
-          error($sformatf("bench: buffer %0d written while PERR_INJECT was being set", p));
-        if (pool[id].discard)
+        if (pool[id].discard) begin
+          discards_total[p]++;
           continue;
-        if (perr_inject[p]) begin
-          pool[id].perr = 1'b1;
-          perr_inject[p] = 1'b0;
         end
+        mark_stored(p, id, n);
         stored_push(p, pool[id].egress, id);
       end
     endfunction
@@ -717,6 +893,8 @@
       inreg[p].egress = dest;
       inreg[p].perr = 1'b0;
       inreg[p].discard = 1'b0;
+      inreg[p].open_mark = 1'b0;
+      inreg[p].gone = 1'b0;
       inreg_valid[p] = 1'b1;
       seq = (seq + 1) % POOL;
     endfunction
@@ -794,6 +972,8 @@
       reserved = '0;
       decide_reads(n, reserved);
       write_buffers(n, reserved);
+      if (inject_open && inject_edges.size() > 0 && inject_edges[$] == NEVER)
+        inject_edges.insert(inject_edges.size() - 1, n);
       for (int p = 0; p < PORTS; p++) begin
         if (inreg_valid[p]) begin
           pool[inreg[p].seq] = inreg[p];
@@ -823,6 +1003,7 @@
       // Memory BIST finishes at the latest BIST_CYCLES after its start
       if (bist_state == 1 && n > bist_close + BIST_CYCLES)
         finish_bist();
+      inject_settle();
       evaluate_window();
     endfunction
 
@@ -880,13 +1061,14 @@
                               e, out_rec.slot, i, valid[e], data[e]));
           end
           K_BEAT: begin
-            logic [263:0] expected;
-            expected = beat_on_line(pipe_beat[k][e]);
-            if (!valid[e] || data[e] !== expected)
+            beat_t b;
+            b = pipe_beat[k][e];
+            if (!valid[e] || !beat_seen(b, i, data[e]))
               error($sformatf("egr%0d in slot %0d: expected beat %0d of queue (%0d,%0d) taken at edge %0d%s, got valid %b, data %h instead of %h",
-                              e, out_rec.slot, pipe_beat[k][e].seq, i, e, pipe_beat[k][e].t,
-                              pipe_beat[k][e].perr ? " as error blocks" : "", valid[e], data[e], expected));
-            leave(i, e, pipe_beat[k][e], now);
+                              e, out_rec.slot, b.seq, i, e, b.t,
+                              b.open_mark ? " or its error blocks" : b.perr ? " as error blocks" : "",
+                              valid[e], data[e], beat_on_line(b)));
+            leave(i, e, b, now);
           end
           default: begin
             beat_t candidate;
@@ -900,7 +1082,7 @@
               candidate = pool[emptied_ring[i][e][emptied_head[i][e]]];
               have = candidate.w < out_rec.t0 + 3;
             end
-            if (have && valid[e] && data[e] === beat_on_line(candidate)) begin
+            if (have && valid[e] && beat_seen(candidate, i, data[e])) begin
               if (stored_count[i][e] > 0) begin
                 void'(stored_pop(i, e));
                 level[i][e]--;
@@ -942,7 +1124,7 @@
         R_TABLE_CTRL: x.lo = '0;
         R_TABLE_STATUS: x.lo = {29'b0, active, table_valid, swap_pending};
         R_CYCLE: x.lo = 32'((now - r_edge) % STAMP_MODULUS);
-        R_PERR_INJECT: x.lo = 32'(perr_inject);
+        R_PERR_INJECT: x.lo = {18'b0, sideband_inject, 2'b00, perr_inject};
         R_DROP_STATUS: begin
           x.lo = {18'b0, drop_must[13:8], 2'b0, drop_must[5:0]};
           x.dc = {18'b0, drop_may[13:8], 2'b0, drop_may[5:0]} & ~x.lo;
@@ -1060,13 +1242,27 @@
       end else begin
         expect_t x;
         x = read_expect(win_reg);
-        if (win_expect.size() == 0 || win_expect[$] != x)
+        if (win_reg.kind == R_PERR_INJECT && inject_active) begin
+          foreach (inject_edges[k]) begin
+            x.lo = 32'(inject_state(inject_edges[k]));
+            x.hi = x.lo;
+            add_expect(x);
+          end
+        end else if (win_expect.size() == 0 || win_expect[$] != x) begin
           win_expect.push_back(x);
+        end
         if (now - r_edge < RELEASE_SLACK && !x.err)
           win_expect.push_back('{1'b1, '0, '0, '0});
       end
     endfunction
 
+    function void add_expect(expect_t x);
+      foreach (win_expect[k])
+        if (win_expect[k] == x)
+          return;
+      win_expect.push_back(x);
+    endfunction
+
     // APB access opens at its setup phase
     function void apb_open(bit write, int address, logic [31:0] data);
       bit maybe;
@@ -1143,7 +1339,17 @@
           end
         end
         R_TABLE_CTRL: swap_guard = data[0];
-        R_PERR_INJECT: inject_guard = data[5:0] & ~perr_inject;
+        R_PERR_INJECT: begin
+          if (inject_active)
+            error("bench: PERR_INJECT written before the outcome of the previous write was settled");
+          inject_active = 1'b1;
+          inject_open = 1'b1;
+          inject_edges.delete();
+          inject_edges.push_back(NEVER);
+          inject_beats.delete();
+          inject_payload_value = data[5:0];
+          inject_sideband_value = data[13:8];
+        end
         R_BIST_CTRL: bist_window = data[0];
         default: ;
       endcase
@@ -1153,14 +1359,21 @@
       case (r.kind)
         R_PORT_EN: port_en = data[5:0];
         R_TABLE_CTRL: if (data[0]) swap_pending = 1'b1;
-        R_PERR_INJECT: perr_inject = data[5:0];
+        R_PERR_INJECT:
+          if (!inject_active) begin
+            perr_inject = data[5:0];
+            sideband_inject = data[13:8];
+          end
         R_BIST_CTRL: if (data[0]) start_bist();
         R_QUEUE_EN:
           for (int d = 0; d < PORTS; d++) begin
             if (queue_en[r.index][d] && !data[d])
               empty_queue(r.index, d);
-            if (!queue_en[r.index][d] && data[d])
+            if (!queue_en[r.index][d] && data[d]) begin
+              for (int k = 0; k < emptied_count[r.index][d]; k++)
+                pool[emptied_ring[r.index][d][(emptied_head[r.index][d] + k) % 256]].gone = 1'b1;
               emptied_count[r.index][d] = 0;
+            end
             queue_en[r.index][d] = data[d];
           end
         R_QUEUE_REGION: begin
@@ -1245,15 +1458,19 @@
         if (!err && win_reg.kind == R_BIST_STATUS && rdata[16] && bist_state == 1)
           finish_bist();
       end
+      if (inject_open)
+        inject_close(win_write && !err && !was_reset);
       clear_window_flags();
       win_active = 1'b0;
       if (win_write && !err && !was_reset)
         apply_write(win_reg, win_data);
+      inject_settle();
       return ok;
     endfunction
 
     // A write whose response was dropped by presetn: the bench reads it back and tells
     function void apb_abandon();
+      inject_open = 1'b0;
       clear_window_flags();
       win_active = 1'b0;
     endfunction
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
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,12 +20,19 @@
 counting is judged only on beats before the write started and after it ended. Outside
 such windows every comparison is exact.
 
+A ``PERR_INJECT`` write under traffic is handled alike. The pins do not show the edge
+that executes the write, so the model keeps every edge of the access as a candidate.
+Each candidate fixes which beat takes the written bits, and the beats leaving as error
+blocks or not rule candidates out. A run fails when none is left, for example when a
+write that meets a store is lost to the self-clear. Every beat stored while candidates
+disagree about it must leave before the next ``PERR_INJECT`` write.
+
 The model also checks the traffic rules. Every table that is swapped in is judged per
 ingress for two grants in any three slots and nine in any fourteen (cyclically and
 across the seam with the old table) and for 40 per table, and every transfer is judged
 for one beat in two cycles and five in fourteen. The bench's own sources and tables
-must pass these checks, except the illegal table of the ``overflow`` run, which must
-fail them.
+must pass these checks, except the illegal tables of the ``overflow`` and
+``parity_inject`` runs, which must fail them.
 
 How a run is built
 ------------------
@@ -93,10 +100,19 @@
        beats and drops none. Then an illegal table (30 consecutive reads of one buffer)
        overflows the staging FIFO, and the drops are counted.
      - DR-14
-   * - ``parity``
-     - Injection on two ports. The injected beat leaves as four error blocks on its
-       egress, ``PERR_CNT`` and ``PERR_STATUS`` count it, and a monitor with bound zero
-       skips it.
+   * - ``parity_inject``
+     - ``PERR_INJECT`` on ports 2 and 4. A sideband bit written before memory BIST is
+       still set after it and marks the first beat stored once traffic resumes. The
+       lane 0 bit on each port, the sideband bit alone and both bits on one beat: each
+       marked beat leaves as four error blocks, counts once in ``PERR_CNT`` and
+       ``PERR_STATUS``, and a monitor with bound zero skips it. Bits 13:8 and 5:0 read
+       back as written and zero once used. The bit stays set through beats dropped for
+       a full region, a disabled queue, a bad destination and a full staging FIFO, and
+       through four staged beats discarded when their queue is disabled (a table that
+       reads buffer 2 in 108 consecutive slots holds them). Sixteen writes at varying
+       phases under 100G traffic on one port must each mark exactly one beat. Last, bits
+       pending at a core reset read zero after it, a write in the first ``pclk`` cycle
+       after the release ends with ``apb_pslverr``, and no beat after it is marked.
      - DR-9
    * - ``bist``
      - BIST refused while a port is enabled, accepted with beats held in queues of
diff -ruN a/tb/xsw_tb.sv b/tb/xsw_tb.sv
--- a/tb/xsw_tb.sv
+++ b/tb/xsw_tb.sv
@@ -918,27 +918,99 @@
   endtask
 
   // Parity injection
-  task automatic run_parity();
+  localparam int SPAN = 108;
+  localparam int ATTEMPTS = 16;
+
+  task automatic wait_inject_settled();
+    while (!model.inject_settled())
+      @(negedge clk);
+  endtask
+
+  task automatic wait_queue_empty(int p, int d);
+    wait_staging_empty(p);
+    while (model.level[p][d] > 0)
+      @(negedge clk);
+    wait_cycles(8);
+  endtask
+
+  task automatic expect_inject(logic [31:0] expected, string when);
+    logic [31:0] value;
+    read(A_PERR_INJECT, value);
+    check(value == expected, $sformatf("PERR_INJECT reads %h %s, expected %h", value, when, expected));
+  endtask
+
+  task automatic clear_parity_status();
+    write(A_PERR_STATUS, 32'h3F);
+    write(A_PERR_CNT + 8, 32'h0);
+    write(A_PERR_CNT + 16, 32'h0);
+  endtask
+
+  // One beat of buffer 2 with both injections, or with the sideband bit alone
+  task automatic inject_one(logic [31:0] bits, string what);
+    logic [31:0] value;
+    longint errors_before;
+    stop_source(2);
+    wait_queue_empty(2, 0);
+    clear_parity_status();
+    errors_before = model.errors_out[0];
+    write(A_PERR_INJECT, bits);
+    expect_inject(bits, $sformatf("with %s pending", what));
+    source(2, spread(20, 6), '{0});
+    wait_frames(2);
+    stop_source(2);
+    wait_queue_empty(2, 0);
+    expect_inject(32'h0, $sformatf("after the beat with %s", what));
+    read_counters();
+    read_monitors(0, 1);
+    read(A_PERR_CNT + 8, value);
+    check(value == 1, $sformatf("%s: PERR_CNT[2] reads %0d, expected 1", what, value));
+    read(A_PERR_STATUS, value);
+    check(value == 32'h4, $sformatf("%s: PERR_STATUS reads %h, expected 4", what, value));
+    check(model.errors_out[0] == errors_before + 1,
+          $sformatf("%s: %0d beats left egress 0 as error blocks, expected 1", what, model.errors_out[0] - errors_before));
+  endtask
+
+  task automatic run_parity_inject();
     table_t entries;
+    table_t span;
+    pattern_t burst;
     logic [31:0] value;
+    bit err;
+    longint errors_before;
+    longint drops_before;
+    longint discards_before;
     int injected[2] = '{2, 4};
-    entries = add_client(empty_table(), spread(20, 0), 2, '{0});
-    entries = add_client(entries, spread(20, 4), 4, '{3});
+
     set_region(2, 0, 0, 64);
+    set_region(2, 1, 160, 16);
+    set_region(2, 5, 128, 2);
     set_region(4, 3, 64, 64);
-    set_queue_enables(2, 6'b000001);
+    set_queue_enables(2, 6'b100001);
     set_queue_enables(4, 6'b001000);
     write(mon_address(0, 1), 32'h0);
     write(mon_address(0, 0), mon_cfg(1'b1, 2, 0));
     write(mon_address(1, 1), 32'h0);
     write(mon_address(1, 0), mon_cfg(1'b1, 4, 3));
+
+    // Sideband bit of buffer 4 pending across memory BIST
+    write(A_PERR_INJECT, 32'h1000);
+    expect_inject(32'h1000, "before BIST");
+    write(A_BIST_CTRL, 32'h1);
+    bist_wait_done();
+    expect_inject(32'h1000, "after BIST");
+
+    entries = add_client(empty_table(), spread(40, 0), 2, '{0});
+    entries = add_client(entries, spread(20, 4), 4, '{3});
     load_table(entries);
     write(A_PORT_EN, 32'b010100);
     source(2, spread(20, 6), '{0});
     source(4, spread(20, 1), '{3});
     request_swap();
     wait_frames(2);
+    check(model.errors_out[3] == 1, "the first beat of buffer 4 after BIST did not leave as error blocks");
+    expect_inject(32'h0, "after the first beat of buffer 4");
 
+    // Payload bit, one port at a time
     foreach (injected[k]) begin
       int p;
       p = injected[k];
@@ -952,10 +1024,109 @@
     read(A_PERR_INJECT, value);
     read_counters();
     read_monitors(0, 1);
-    check(model.errors_out[0] == 1 && model.errors_out[3] == 1, "injected beats did not leave as error blocks");
+    check(model.errors_out[0] == 1 && model.errors_out[3] == 2, "injected beats did not leave as error blocks");
     write(A_PERR_STATUS, 32'h4);
     write(A_PERR_CNT + 8, 32'h0);
     read_counters();
+    write(A_PERR_INJECT, 32'hFFFF_C0C0);
+    expect_inject(32'h0, "after a write of its unused bits");
+
+    // Sideband bit alone, then both bits on one beat
+    inject_one(32'h400, "the sideband bit");
+    inject_one(32'h404, "both bits");
+
+    // Beats dropped for a full region, a disabled queue or their destination
+    set_dests(2, '{5});
+    src_on[2] = 1'b1;
+    while (model.level[2][5] < 2)
+      @(negedge clk);
+    stop_source(2);
+    wait_staging_empty(2);
+    write(A_PERR_INJECT, 32'h400);
+    drops_before = model.drops_total[2];
+    source(2, spread(20, 6), '{5, 1, 6, 7});
+    wait_frames(1);
+    stop_source(2);
+    wait_staging_empty(2);
+    check(model.drops_total[2] >= drops_before + 8 && model.drop_must[10],
+          "beats of buffer 2 were not dropped for each reason");
+    expect_inject(32'h400, "after dropped beats");
+
+    // Beats discarded from the staging FIFO, and one dropped for a full FIFO. The span
+    // table reads buffer 2 in slots 0 to SPAN-1, so the five beats sent in slots 2 to 10
+    // stay staged until the queue enable is cleared.
+    set_queue_enables(2, 6'b100011);
+    span = entries;
+    for (int s = 0; s < SPAN; s++)
+      span[s] = make_grant(span[s], 0, 2);
+    model.expect_illegal_table = 1'b1;
+    swap_table(span);
+    for (int s = 0; s < SLOTS; s++)
+      burst[s] = s >= 2 && s <= 10 && s % 2 == 0;
+    drops_before = model.drops_total[2];
+    discards_before = model.discards_total[2];
+    wait_slot(SLOTS - 8, SLOTS - 1);
+    source(2, burst, '{1});
+    wait_slot(11, 12);
+    stop_source(2);
+    set_queue_enables(2, 6'b100001);
+    wait_staging_empty(2);
+    check(model.discards_total[2] == discards_before + 4,
+          $sformatf("%0d staged beats discarded, expected 4", model.discards_total[2] - discards_before));
+    check(model.drops_total[2] == drops_before + 1 && model.drop_must[2],
+          "the fifth beat of the burst was not dropped for a full staging FIFO");
+    expect_inject(32'h400, "after discarded beats");
+    read_counters();
+    swap_table(entries);
+    model.expect_illegal_table = 1'b0;
+    errors_before = model.errors_out[0];
+    source(2, spread(20, 6), '{0});
+    wait_frames(2);
+    check(model.errors_out[0] == errors_before + 1,
+          "the first beat stored after the drops and discards did not leave as error blocks");
+    expect_inject(32'h0, "after the beat that took the bit");
+
+    // Writes at varying phases under a store every two or three cycles, so that some of
+    // them execute at the edge of a store
+    source(2, spread(40, 3), '{0});
+    wait_frames(1);
+    errors_before = model.errors_out[0];
+    for (int k = 0; k < ATTEMPTS; k++) begin
+      wait_inject_settled();
+      wait_cycles(k % 7);
+      write(A_PERR_INJECT, 32'h400);
+    end
+    wait_inject_settled();
+    stop_source(2);
+    wait_queue_empty(2, 0);
+    check(model.errors_out[0] == errors_before + ATTEMPTS,
+          $sformatf("%0d writes under traffic marked %0d beats", ATTEMPTS, model.errors_out[0] - errors_before));
+    expect_inject(32'h0, "after the writes under traffic");
+    read_counters();
+
+    // Bits pending at a core reset, and a write in the first pclk cycle after it
+    stop_all_sources();
+    wait_queue_empty(4, 3);
+    write(A_PERR_INJECT, 32'h3F3F);
+    expect_inject(32'h3F3F, "before the core reset");
+    set_rst_n(1'b0);
+    wait_cycles(10);
+    set_rst_n(1'b1);
+    write_status(A_PERR_INJECT, 32'h0404, err);
+    check(err, "write in the first pclk cycle after a core reset not answered with pslverr");
+    wait_cycles(60);
+    expect_inject(32'h0, "after the core reset");
+    set_region(2, 0, 0, 64);
+    set_queue_enables(2, 6'b000001);
+    write(A_PORT_EN, 32'b000100);
+    errors_before = model.errors_out[0];
+    source(2, spread(20, 6), '{0});
+    swap_table(entries);
+    wait_frames(2);
+    stop_source(2);
+    wait_queue_empty(2, 0);
+    check(model.errors_out[0] == errors_before, "a beat stored after the core reset left as error blocks");
+    read_counters();
   endtask
 
   task automatic bist_wait_done();
@@ -1271,7 +1442,7 @@
       "swap": run_swap();
       "queues": run_queues();
       "overflow": run_overflow();
-      "parity": run_parity();
+      "parity_inject": run_parity_inject();
       "bist": run_bist();
       "monitors": run_monitors();
       "mesh": run_mesh();
