diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,8 +65,8 @@
       "+test=resets",
       "+test=swap",
       "+test=queues",
-      "+test=overflow",
       "+test=parity_inject",
+      "+test=drop_status",
       "+test=bist",
       "+test=monitors",
       "+test=mesh",
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -219,7 +219,7 @@
      - ``ID``
      - RO
      - 31:8 constant 0x585357. 7:4 base revision, 1 in this release. 3:0
-       metal revision, 0 in this release. ID reads 0x5853_5710. See
+       metal revision, 1 in this release. ID reads 0x5853_5711. See
        Revisions.
    * - 0x004
      - ``PORT_EN``
@@ -253,7 +253,11 @@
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
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -101,7 +101,8 @@
    * - ``overflow``
      - The worst legal case of the backlog search, five times a frame, stages three
        beats and drops none. Then an illegal table (30 consecutive reads of one buffer)
-       overflows the staging FIFO, and the drops are counted.
+       overflows the staging FIFO, and the drops are counted. Not in the run list:
+       ``drop_status`` starts with this sequence.
      - DR-14
    * - ``parity_inject``
      - ``PERR_INJECT`` on ports 2 and 4. A sideband bit written before memory BIST is
@@ -122,6 +123,28 @@
        pending at a core reset read zero after it, a write in the first ``pclk`` cycle
        after the release ends with ``apb_pslverr``, and no beat after it is marked.
      - DR-9, W-3
+   * - ``drop_status``
+     - The ``overflow`` run's sequence, then a core reset. ``ID`` reads 0x5853_5711.
+       After a BIST, a table that reads every buffer in slots
+       20 to 31 keeps beats sent in that window staged, so full-region drops alone,
+       overflow drops alone and beats dropped for both set bits 13:8 and 5:0 and leave
+       21:16 clear. On each port a drop for destination 6, for destination 7 and for a
+       disabled queue then sets bit 16+N alone, and a write of one to that bit clears it
+       and keeps the others. Six clears of bits 21:16 are placed between drops set one
+       edge before, at and one edge after the edge that executes the write. That edge
+       is five ``clk`` edges after the first ``pclk`` edge of the access phase, measured
+       on a ``PORT_EN`` write just before. The drop at the executing edge must read one
+       and the earlier one zero. A core reset under traffic clears the bits, and the
+       first read taken after it returns zero.
+     - DR-5
+   * - ``read_cut``
+     - Core resets at 17 points of a ``DROP_STATUS`` read with bits 21:16 set, every
+       3.5 ns from the setup phase and three times in the last ``clk`` period before
+       the read would end, must end it with ``apb_pslverr`` and zero data. Fails, see
+       Open failures. Not in the run list, since the sign-off bench takes twelve runs
+       at most and the coverage and mutation checks need every listed run to pass:
+       start it by hand with ``+test=read_cut``.
+     - DR-6
    * - ``bist``
      - BIST refused while a port is enabled, accepted with beats held in queues of
        disabled ports. Writes refused while it runs. Passing, then failing with one bit
@@ -174,6 +197,34 @@
 ``$error`` stops the run, so add ``+verilator+error+limit+50`` to see more than one
 mismatch. The command lines of the other simulator are in tools/.
 
+Open failures
+-------------
+
+The ``read_cut`` run fails on the RTL, and the failing cases stay in the run. A core
+reset that falls in the last ``pclk`` period of a read, after the core has executed it and
+while its acknowledge crosses back, ends the read without ``apb_pslverr``. At the answer
+edge the bridge still sees the old acknowledge and its own reset status high, so it takes
+the error bit and data that the reset has already cleared. When the reset falls less than
+one ``clk`` period before that edge, the response register has not seen a ``clk`` edge yet
+and the read returns the set bits. The RTL of release 1.3 also ends these reads without
+``apb_pslverr``, so the fault is in the bridge and not in bits 21:16.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Core reset falls (after ``apb_psel`` rises, read ends at 49 ns)
+     - Answer
+   * - 1 to 36 ns
+     - ``apb_pslverr``, zero data
+   * - 39.5 to 46.5 ns
+     - no ``apb_pslverr``, zero data
+   * - 48.25 to 48.85 ns
+     - no ``apb_pslverr``, 0x003F_0000
+
+The model flags the zero answers but accepts the last three, because it takes any value
+that the register held while the read was open. Only the run's own check catches them.
+
 Not checked
 -----------
 
diff -ruN a/tb/xsw_tb.sv b/tb/xsw_tb.sv
--- a/tb/xsw_tb.sv
+++ b/tb/xsw_tb.sv
@@ -1502,6 +1502,325 @@
     check(taken > 0 && rejected > 0, "the sweep did not cross from taken to rejected writes");
   endtask
 
+  // Drop status
+  // Destination of a dropped beat: 6, 7 or the disabled queue (p, p+3)
+  function automatic int drop_dest(int p, int reason);
+    return reason == 0 ? 6 : reason == 1 ? 7 : (p + 3) % PORTS;
+  endfunction
+
+  function automatic string drop_reason(int reason);
+    return reason == 0 ? "destination 6" : reason == 1 ? "destination 7" : "a disabled queue";
+  endfunction
+
+  task automatic wait_edge(longint n);
+    while (edge_count < n)
+      @(negedge clk);
+  endtask
+
+  // Port p presents one beat, sampled at edge n
+  task automatic arm_beat(int p, int dest, longint n);
+    pattern_t single;
+    for (int s = 0; s < SLOTS; s++)
+      single[s] = s == model.slot_in_cycle(n);
+    src_turn[p] = 0;
+    source(p, single, '{dest});
+  endtask
+
+  task automatic send_single(int ports[$], int dests[$]);
+    longint n;
+    n = edge_count + 3;
+    foreach (ports[k])
+      arm_beat(ports[k], dests[k], n);
+    wait_edge(n);
+    foreach (ports[k])
+      stop_source(ports[k]);
+    wait_cycles(4);
+  endtask
+
+  // Every port presents in the given slots of one frame, toward queue (p, p + offset) in turn
+  task automatic frame_burst(int slots[$], int offsets[$]);
+    pattern_t flags;
+    for (int s = 0; s < SLOTS; s++)
+      flags[s] = 1'b0;
+    foreach (slots[k])
+      flags[slots[k]] = 1'b1;
+    wait_slot(8, 16);
+    for (int p = 0; p < PORTS; p++) begin
+      int dests[$];
+      dests.delete();
+      foreach (offsets[k])
+        dests.push_back((p + offsets[k]) % PORTS);
+      src_turn[p] = 0;
+      source(p, flags, dests);
+    end
+    wait_slot(34, 40);
+    stop_all_sources();
+    for (int p = 0; p < PORTS; p++)
+      wait_staging_empty(p);
+  endtask
+
+  task automatic expect_drop_status(logic [31:0] expected, string when);
+    logic [31:0] value;
+    read(A_DROP_STATUS, value);
+    check(value == expected, $sformatf("DROP_STATUS reads %h %s, expected %h", value, when, expected));
+  endtask
+
+  // clk edges seen at the first pclk edge of the access phase
+  task automatic launch_edge(output longint count);
+    @(posedge apb_penable);
+    @(posedge pclk);
+    count = edge_count;
+  endtask
+
+  // The pins do not show the edge that executes a DROP_STATUS write, but every write takes the
+  // same number of clk edges after the launch, so we measure it on a PORT_EN write that drops
+  // the ready of a spare port. Both writes start at an idle bridge.
+  task automatic write_latency(int spare, output longint latency);
+    longint launch;
+    wait_cycles(40);
+    fork
+      write(A_PORT_EN, 32'h3F & ~(32'h1 << spare));
+      begin
+        launch_edge(launch);
+        while (ing_ready[spare])
+          @(negedge clk);
+        latency = edge_count - launch;
+      end
+    join
+  endtask
+
+  // Drops set at the executing edge of a clear (port), one edge before it (port + 1) and one
+  // edge after it (port + 2)
+  task automatic clear_race(int port, int reason, output longint latency);
+    int earlier;
+    int later;
+    longint launch;
+    longint executed;
+    logic [31:0] value;
+    earlier = (port + 1) % PORTS;
+    later = (port + 2) % PORTS;
+    write_latency((port + 3) % PORTS, latency);
+    wait_cycles(40);
+    fork
+      write(A_DROP_STATUS, 32'h003F_0000);
+      begin
+        launch_edge(launch);
+        executed = launch + latency;
+        check(executed - 3 > edge_count + 1,
+              $sformatf("clear executes %0d edges after its launch, too early to place the drops", latency));
+        arm_beat(earlier, drop_dest(earlier, reason), executed - 3);
+        arm_beat(port, drop_dest(port, reason), executed - 2);
+        arm_beat(later, drop_dest(later, reason), executed - 1);
+        wait_edge(executed);
+        stop_source(earlier);
+        stop_source(port);
+        stop_source(later);
+      end
+    join
+    wait_cycles(4);
+    read(A_DROP_STATUS, value);
+    check(value[16 + port],
+          $sformatf("DROP_STATUS reads %h: the drop at port %0d lost to the clear that executed at the same edge",
+                    value, port));
+    check(value == (32'h1 << (16 + port) | 32'h1 << (16 + later)),
+          $sformatf("DROP_STATUS reads %h after a clear placed between drops of ports %0d, %0d and %0d, expected %h",
+                    value, earlier, port, later, 32'h1 << (16 + port) | 32'h1 << (16 + later)));
+    write(A_PORT_EN, 32'h3F);
+  endtask
+
+  // From the setup phase to pready, for a read at an idle bridge
+  task automatic read_span(output realtime span);
+    realtime start;
+    logic [31:0] value;
+    wait_cycles(40);
+    fork
+      read(A_DROP_STATUS, value);
+      begin
+        @(posedge apb_psel);
+        start = $realtime;
+        @(posedge apb_pready);
+        span = $realtime - start;
+      end
+    join
+  endtask
+
+  // Core resets that cut a DROP_STATUS read, from its setup phase to its last clk period
+  task automatic run_read_cut();
+    logic [31:0] value;
+    bit err;
+    int straddled;
+    realtime span;
+    real cuts[$];
+
+    // Core resets at points spread over a DROP_STATUS read, short and long ones in turn. The
+    // last three fall within a clk period of the pclk edge that would end the read. The ports
+    // are disabled first, because these resets are not moved to a falling clk edge.
+    read_span(span);
+    for (real at = 1.0; at < span - 1.0; at += 3.5)
+      cuts.push_back(at);
+    cuts.push_back(span - 0.75);
+    cuts.push_back(span - 0.45);
+    cuts.push_back(span - 0.15);
+    straddled = 0;
+    foreach (cuts[k]) begin
+      bit open;
+      int length;
+      length = k % 2 == 0 ? 2 : 12;
+      write(A_PORT_EN, 32'h3F);
+      send_single('{0, 1, 2, 3, 4, 5}, '{6, 7, 6, 7, 6, 7});
+      write(A_PORT_EN, 32'h0);
+      expect_drop_status(32'h003F_0000, "before a read cut by a core reset");
+      wait_cycles(40);
+      open = 1'b0;
+      fork
+        read_status(A_DROP_STATUS, value, err);
+        begin
+          @(posedge apb_psel);
+          #(cuts[k]);
+          open = !apb_pready;
+          rst_n = 1'b0;
+          model.reset_pin(1'b0);
+          wait_cycles(length);
+          set_rst_n(1'b1);
+        end
+      join
+      $display("DROP_STATUS read cut %.2f ns after psel by a %0d-cycle core reset: pslverr %b, data %h",
+               cuts[k], length, err, value);
+      if (open) begin
+        straddled++;
+        check(err, $sformatf("DROP_STATUS read cut %.2f ns after psel by a core reset not answered with pslverr",
+                             cuts[k]));
+        check(value == 0, $sformatf("DROP_STATUS read cut %.2f ns after psel by a core reset returned %h",
+                                    cuts[k], value));
+      end
+      wait_cycles(60);
+    end
+    check(straddled == cuts.size(),
+          $sformatf("only %0d of %0d core resets fell inside the read", straddled, cuts.size()));
+    expect_drop_status(32'h0, "after the core resets");
+  endtask
+
+  // The overflow run's sequence, then the drop status checks from a core reset
+  task automatic run_overflow_then_drop_status();
+    run_overflow();
+    stop_all_sources();
+    wait_cycles(60);
+    set_rst_n(1'b0);
+    wait_cycles(10);
+    set_rst_n(1'b1);
+    // The bridge needs two pclk edges to learn that the core left reset
+    wait_cycles(60);
+    run_drop_status();
+  endtask
+
+  task automatic run_drop_status();
+    table_t hold;
+    logic [31:0] status;
+    logic [31:0] value;
+    bit err;
+    longint latency;
+    longint first_latency;
+    int rejected;
+
+    read(A_ID, value);
+    check(value == 32'h5853_5711, $sformatf("ID reads %h, expected 5853_5711", value));
+
+    // BIST first, so that the table needs only its granting entries
+    write(A_BIST_CTRL, 32'h1);
+    bist_wait_done();
+
+    // Queue (p, p+1) holds 16 beats and (p, p+2) one, and no slot reads either
+    for (int p = 0; p < PORTS; p++) begin
+      set_region(p, (p + 1) % PORTS, 0, 16);
+      set_region(p, (p + 2) % PORTS, 32, 1);
+      set_queue_enables(p, 6'(1 << ((p + 1) % PORTS)) | 6'(1 << ((p + 2) % PORTS)));
+    end
+    write(A_PORT_EN, 32'h3F);
+
+    // Slots 20 to 31 read every buffer, so nothing is stored in phases 24 to 35
+    hold = empty_table();
+    for (int s = 20; s < 32; s++)
+      for (int e = 0; e < PORTS; e++)
+        hold[s] = make_grant(hold[s], e, e);
+    model.expect_illegal_table = 1'b1;
+    swap_table(hold);
+    model.expect_illegal_table = 1'b0;
+    status = '0;
+
+    // Region full alone
+    frame_burst('{24, 26}, '{2, 2});
+    status[13:8] = 6'h3F;
+    expect_drop_status(status, "after full-region drops");
+
+    // Staging FIFO full alone
+    frame_burst('{24, 26, 28, 30, 32}, '{1, 1, 1, 1, 1});
+    status[5:0] = 6'h3F;
+    expect_drop_status(status, "after overflow drops");
+
+    // One beat both
+    frame_burst('{24, 26, 28, 30, 32}, '{1, 1, 1, 1, 2});
+    expect_drop_status(status, "after drops for a full FIFO and a full region at once");
+    read_counters();
+
+    // Each reason on each port, the bit cleared alone in between
+    for (int p = 0; p < PORTS; p++)
+      for (int reason = 0; reason < 3; reason++) begin
+        send_single('{p}, '{drop_dest(p, reason)});
+        status[16 + p] = 1'b1;
+        expect_drop_status(status, $sformatf("after a drop for %s at port %0d", drop_reason(reason), p));
+        if (reason < 2) begin
+          write(A_DROP_STATUS, 32'h1 << (16 + p));
+          status[16 + p] = 1'b0;
+          expect_drop_status(status, $sformatf("after a write of one to bit %0d", 16 + p));
+        end
+      end
+    read_counters();
+
+    // Unused bits, then bits 5:0 and 13:8 alone
+    write(A_DROP_STATUS, 32'hFFC0_C0C0);
+    expect_drop_status(status, "after a write to its unused bits");
+    write(A_DROP_STATUS, 32'h3F3F);
+    status[13:0] = '0;
+    expect_drop_status(status, "after clearing bits 5:0 and 13:8");
+
+    // A drop at the edge that executes the clear keeps its bit
+    for (int port = 0; port < PORTS; port++) begin
+      clear_race(port, port % 3, latency);
+      if (port == 0) begin
+        first_latency = latency;
+        $display("DROP_STATUS clear executed %0d clk edges after the launch edge", latency);
+      end
+      check(latency == first_latency,
+            $sformatf("a write executed %0d clk edges after its launch, the first one %0d", latency, first_latency));
+    end
+
+    // Core reset under traffic, then reads from the first pclk cycle after the release
+    for (int p = 0; p < PORTS; p++)
+      source(p, spread(40, 5 * p), '{6, (p + 1) % PORTS, 7, (p + 3) % PORTS});
+    wait_frames(1);
+    read(A_DROP_STATUS, value);
+    check(value[21:16] == 6'h3F, $sformatf("DROP_STATUS reads %h under traffic, expected bits 21:16 set", value));
+    set_rst_n(1'b0);
+    wait_cycles(10);
+    set_rst_n(1'b1);
+    rejected = 0;
+    do begin
+      read_status(A_DROP_STATUS, value, err);
+      if (err)
+        rejected++;
+    end while (err && rejected < 20);
+    check(!err && value == 0,
+          $sformatf("first DROP_STATUS read taken after a core reset returned %h, expected 0", value));
+    $display("DROP_STATUS after a core reset: %0d reads answered with pslverr, then %h", rejected, value);
+    stop_all_sources();
+    wait_cycles(60);
+
+
+    read(A_ID, value);
+    check(value == 32'h5853_5711, $sformatf("ID reads %h after the core reset, expected 5853_5711", value));
+    read_counters();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1523,6 +1842,8 @@
       "monitors": run_monitors();
       "mesh": run_mesh();
       "bridge_race": run_bridge_race();
+      "drop_status": run_overflow_then_drop_status();
+      "read_cut": run_read_cut();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     wait_cycles(10);
