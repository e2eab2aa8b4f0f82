// Self-checking top-level testbench of xsw
`timescale 1ns / 1ps

module xsw_tb;

  import xsw_model_pkg::*;
  import xsw_tb_pkg::*;

  // Clocks
  real period_ns = 0.9142857;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an unrelated phase, since the two clocks are asynchronous. Only the
  // read_cut sequence changes its period.
  real pclk_period_ns = 10.0;

  initial begin
    #3.1416;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // Pins
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [5:0] ing_valid = '0;
  logic [2:0] ing_dest[6];
  logic [263:0] ing_data[6];
  wire [5:0] ing_ready;
  wire [5:0] egr_valid;
  wire [263:0] egr_data[6];
  wire egr_sof;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  xsw dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing0_valid(ing_valid[0]), .ing0_dest(ing_dest[0]), .ing0_data(ing_data[0]), .ing0_ready(ing_ready[0]),
    .ing1_valid(ing_valid[1]), .ing1_dest(ing_dest[1]), .ing1_data(ing_data[1]), .ing1_ready(ing_ready[1]),
    .ing2_valid(ing_valid[2]), .ing2_dest(ing_dest[2]), .ing2_data(ing_data[2]), .ing2_ready(ing_ready[2]),
    .ing3_valid(ing_valid[3]), .ing3_dest(ing_dest[3]), .ing3_data(ing_data[3]), .ing3_ready(ing_ready[3]),
    .ing4_valid(ing_valid[4]), .ing4_dest(ing_dest[4]), .ing4_data(ing_data[4]), .ing4_ready(ing_ready[4]),
    .ing5_valid(ing_valid[5]), .ing5_dest(ing_dest[5]), .ing5_data(ing_data[5]), .ing5_ready(ing_ready[5]),
    .egr0_valid(egr_valid[0]), .egr0_data(egr_data[0]),
    .egr1_valid(egr_valid[1]), .egr1_data(egr_data[1]),
    .egr2_valid(egr_valid[2]), .egr2_data(egr_data[2]),
    .egr3_valid(egr_valid[3]), .egr3_data(egr_data[3]),
    .egr4_valid(egr_valid[4]), .egr4_data(egr_data[4]),
    .egr5_valid(egr_valid[5]), .egr5_data(egr_data[5]),
    .egr_sof(egr_sof),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  xsw_model model;
  xsw_random random;
  string test_name = "workload";
  longint unsigned seed = 1;
  bit failed = 1'b0;
  int error_count = 0;

  // Results
  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL");
    failed = 1'b1;
    error_count++;
    $error("%s", message);
  endtask

  task automatic flush_model_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endtask

  task automatic check(bit condition, string message);
    if (!condition)
      fail(message);
  endtask

  // Watchdog
  initial begin
    #2_000_000;
    fail($sformatf("watchdog: run %s still going at %0t", test_name, $time));
    $finish;
  end

  // Cycle loop
  longint edge_count = 0;
  bit [5:0] drive_valid = '0;
  bit [2:0] drive_dest[6];
  logic [263:0] drive_data[6];
  bit [5:0] ready_sample = '0;
  bit src_on[6];
  pattern_t src_pattern[6];
  int src_dests[6][16];
  int src_dest_count[6];
  int src_turn[6];
  bit src_lane7_zero[6];
  bit [13:0] presented[6];

  // Frame statistics from the pins
  int frame_index = 0;
  int frame_clients[6];
  int frame_valid[6];
  int frame_history_clients[6][64];
  int frame_history_valid[6][64];
  int frames_seen = 0;
  bit history_restart = 1'b0;

  // Sources never break the ingress rule, whatever their pattern
  function automatic bit may_present(int p);
    return !presented[p][0] && $countones(presented[p][12:0]) < 5;
  endfunction

  task automatic drive_next(longint n);
    for (int p = 0; p < PORTS; p++) begin
      drive_valid[p] = 1'b0;
      if (src_on[p] && src_dest_count[p] > 0 && model.r_edge >= 0
          && src_pattern[p][model.slot_in_cycle(n)] && may_present(p)) begin
        drive_valid[p] = 1'b1;
        drive_dest[p] = 3'(src_dests[p][src_turn[p] % src_dest_count[p]]);
        src_turn[p]++;
        drive_data[p] = random.beat();
        // Payload lane 7 is block 3's payload bits 63:32
        if (src_lane7_zero[p])
          drive_data[p][263:232] = '0;
      end
      presented[p] = {presented[p][12:0], drive_valid[p]};
      ing_valid[p] = drive_valid[p];
      ing_dest[p] = drive_dest[p];
      ing_data[p] = drive_data[p];
    end
  endtask

  task automatic frame_stats();
    if (egr_sof) begin
      if (history_restart) begin
        frames_seen = 0;
        history_restart = 1'b0;
      end else if (frame_index > 0 && frames_seen < 64) begin
        for (int e = 0; e < PORTS; e++) begin
          frame_history_clients[e][frames_seen] = frame_clients[e];
          frame_history_valid[e][frames_seen] = frame_valid[e];
        end
        frames_seen++;
      end
      frame_index++;
      for (int e = 0; e < PORTS; e++) begin
        frame_clients[e] = 0;
        frame_valid[e] = 0;
      end
    end
    for (int e = 0; e < PORTS; e++)
      if (egr_valid[e]) begin
        frame_valid[e]++;
        if (egr_data[e] !== IDLE_BEAT && egr_data[e] !== ERROR_BEAT)
          frame_clients[e]++;
      end
  endtask

  // Generated blocks, judged at the pins apart from the model. Clause 49 sends bit 0 of a
  // block first and a control block starts 1 then 0, so every idle or error block carries
  // bit 66k = 1 and bit 66k+1 = 0, and bits 31:0 of an idle beat read 0x0000_0079.
  localparam logic [63:0] IDLE_PAYLOAD = 64'h0000_0000_0000_001E;
  localparam logic [63:0] ERROR_PAYLOAD = 64'h3C78_F1E3_C78F_1E1E;
  longint idle_beats_seen[6];
  longint error_beats_seen[6];

  task automatic check_generated(logic [263:0] data[6]);
    for (int e = 0; e < PORTS; e++) begin
      int idle_blocks;
      int error_blocks;
      int wrong;
      if (!egr_valid[e])
        continue;
      idle_blocks = 0;
      error_blocks = 0;
      wrong = -1;
      for (int k = 3; k >= 0; k--) begin
        logic [65:0] block;
        block = data[e][66 * k +: 66];
        if (block[65:2] == IDLE_PAYLOAD)
          idle_blocks++;
        else if (block[65:2] == ERROR_PAYLOAD)
          error_blocks++;
        else
          continue;
        if (block[1:0] !== 2'b01)
          wrong = k;
      end
      if (wrong >= 0)
        fail($sformatf("egr%0d: %s block %0d carries sync header 2'b%b, expected 2'b01 (bits 31:0 of the beat read %h)",
                       e, data[e][66 * wrong + 2 +: 64] == IDLE_PAYLOAD ? "idle" : "error", wrong,
                       data[e][66 * wrong +: 2], data[e][31:0]));
      if (idle_blocks == 4)
        idle_beats_seen[e]++;
      if (error_blocks == 4)
        error_beats_seen[e]++;
    end
  endtask

  // Counting restarts at the next egr_sof
  task automatic clear_frame_history();
    history_restart = 1'b1;
    while (history_restart)
      @(negedge clk);
  endtask

  task automatic cycle_loop();
    logic [263:0] egress_data[6];
    forever begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);
      for (int e = 0; e < PORTS; e++)
        egress_data[e] = egr_data[e];
      check_generated(egress_data);
      model.step(edge_count, drive_valid, drive_dest, drive_data, ready_sample);
      if (edge_count == 3)
        model.checks_on = 1'b1;
      model.compare(egr_valid, egress_data, egr_sof);
      frame_stats();
      flush_model_errors();
      #0.2;
      drive_next(edge_count + 1);
      // Sampled just before the edge, so that an asynchronous reset in the cycle is seen
      #(period_ns / 2.0 - 0.25);
      ready_sample = ing_ready;
    end
  endtask

  // APB
  bit apb_aborted = 1'b0;
  bit presetn_seen = 1'b0;
  bit pready_seen = 1'b0;
  int apb_waits = 0;

  task automatic apb_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, input bit checked = 1'b1);
    int waits;
    apb_aborted = 1'b0;
    rdata = '0;
    err = 1'b0;
    @(posedge pclk);
    #1.0;
    pready_seen = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = 12'(address);
    apb_pwdata = wdata;
    if (checked)
      model.apb_open(write, address, wdata);
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      #4.5;
      if (!presetn) begin
        apb_aborted = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (checked)
          model.apb_abandon();
        return;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > 500) begin
        fail($sformatf("APB access to %h not answered after %0d wait states", address, waits));
        break;
      end
    end
    if (waits == 0)
      fail($sformatf("APB access to %h ended without a wait state", address));
    apb_waits = waits;
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (checked)
      void'(model.apb_close(err, rdata));
    flush_model_errors();
  endtask

  task automatic write(int address, logic [31:0] data);
    logic [31:0] unused;
    bit err;
    apb_access(1'b1, address, data, unused, err);
  endtask

  task automatic write_status(int address, logic [31:0] data, output bit err);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, err);
  endtask

  task automatic read(int address, output logic [31:0] data);
    bit err;
    apb_access(1'b0, address, '0, data, err);
  endtask

  task automatic read_status(int address, output logic [31:0] data, output bit err);
    apb_access(1'b0, address, '0, data, err);
  endtask

  task automatic expect_rejected_write(int address, logic [31:0] data, string what);
    bit err;
    write_status(address, data, err);
    check(err, $sformatf("%s: write of %h to %h not rejected", what, data, address));
  endtask

  // The answer is taken at the edge that raises pready
  initial begin
    forever begin
      @(posedge apb_pready);
      pready_seen = 1'b1;
      if (model != null)
        model.apb_answered();
    end
  end

  // Bridge outputs outside a transfer end
  initial begin
    forever begin
      @(negedge pclk);
      #4.5;
      if (presetn)
        presetn_seen = 1'b1;
      if (!presetn_seen)
        continue;
      if (!presetn) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          fail("apb_pready or apb_pslverr high while presetn is low");
      end else if (apb_pready && !(apb_psel && apb_penable)) begin
        // The host leaves at the first pready, so a second one lands here
        fail($sformatf("apb_pready high outside an access phase (address %h)", apb_paddr));
      end else if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata !== '0) begin
        fail($sformatf("apb_prdata is %h outside the end of a read", apb_prdata));
      end
    end
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_frames(int count);
    wait_cycles(SLOTS * count);
  endtask

  task automatic wait_sof();
    do
      @(negedge clk);
    while (!egr_sof);
  endtask

  task automatic wait_slot(int low, int high);
    do
      @(negedge clk);
    while (model.slot_in_cycle(edge_count) < low || model.slot_in_cycle(edge_count) > high);
  endtask

  task automatic wait_staging_empty(int p);
    while (model.fifo_count[p] > 0 || model.inreg_valid[p])
      @(negedge clk);
  endtask

  // Resets, moved just after a falling clk edge
  task automatic set_rst_n(bit level);
    @(negedge clk);
    #0.1;
    rst_n = level;
    model.reset_pin(level);
  endtask

  task automatic core_reset(int cycles);
    set_rst_n(1'b0);
    wait_cycles(cycles);
    set_rst_n(1'b1);
    wait_cycles(3);
  endtask

  // Configuration
  task automatic probe_monitors();
    logic [31:0] value;
    bit err;
    int count;
    count = 12;
    for (int m = 12; m < MON_LIMIT; m++) begin
      apb_access(1'b0, mon_address(m, 0), '0, value, err, 1'b0);
      if (err)
        break;
      count = m + 1;
    end
    model.nmon = count;
    $display("monitors in the register map: %0d", count);
  endtask

  task automatic bring_up();
    random = new(seed);
    for (int p = 0; p < PORTS; p++) begin
      src_on[p] = 1'b0;
      src_turn[p] = 0;
      src_lane7_zero[p] = 1'b0;
      ing_dest[p] = '0;
      ing_data[p] = '0;
      drive_dest[p] = '0;
      drive_data[p] = '0;
    end
    #50;
    presetn = 1'b1;
    wait_cycles(20);
    set_rst_n(1'b1);
    // The bridge needs two pclk edges to learn that the core left reset
    wait_cycles(60);
    probe_monitors();
  endtask

  task automatic set_region(int p, int d, int base, int size);
    write(queue_region_address(p, d), {15'b0, 9'(size), 8'(base)});
  endtask

  task automatic set_queue_enables(int p, bit [5:0] mask);
    write(A_QUEUE_EN + 4 * p, 32'(mask));
  endtask

  // Entries that the shadow bank already holds are skipped unless every entry is asked for
  task automatic load_table(table_t entries, bit every_entry = 1'b0);
    bit shadow;
    for (int s = 0; s < SLOTS; s++) begin
      shadow = !model.active;
      if (!every_entry && model.bank_known[shadow][s] && model.bank[shadow][s] === entries[s])
        continue;
      write(A_TABLE + 8 * s, entries[s][31:0]);
      write(A_TABLE + 8 * s + 4, entries[s][63:32]);
    end
  endtask

  // The request is written early in a frame, so that it never straddles a boundary
  task automatic request_swap();
    wait_slot(1, 8);
    write(A_TABLE_CTRL, 32'h1);
  endtask

  task automatic swap_table(table_t entries);
    load_table(entries);
    request_swap();
    while (model.swap_pending)
      @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic set_dests(int p, int dests[$]);
    foreach (dests[k])
      src_dests[p][k] = dests[k];
    src_dest_count[p] = dests.size();
  endtask

  task automatic source(int p, pattern_t pattern, int dests[$]);
    src_pattern[p] = pattern;
    set_dests(p, dests);
    src_on[p] = 1'b1;
  endtask

  task automatic stop_source(int p);
    src_on[p] = 1'b0;
  endtask

  task automatic stop_all_sources();
    for (int p = 0; p < PORTS; p++)
      src_on[p] = 1'b0;
  endtask

  // Reads compared with the model
  task automatic read_counters();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      read(A_DROP_CNT + 4 * p, value);
      read(A_PERR_CNT + 4 * p, value);
    end
    read(A_DROP_STATUS, value);
    read(A_PERR_STATUS, value);
  endtask

  task automatic read_monitors(int first, int last);
    logic [31:0] value;
    for (int m = first; m <= last; m++) begin
      read(mon_address(m, 2), value);
      read(mon_address(m, 3), value);
    end
  endtask

  task automatic read_levels(int p);
    logic [31:0] value;
    for (int d = 0; d < PORTS; d++)
      read(queue_level_address(p, d), value);
  endtask

  task automatic expect_table_status(bit pending, bit valid);
    logic [31:0] value;
    read(A_TABLE_STATUS, value);
    check(value[0] == pending && value[1] == valid,
          $sformatf("TABLE_STATUS %h, expected pending %b and valid %b", value, pending, valid));
  endtask

  // Runs
  // Full load: six ports at 100G, every slot granted
  task automatic run_workload();
    int first[6] = '{0, 1, 2, 3, 4, 5};
    int second[6] = '{0, 1, 2, 3, 4, 5};
    table_t entries;
    real lowest;
    logic [31:0] value;
    random.shuffle(first);
    random.shuffle(second);
    entries = workload_table(first, second);
    for (int p = 0; p < PORTS; p++) begin
      set_region(p, first[p], 0, 128);
      if (second[p] != first[p])
        set_region(p, second[p], 128, 128);
      set_queue_enables(p, 6'(1 << first[p]) | 6'(1 << second[p]));
    end
    for (int m = 0; m < 12; m++) begin
      int p;
      p = m % PORTS;
      write(mon_address(m, 1), 32'(150 + 25 * m));
      write(mon_address(m, 0), mon_cfg(1'b1, p, m < 6 ? first[p] : second[p]));
    end
    load_table(entries);
    write(A_PORT_EN, 32'h3F);
    for (int p = 0; p < PORTS; p++)
      source(p, spread(40, 7 * p), '{first[p], second[p]});
    request_swap();
    wait_frames(2);
    clear_frame_history();
    $display("FIGURE window_start_ns %0d", longint'($time));
    while (frames_seen < 8)
      @(negedge clk);
    $display("FIGURE window_end_ns %0d", longint'($time));
    lowest = 1.0e9;
    for (int e = 0; e < PORTS; e++) begin
      int clients;
      clients = 0;
      for (int k = 0; k < frames_seen; k++) begin
        clients += frame_history_clients[e][k];
        check(frame_history_valid[e][k] == 40,
              $sformatf("egress %0d carried %0d valid beats in a frame, expected 40", e, frame_history_valid[e][k]));
      end
      if (clients * 2.5 / 8 < lowest)
        lowest = clients * 2.5 / 8;
    end
    $display("FIGURE port_gbps %.3f", lowest);
    check(lowest == 100.0, $sformatf("lowest egress rate %.3f Gb/s, expected 100.000", lowest));
    read_counters();
    read_monitors(0, 11);
    read(A_TABLE_STATUS, value);
    for (int p = 0; p < PORTS; p++)
      $display("staging FIFO of port %0d: at most %0d beats", p, model.fifo_peak[p]);
  endtask

  // Nothing provisioned, monitors configured
  task automatic run_idle();
    logic [31:0] value;
    for (int m = 0; m < 4; m++) begin
      write(mon_address(m, 1), 32'(100 * (m + 1)));
      write(mon_address(m, 0), mon_cfg(1'b1, 5 - m, m));
    end
    $display("FIGURE window_start_ns %0d", longint'($time));
    wait_frames(20);
    $display("FIGURE window_end_ns %0d", longint'($time));
    expect_table_status(1'b0, 1'b0);
    read(A_PORT_EN, value);
    read_counters();
    read_monitors(0, 3);
  endtask

  // Two ports at 100G on a sparse table: grants in slots 0, 3, 6 and none in 1, 2
  task automatic run_two_port();
    pattern_t flags;
    table_t entries;
    flags = gapped_forty();
    entries = add_client(empty_table(), flags, 0, '{1});
    entries = add_client(entries, flags, 3, '{4});
    set_region(0, 1, 0, 128);
    set_region(3, 4, 0, 128);
    set_queue_enables(0, 6'b000010);
    set_queue_enables(3, 6'b010000);
    load_table(entries);
    write(A_PORT_EN, 32'b001001);
    source(0, spread(40, 5), '{1});
    source(3, spread(40, 11), '{4});
    request_swap();
    wait_frames(2);
    clear_frame_history();
    $display("FIGURE window_start_ns %0d", longint'($time));
    while (frames_seen < 8)
      @(negedge clk);
    $display("FIGURE window_end_ns %0d", longint'($time));
    for (int e = 0; e < PORTS; e++) begin
      int expected;
      expected = (e == 1 || e == 4) ? 40 : 0;
      for (int k = 0; k < frames_seen; k++) begin
        check(frame_history_valid[e][k] == expected,
              $sformatf("egress %0d carried %0d valid beats in a frame, expected %0d",
                        e, frame_history_valid[e][k], expected));
        check(frame_history_clients[e][k] == expected,
              $sformatf("egress %0d carried %0d client beats in a frame, expected %0d",
                        e, frame_history_clients[e][k], expected));
      end
    end
    read_counters();
  endtask

  // Each reset alone in mid-traffic
  task automatic reset_traffic_setup(bit every_entry = 1'b1);
    table_t entries;
    entries = add_client(empty_table(), spread(20, 0), 0, '{2});
    entries = add_client(entries, spread(20, 3), 1, '{0});
    entries = add_client(entries, spread(12, 7), 5, '{5});
    set_region(0, 2, 0, 64);
    set_region(1, 0, 64, 64);
    set_region(5, 5, 200, 56);
    set_queue_enables(0, 6'b000100);
    set_queue_enables(1, 6'b000001);
    set_queue_enables(5, 6'b100000);
    load_table(entries, every_entry);
    write(A_PORT_EN, 32'b100011);
    request_swap();
  endtask

  task automatic reset_traffic_on();
    source(0, spread(20, 1), '{2});
    source(1, spread(20, 4), '{0});
    source(5, spread(12, 9), '{5});
  endtask

  task automatic wait_presenting(int p);
    do
      @(negedge clk);
    while (!(drive_valid[p] && ready_sample[p]));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] during;
    bit err;
    bit during_err;
    reset_traffic_setup();
    reset_traffic_on();
    wait_frames(2);
    read_levels(0);

    // Core reset alone, with beats presented across both edges
    wait_presenting(0);
    fork
      begin
        #0.1;
        rst_n = 1'b0;
        model.reset_pin(1'b0);
        for (int p = 0; p < PORTS; p++)
          src_pattern[p] = spread(40, p);
        wait_cycles(90);
        set_rst_n(1'b1);
      end
      begin
        #15;
        read_status(A_ID, during, during_err);
      end
    join
    write(mon_address(0, 1), 32'h123);
    check(during_err && during == 0, "APB read during core reset not answered with pslverr and zero");
    wait_cycles(60);
    read(mon_address(0, 1), value);
    stop_all_sources();

    // After the core reset no stale beat may leave
    reset_traffic_setup();
    wait_frames(3);
    read_levels(0);
    read_levels(1);
    read_counters();
    reset_traffic_on();
    wait_frames(2);

    // APB reset alone, in the middle of a write, traffic running
    fork
      write(mon_address(1, 1), 32'h2222);
      begin
        @(posedge apb_penable);
        #7.3;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    check(apb_aborted, "write was not cut by presetn");
    #33.3;
    presetn = 1'b1;
    read(A_ID, value);
    apb_access(1'b0, mon_address(1, 1), '0, value, err, 1'b0);
    if (value == 32'h2222)
      model.force_write(mon_address(1, 1), 32'h2222);
    else
      check(value == 0, $sformatf("MON_BOUND[1] reads %h after the cut write", value));
    read(mon_address(1, 1), value);
    wait_frames(1);
    read_levels(0);

    // A write straddling a short core reset is refused and not executed
    fork
      write_status(mon_address(2, 1), 32'h3333, err);
      // rst_n falls within a clk cycle of the first access-phase edge, with the request raised and not yet executed
      begin
        @(posedge apb_penable);
        #9.0;
        set_rst_n(1'b0);
        wait_cycles(4);
        set_rst_n(1'b1);
      end
    join
    check(err, "write straddling a core reset not answered with pslverr");
    stop_all_sources();
    wait_cycles(60);
    read(mon_address(2, 1), value);
    reset_traffic_setup();
    wait_frames(2);
    read_levels(0);

    // The macros keep the table through a core reset, so a swap alone brings it back
    core_reset(10);
    reset_traffic_setup(1'b0);
    reset_traffic_on();
    wait_frames(3);
    read_levels(0);
  endtask

  // Table swap, rejected table writes, sparse tables
  task automatic run_swap();
    table_t table_a;
    table_t table_b;
    table_t table_c;
    logic [31:0] value;
    bit err;
    pattern_t single;
    int unmapped[11] = '{'h028, 'h03C, 'h058, 'h07C, 'h098, 'h0FC, 'h190, 'h290, 'h7FC, 'hC00, 'hFFC};
    int read_only[6] = '{A_ID, A_TABLE_STATUS, A_CYCLE, A_BIST_STATUS, 'h200, 'h28C};
    int readback[3] = '{0, 5, 111};
    int monitors[4];

    // Register map
    read(A_ID, value);
    read(A_TABLE_CTRL, value);
    read(A_CYCLE, value);
    foreach (unmapped[k]) begin
      read_status(unmapped[k], value, err);
      write_status(unmapped[k], 32'hFFFF_FFFF, err);
    end
    if (model.nmon < MON_LIMIT) begin
      read_status(mon_address(model.nmon, 0), value, err);
      write_status(mon_address(model.nmon, 1), 32'h5, err);
    end
    foreach (read_only[k])
      expect_rejected_write(read_only[k], 32'h1, "read-only register");
    write(A_PORT_EN, 32'hFFFF_FFC0);
    read(A_PORT_EN, value);
    write(mon_address(model.nmon - 1, 1), 32'hFFFF_FFFF);
    read(mon_address(model.nmon - 1, 1), value);
    monitors = '{0, 1, model.nmon / 2, model.nmon - 1};
    foreach (monitors[k]) begin
      write(mon_address(monitors[k], 0), 32'h1FF);
      read(mon_address(monitors[k], 0), value);
      check(value == 32'h13F, $sformatf("MON_CFG[%0d] reads %h after a write of 1ff, expected 0000013f",
                                        monitors[k], value));
      write(mon_address(monitors[k], 0), 32'h0);
    end
    write(A_TABLE + 8 * 120, 32'hA5A5_0001);
    write(A_TABLE + 8 * 120 + 4, 32'h5A5A_0002);
    read(A_TABLE + 8 * 120, value);
    read(A_TABLE + 8 * 120 + 4, value);

    // Table A
    table_a = add_client(empty_table(), spread(30, 0), 0, '{1, 2});
    table_a = add_client(table_a, spread(20, 5), 4, '{3});
    set_region(0, 1, 0, 64);
    set_region(0, 2, 64, 64);
    set_region(4, 3, 0, 64);
    set_region(2, 5, 0, 16);
    set_queue_enables(0, 6'b000110);
    set_queue_enables(4, 6'b001000);
    set_queue_enables(2, 6'b100000);
    load_table(table_a);
    foreach (readback[k]) begin
      read(A_TABLE + 8 * readback[k], value);
      read(A_TABLE + 8 * readback[k] + 4, value);
    end
    write(A_PORT_EN, 32'b010101);
    source(0, spread(30, 2), '{1, 2});
    source(4, spread(20, 7), '{3});
    expect_table_status(1'b0, 1'b0);
    request_swap();
    read(A_TABLE_STATUS, value);
    while (model.swap_pending)
      @(negedge clk);
    expect_table_status(1'b0, 1'b1);
    wait_frames(2);

    // Table B, without a grant in slot 0
    table_b = add_client(empty_table(), spread(30, 1), 0, '{2, 1});
    table_b = add_client(table_b, spread(20, 9), 4, '{3});
    table_b[0] = '0;
    table_b[1] = {32'hC0DE_0000, table_b[1][31:0]};
    load_table(table_b);
    wait_slot(2, 4);
    write(A_TABLE_CTRL, 32'h1);
    write_status(A_TABLE + 8 * 5, 32'hDEAD_BEEF, err);
    if (!model.win_can_ok)
      check(err, "table write while a swap is pending not rejected");
    read(A_TABLE + 8 * 5, value);
    while (model.swap_pending)
      @(negedge clk);
    read(A_TABLE_STATUS, value);
    read(A_TABLE + 8 * 5, value);
    wait_frames(2);

    // Table C, one 2.5G client in one slot
    table_c = empty_table();
    table_c[37] = make_grant('0, 5, 2);
    write(A_PORT_EN, 32'b010101);
    stop_source(0);
    stop_source(4);
    load_table(table_c);
    for (int s = 0; s < SLOTS; s++)
      single[s] = s == 80;
    source(2, single, '{5});
    request_swap();
    while (model.swap_pending)
      @(negedge clk);
    clear_frame_history();
    wait_frames(4);
    for (int k = 0; k < frames_seen; k++)
      check(frame_history_valid[5][k] == 1,
            $sformatf("egress 5 carried %0d valid beats in a frame, expected 1", frame_history_valid[5][k]));
    check(frames_seen >= 3 && frame_history_clients[5][frames_seen - 1] == 1,
          "the 2.5G client did not reach egress 5");
    read_levels(2);
  endtask

  // One queue removed and one added while the others keep their beats
  task automatic run_queues();
    table_t entries;
    pattern_t single;
    logic [31:0] value;
    entries = add_client(empty_table(), spread(40, 0), 0, '{1, 2, 3, 4});
    entries = add_client(entries, spread(20, 3), 1, '{0});
    for (int s = 0; s < SLOTS; s++)
      single[s] = s == 50;
    entries = add_client(entries, single, 2, '{5});
    set_region(0, 1, 0, 32);
    set_region(0, 2, 32, 32);
    set_region(0, 3, 64, 32);
    set_region(0, 4, 96, 32);
    set_region(1, 0, 0, 64);
    set_region(1, 5, 64, 16);
    set_region(2, 5, 250, 2);
    set_queue_enables(0, 6'b001110);
    set_queue_enables(1, 6'b000001);
    set_queue_enables(2, 6'b100000);
    load_table(entries);
    write(A_PORT_EN, 32'b000111);
    source(0, spread(40, 3), '{1, 2, 3});
    source(1, spread(20, 5), '{0, 0, 0, 6, 0, 0, 0, 5, 0, 7});
    source(2, spread(10, 9), '{5});
    request_swap();
    wait_frames(2);
    read_levels(0);
    read_levels(2);
    read_counters();
    check(model.drop_must[10] && model.drops_total[1] > 0, "no region-full or destination drops seen");

    // Queue (0,2) builds a backlog, then is removed
    set_dests(0, '{2, 1, 2, 3, 2});
    wait_frames(2);
    read(queue_level_address(0, 2), value);
    check(model.level[0][2] > 5, "queue (0,2) has no backlog to discard");
    set_dests(0, '{1, 3});
    wait_cycles(4);
    set_queue_enables(0, 6'b001010);
    wait_frames(1);
    read_levels(0);
    expect_rejected_write(queue_region_address(0, 1), 32'h2000, "region write to an enabled queue");
    set_region(0, 2, 32, 32);

    // (0,2) comes back empty and (0,4) is added
    set_queue_enables(0, 6'b011110);
    set_dests(0, '{1, 2, 3, 4});
    wait_frames(3);
    read_levels(0);
    read_counters();

    // Counters clear on a write, status bits on a one
    write(A_DROP_CNT + 4, 32'h0);
    write(A_DROP_STATUS, 32'h0000_3F3F);
    read_counters();
    wait_frames(1);
    read_counters();

    // A disabled port keeps its beats
    source(1, spread(40, 5), '{0});
    wait_frames(1);
    stop_source(1);
    wait_staging_empty(1);
    write(A_PORT_EN, 32'b000101);
    wait_frames(1);
    read(queue_level_address(1, 0), value);
    write(A_PORT_EN, 32'b000111);
    wait_frames(1);
    read_levels(1);
    read_counters();
  endtask

  // Staging FIFO under the worst legal table, then an illegal one
  task automatic run_overflow();
    table_t stress;
    table_t illegal;
    logic [31:0] value;
    stress = stress_table();
    for (int d = 0; d < PORTS; d++)
      set_region(0, d, 40 * d, 40);
    set_queue_enables(0, 6'b111111);
    load_table(stress);
    write(A_PORT_EN, 32'b000001);
    source(0, stress_arrivals(), '{0, 1, 2, 3, 4, 5});
    request_swap();
    wait_frames(3);
    read_counters();
    check(model.drops_total[0] == 0, "the legal stress table dropped beats");
    check(model.fifo_peak[0] == 3, $sformatf("the stress table staged at most %0d beats, the search gives 3",
                                             model.fifo_peak[0]));
    $display("staging FIFO of port 0 under the stress table: at most %0d beats", model.fifo_peak[0]);

    illegal = empty_table();
    for (int s = 0; s < 30; s++)
      illegal[s] = make_grant('0, s % PORTS, 0);
    source(0, spread(40, 0), '{0, 1, 2, 3, 4, 5});
    model.expect_illegal_table = 1'b1;
    swap_table(illegal);
    wait_frames(2);
    check(model.illegal_table_seen, "the illegal table was not flagged by the rule check");
    check(model.drops_total[0] > 0, "the illegal table did not overflow the staging FIFO");
    read_counters();
    read(A_DROP_CNT, value);
    write(A_DROP_STATUS, 32'h1);
    read(A_DROP_STATUS, value);
  endtask

  // Parity injection
  localparam int SPAN = 108;
  localparam int ATTEMPTS = 16;

  task automatic wait_inject_settled();
    while (!model.inject_settled())
      @(negedge clk);
  endtask

  task automatic wait_queue_empty(int p, int d);
    wait_staging_empty(p);
    while (model.level[p][d] > 0)
      @(negedge clk);
    wait_cycles(8);
  endtask

  task automatic expect_inject(logic [31:0] expected, string when);
    logic [31:0] value;
    read(A_PERR_INJECT, value);
    check(value == expected, $sformatf("PERR_INJECT reads %h %s, expected %h", value, when, expected));
  endtask

  task automatic clear_parity_status();
    write(A_PERR_STATUS, 32'h3F);
    write(A_PERR_CNT + 8, 32'h0);
    write(A_PERR_CNT + 16, 32'h0);
  endtask

  // One beat of buffer 2 with both injections, or with the sideband bit alone
  task automatic inject_one(logic [31:0] bits, string what);
    logic [31:0] value;
    longint errors_before;
    stop_source(2);
    wait_queue_empty(2, 0);
    clear_parity_status();
    errors_before = model.errors_out[0];
    write(A_PERR_INJECT, bits);
    expect_inject(bits, $sformatf("with %s pending", what));
    source(2, spread(20, 6), '{0});
    wait_frames(2);
    stop_source(2);
    wait_queue_empty(2, 0);
    expect_inject(32'h0, $sformatf("after the beat with %s", what));
    read_counters();
    read_monitors(0, 1);
    read(A_PERR_CNT + 8, value);
    check(value == 1, $sformatf("%s: PERR_CNT[2] reads %0d, expected 1", what, value));
    read(A_PERR_STATUS, value);
    check(value == 32'h4, $sformatf("%s: PERR_STATUS reads %h, expected 4", what, value));
    check(model.errors_out[0] == errors_before + 1,
          $sformatf("%s: %0d beats left egress 0 as error blocks, expected 1", what, model.errors_out[0] - errors_before));
  endtask

  // A marked beat stored in queue (2,1), which the table never reads, then emptied by
  // clearing its enable or by a BIST start
  task automatic inject_emptied(logic [31:0] bits, bit by_bist, table_t entries, string what);
    pattern_t single;
    logic [31:0] value;
    longint errors_before;
    stop_source(2);
    wait_queue_empty(2, 0);
    clear_parity_status();
    set_queue_enables(2, 6'b100011);
    write(A_PERR_INJECT, bits);
    for (int s = 0; s < SLOTS; s++)
      single[s] = s == 40;
    source(2, single, '{1});
    while (model.level[2][1] == 0)
      @(negedge clk);
    stop_source(2);
    wait_staging_empty(2);
    read(queue_level_address(2, 1), value);
    check(value == 1, $sformatf("%s: queue (2,1) holds %0d beats, expected 1", what, value));
    expect_inject(32'h0, $sformatf("after the beat with %s was stored", what));

    if (by_bist) begin
      stop_source(4);
      wait_staging_empty(4);
      write(A_PORT_EN, 32'h0);
      wait_cycles(20);
      write(A_BIST_CTRL, 32'h1);
      bist_wait_done();
      write(A_PORT_EN, 32'b010100);
      swap_table(entries);
      source(4, spread(20, 1), '{3});
    end
    set_queue_enables(2, 6'b100001);
    read(queue_level_address(2, 1), value);
    expect_inject(32'h0, $sformatf("after the beat with %s was emptied", what));

    // The next beat stored in buffer 2 must leave as client data
    errors_before = model.errors_out[0];
    source(2, spread(20, 6), '{0});
    wait_frames(2);
    stop_source(2);
    wait_queue_empty(2, 0);
    read_counters();
    read(A_PERR_CNT + 8, value);
    check(value == 0, $sformatf("%s emptied: PERR_CNT[2] reads %0d, expected 0", what, value));
    read(A_PERR_STATUS, value);
    check(value[2] == 1'b0, $sformatf("%s emptied: PERR_STATUS reads %h, expected bit 2 clear", what, value));
    check(model.errors_out[0] == errors_before,
          $sformatf("%s emptied: %0d beats left egress 0 as error blocks, expected none",
                    what, model.errors_out[0] - errors_before));
  endtask

  task automatic run_parity_inject();
    table_t entries;
    table_t span;
    pattern_t burst;
    logic [31:0] value;
    bit err;
    longint errors_before;
    longint drops_before;
    longint discards_before;
    int injected[2] = '{2, 4};

    set_region(2, 0, 0, 64);
    set_region(2, 1, 160, 16);
    set_region(2, 5, 128, 2);
    set_region(4, 3, 64, 64);
    set_queue_enables(2, 6'b100001);
    set_queue_enables(4, 6'b001000);
    write(mon_address(0, 1), 32'h0);
    write(mon_address(0, 0), mon_cfg(1'b1, 2, 0));
    write(mon_address(1, 1), 32'h0);
    write(mon_address(1, 0), mon_cfg(1'b1, 4, 3));

    // Sideband bit of buffer 4 pending across memory BIST
    write(A_PERR_INJECT, 32'h1000);
    expect_inject(32'h1000, "before BIST");
    write(A_BIST_CTRL, 32'h1);
    bist_wait_done();
    expect_inject(32'h1000, "after BIST");

    entries = add_client(empty_table(), spread(40, 0), 2, '{0});
    entries = add_client(entries, spread(20, 4), 4, '{3});
    load_table(entries);
    write(A_PORT_EN, 32'b010100);
    source(2, spread(20, 6), '{0});
    source(4, spread(20, 1), '{3});
    request_swap();
    wait_frames(2);
    check(model.errors_out[3] == 1, "the first beat of buffer 4 after BIST did not leave as error blocks");
    expect_inject(32'h0, "after the first beat of buffer 4");

    // Payload bit, one port at a time
    foreach (injected[k]) begin
      int p;
      p = injected[k];
      stop_source(p);
      wait_staging_empty(p);
      write(A_PERR_INJECT, 32'(1 << p));
      read(A_PERR_INJECT, value);
      source(p, spread(20, 6), '{p == 2 ? 0 : 3});
      wait_frames(2);
    end
    read(A_PERR_INJECT, value);
    read_counters();
    read_monitors(0, 1);
    check(model.errors_out[0] == 1 && model.errors_out[3] == 2, "injected beats did not leave as error blocks");
    write(A_PERR_STATUS, 32'h4);
    write(A_PERR_CNT + 8, 32'h0);
    read_counters();
    write(A_PERR_INJECT, 32'hFFFF_C0C0);
    expect_inject(32'h0, "after a write of its unused bits");

    // Sideband bit alone, then both bits on one beat
    inject_one(32'h400, "the sideband bit");
    inject_one(32'h404, "both bits");

    // Bit 32 of buffer 2's sideband macro reads one, the right parity for a lane 7 of zeros.
    // The sideband mark must still fail its beat. An inversion of bit 32 in place of bit 33
    // would be undone at the read and leave the beat as client data. This needs a 256x34
    // model that applies the fault package, which the current one does not.
    src_lane7_zero[2] = 1'b1;
    xsw_macro_fault_pkg::stuck_instance = "g_port[2].u_buffer.u_sideband";
    xsw_macro_fault_pkg::stuck_address = -1;
    xsw_macro_fault_pkg::stuck_bit = 32;
    xsw_macro_fault_pkg::stuck_value = 1'b1;
    xsw_macro_fault_pkg::stuck_enable = 1'b1;
    inject_one(32'h400, "the sideband bit over a lane 7 parity bit stuck at one");
    xsw_macro_fault_pkg::stuck_enable = 1'b0;
    src_lane7_zero[2] = 1'b0;

    // Marked beats stored and then emptied before any read use up their bits
    inject_emptied(32'h400, 1'b0, entries, "the sideband bit");
    inject_emptied(32'h404, 1'b1, entries, "both bits");

    // Beats dropped for a full region, a disabled queue or their destination
    set_dests(2, '{5});
    src_on[2] = 1'b1;
    while (model.level[2][5] < 2)
      @(negedge clk);
    stop_source(2);
    wait_staging_empty(2);
    write(A_PERR_INJECT, 32'h400);
    drops_before = model.drops_total[2];
    source(2, spread(20, 6), '{5, 1, 6, 7});
    wait_frames(1);
    stop_source(2);
    wait_staging_empty(2);
    check(model.drops_total[2] >= drops_before + 8 && model.drop_must[10],
          "beats of buffer 2 were not dropped for each reason");
    expect_inject(32'h400, "after dropped beats");

    // Beats discarded from the staging FIFO, and one dropped for a full FIFO. The span
    // table reads buffer 2 in slots 0 to SPAN-1, so the five beats sent in slots 2 to 10
    // stay staged until the queue enable is cleared.
    set_queue_enables(2, 6'b100011);
    span = entries;
    for (int s = 0; s < SPAN; s++)
      span[s] = make_grant(span[s], 0, 2);
    model.expect_illegal_table = 1'b1;
    swap_table(span);
    for (int s = 0; s < SLOTS; s++)
      burst[s] = s >= 2 && s <= 10 && s % 2 == 0;
    drops_before = model.drops_total[2];
    discards_before = model.discards_total[2];
    wait_slot(SLOTS - 8, SLOTS - 1);
    source(2, burst, '{1});
    wait_slot(11, 12);
    stop_source(2);
    set_queue_enables(2, 6'b100001);
    wait_staging_empty(2);
    check(model.discards_total[2] == discards_before + 4,
          $sformatf("%0d staged beats discarded, expected 4", model.discards_total[2] - discards_before));
    check(model.drops_total[2] == drops_before + 1 && model.drop_must[2],
          "the fifth beat of the burst was not dropped for a full staging FIFO");
    expect_inject(32'h400, "after discarded beats");
    read_counters();
    swap_table(entries);
    model.expect_illegal_table = 1'b0;
    errors_before = model.errors_out[0];
    source(2, spread(20, 6), '{0});
    wait_frames(2);
    check(model.errors_out[0] == errors_before + 1,
          "the first beat stored after the drops and discards did not leave as error blocks");
    expect_inject(32'h0, "after the beat that took the bit");

    // Writes at varying phases under a store every two or three cycles, so that some of
    // them execute at the edge of a store
    source(2, spread(40, 3), '{0});
    wait_frames(1);
    errors_before = model.errors_out[0];
    for (int k = 0; k < ATTEMPTS; k++) begin
      wait_inject_settled();
      wait_cycles(k % 7);
      write(A_PERR_INJECT, 32'h400);
    end
    wait_inject_settled();
    stop_source(2);
    wait_queue_empty(2, 0);
    check(model.errors_out[0] == errors_before + ATTEMPTS,
          $sformatf("%0d writes under traffic marked %0d beats", ATTEMPTS, model.errors_out[0] - errors_before));
    expect_inject(32'h0, "after the writes under traffic");
    read_counters();

    // Bits pending at a core reset, and a write in the first pclk cycle after it
    stop_all_sources();
    wait_queue_empty(4, 3);
    write(A_PERR_INJECT, 32'h3F3F);
    expect_inject(32'h3F3F, "before the core reset");
    set_rst_n(1'b0);
    wait_cycles(10);
    set_rst_n(1'b1);
    write_status(A_PERR_INJECT, 32'h0404, err);
    check(err, "write in the first pclk cycle after a core reset not answered with pslverr");
    wait_cycles(60);
    expect_inject(32'h0, "after the core reset");
    set_region(2, 0, 0, 64);
    set_queue_enables(2, 6'b000001);
    write(A_PORT_EN, 32'b000100);
    errors_before = model.errors_out[0];
    source(2, spread(20, 6), '{0});
    swap_table(entries);
    wait_frames(2);
    stop_source(2);
    wait_queue_empty(2, 0);
    check(model.errors_out[0] == errors_before, "a beat stored after the core reset left as error blocks");
    read_counters();
  endtask

  task automatic bist_wait_done();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read(A_BIST_STATUS, value);
      polls++;
    end while (!value[16] && polls < 80);
    check(value[16] == 1'b1, "memory BIST did not finish");
    read(A_BIST_STATUS, value);
    read(A_BIST_CTRL, value);
  endtask

  // Memory BIST
  task automatic run_bist();
    table_t entries;
    logic [31:0] value;
    entries = add_client(empty_table(), spread(20, 0), 1, '{2});
    entries = add_client(entries, spread(20, 5), 3, '{0});
    set_region(1, 2, 0, 64);
    set_region(3, 0, 0, 64);
    set_queue_enables(1, 6'b000100);
    set_queue_enables(3, 6'b000001);
    load_table(entries);
    write(A_PORT_EN, 32'b001010);
    source(1, spread(30, 2), '{2});
    source(3, spread(30, 7), '{0});
    request_swap();
    wait_frames(2);
    expect_rejected_write(A_BIST_CTRL, 32'h1, "BIST start with ports enabled");

    // Queues hold beats, ports off
    stop_all_sources();
    wait_staging_empty(1);
    wait_staging_empty(3);
    write(A_PORT_EN, 32'h0);
    wait_cycles(20);
    read(queue_level_address(1, 2), value);
    check(model.level[1][2] > 0 && model.level[3][0] > 0, "queues are empty before BIST");

    write(A_BIST_CTRL, 32'h1);
    read(A_BIST_CTRL, value);
    expect_rejected_write(A_PORT_EN, 32'h1, "PORT_EN during BIST");
    expect_rejected_write(A_TABLE + 24, 32'h0, "table write during BIST");
    expect_rejected_write(A_QUEUE_EN + 4, 32'h0, "QUEUE_EN during BIST");
    expect_rejected_write(queue_region_address(1, 1), 32'h0, "QUEUE_REGION during BIST");
    expect_rejected_write(A_TABLE_CTRL, 32'h1, "TABLE_CTRL during BIST");
    expect_rejected_write(A_BIST_CTRL, 32'h1, "BIST start during BIST");
    bist_wait_done();
    expect_table_status(1'b0, 1'b0);
    read_levels(1);
    read_levels(3);
    read(A_TABLE + 24, value);

    // One stuck bit in slot-table bank 1
    xsw_macro_fault_pkg::stuck_instance = "u_bank1";
    xsw_macro_fault_pkg::stuck_address = 17;
    xsw_macro_fault_pkg::stuck_bit = 5;
    xsw_macro_fault_pkg::stuck_value = 1'b1;
    xsw_macro_fault_pkg::stuck_enable = 1'b1;
    model.bist_fail_expected = 14'(1 << 13);
    write(A_BIST_CTRL, 32'h1);
    bist_wait_done();
    xsw_macro_fault_pkg::stuck_enable = 1'b0;
    model.bist_fail_expected = '0;
    write(A_BIST_CTRL, 32'h1);
    bist_wait_done();

    // Traffic again, with no stale beat
    load_table(entries);
    write(A_PORT_EN, 32'b001010);
    request_swap();
    wait_frames(2);
    source(1, spread(20, 2), '{2});
    source(3, spread(20, 7), '{0});
    wait_frames(2);
    read_levels(1);
    read_counters();
  endtask

  // Jitter monitors
  task automatic run_monitors();
    table_t entries;
    int last;
    entries = add_client(empty_table(), spread(10, 0), 1, '{2});
    entries = add_client(entries, spread(20, 3), 5, '{0});
    set_region(1, 2, 0, 128);
    set_region(5, 0, 0, 64);
    set_queue_enables(1, 6'b000100);
    set_queue_enables(5, 6'b000001);
    last = model.nmon - 1;
    write(mon_address(0, 1), 32'd300);
    write(mon_address(0, 0), mon_cfg(1'b1, 1, 2));
    write(mon_address(1, 1), 32'd0);
    write(mon_address(1, 0), mon_cfg(1'b1, 1, 2));
    write(mon_address(2, 1), 32'd20);
    write(mon_address(2, 0), mon_cfg(1'b1, 5, 0));
    write(mon_address(3, 1), 32'd0);
    write(mon_address(3, 0), mon_cfg(1'b0, 1, 2));
    write(mon_address(11, 1), 32'd1000);
    write(mon_address(11, 0), mon_cfg(1'b1, 5, 0));
    write(mon_address(last, 1), 32'd50);
    write(mon_address(last, 0), mon_cfg(1'b1, 1, 2));
    load_table(entries);
    write(A_PORT_EN, 32'b100010);
    source(1, spread(20, 5), '{2});
    source(5, spread(20, 7), '{0});
    request_swap();
    wait_frames(2);
    source(1, spread(10, 5), '{2});
    wait_frames(2);
    read_monitors(0, 3);
    read_monitors(11, 11);
    read_monitors(last, last);
    check(model.count_lo[1] > 0 && model.max_lo[0] > 0, "monitors saw no beats");

    // Reassigned and rebounded while counting
    write(mon_address(2, 0), mon_cfg(1'b1, 1, 2));
    write(mon_address(0, 1), 32'd100);
    wait_frames(2);
    read_monitors(0, 2);

    // Cleared by writes, and disabled
    write(mon_address(1, 2), 32'h0);
    write(mon_address(1, 3), 32'h0);
    read_monitors(1, 1);
    write(mon_address(11, 0), mon_cfg(1'b0, 5, 0));
    wait_frames(1);
    read_monitors(0, 3);
    read_monitors(11, 11);
    read_monitors(last, last);
  endtask

  task automatic read_regions();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < PORTS; d++)
        read(queue_region_address(p, d), value);
  endtask

  // Every queue, every monitor and every parity path, a core reset shorter than a pclk period,
  // then generated beats under light load
  task automatic run_mesh();
    logic [31:0] value;
    bit err;
    int steady_waits;
    longint idles;
    longint errors;

    // Regions of distinct sizes, placed at another offset on each port
    for (int p = 0; p < PORTS; p++) begin
      int base;
      base = 43 * p;
      for (int d = 0; d < PORTS; d++) begin
        set_region(p, d, base % 256, 20 + 6 * d + p);
        base += 20 + 6 * d + p;
      end
    end
    read_regions();
    for (int p = 0; p < PORTS; p++)
      set_queue_enables(p, 6'h3F);

    // Monitor m watches queue (m mod 6, m mod 6 + 1) or, from monitor 6 on, (m mod 6, m mod 6 + 3)
    for (int m = 0; m < 12; m++) begin
      int i;
      i = m % PORTS;
      write(mon_address(m, 1), 32'(8 * i));
      write(mon_address(m, 0), mon_cfg(1'b1, i, (i + (m < 6 ? 1 : 3)) % PORTS));
    end

    load_table(mesh_table());
    write(A_PORT_EN, 32'h3F);
    for (int p = 0; p < PORTS; p++)
      source(p, spread(30, 3 * p + 1), '{0, 1, 2, 3, 4, 5});
    request_swap();
    wait_frames(8);
    for (int p = 0; p < PORTS; p++)
      read_levels(p);
    read_counters();
    read_monitors(0, 11);
    for (int m = 0; m < 12; m++)
      check(model.max_lo[m] > 0 && model.count_lo[m] > 0,
            $sformatf("monitor %0d saw no beat above its bound", m));

    // One injected beat on every port
    stop_all_sources();
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++)
      wait_staging_empty(p);
    write(A_PERR_INJECT, 32'h3F);
    read(A_PERR_INJECT, value);
    for (int p = 0; p < PORTS; p++)
      src_on[p] = 1'b1;
    wait_frames(3);
    read(A_PERR_INJECT, value);
    read_counters();
    read_monitors(0, 11);
    for (int p = 0; p < PORTS; p++)
      check(model.perr_lo[p] == 1, $sformatf("ingress %0d: %0d parity errors counted, expected 1",
                                              p, model.perr_lo[p]));

    // One clk cycle of rst_n low under an open read. It falls within 2 ns of the pclk edge that
    // samples psel, so the synchronized core reset is over before the next pclk edge and only
    // the bridge's catch flops can see it.
    fork
      read_status(A_ID, value, err);
      begin
        @(posedge apb_psel);
        set_rst_n(1'b0);
        set_rst_n(1'b1);
      end
    join
    check(err && value == 0, "read across a one-cycle core reset not answered with pslverr");
    stop_all_sources();
    wait_cycles(60);
    read(A_ID, value);
    read_monitors(0, 11);
    for (int m = 0; m < 12; m++) begin
      read(mon_address(m, 0), value);
      read(mon_address(m, 1), value);
    end
    read_regions();
    for (int p = 0; p < PORTS; p++)
      read_levels(p);
    read_counters();
    expect_table_status(1'b0, 1'b0);

    // An access set up before presetn rises is taken no earlier than the fourth pclk edge after
    // the synchronized release, the sixth after the pin, so it waits at least five edges longer
    // than one taken at its first edge. The bridge is left idle first, so that the reference
    // read does not wait for the end of the previous handshake.
    wait_cycles(50);
    read(A_ID, value);
    steady_waits = apb_waits;
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    #25.0;
    fork
      read(A_ID, value);
      begin
        @(posedge apb_psel);
        #0.5;
        presetn = 1'b1;
      end
    join
    $display("ID read: %0d wait states, %0d when set up as presetn rises", steady_waits, apb_waits);
    check(apb_waits >= steady_waits + 5,
          $sformatf("access set up as presetn rises ended after %0d wait states, expected at least %0d",
                    apb_waits, steady_waits + 5));
    read(A_PORT_EN, value);

    // Idle and error beats under light load: every queue, beats at a third of the ingress rate,
    // and the next beat of every buffer marked on both parity bits. The macro kept the mesh
    // table through the core reset, so a swap alone brings it back.
    for (int p = 0; p < PORTS; p++) begin
      for (int d = 0; d < PORTS; d++)
        set_region(p, d, 40 * d, 40);
      set_queue_enables(p, 6'h3F);
    end
    load_table(mesh_table());
    write(A_PORT_EN, 32'h3F);
    write(A_PERR_INJECT, 32'h3F3F);
    for (int e = 0; e < PORTS; e++) begin
      idle_beats_seen[e] = 0;
      error_beats_seen[e] = 0;
    end
    for (int p = 0; p < PORTS; p++)
      source(p, spread(13, 3 * p + 1), '{0, 1, 2, 3, 4, 5});
    request_swap();
    wait_frames(4);
    read(A_PERR_INJECT, value);
    read_counters();
    idles = 0;
    errors = 0;
    for (int e = 0; e < PORTS; e++) begin
      check(idle_beats_seen[e] > 0, $sformatf("egr%0d carried no idle beat", e));
      idles += idle_beats_seen[e];
      errors += error_beats_seen[e];
    end
    check(errors == PORTS, $sformatf("%0d error beats left the switch, expected one from each buffer", errors));
    $display("generated beats at the pins: %0d idle, %0d error", idles, errors);
  endtask

  // Core reset releases swept in clk steps against a write set up at a fixed pclk edge
  task automatic run_bridge_race();
    logic [31:0] value;
    bit err;
    bit read_err;
    int taken;
    int rejected;
    taken = 0;
    rejected = 0;
    for (int step = 0; step < 90; step++) begin
      logic [31:0] data;
      data = 32'h100 + step;

      // The release moves from about 5 ns to 87 ns after the first pclk edge and the write's
      // setup phase starts at 81 ns, so for about ten steps the bridge's reset status rises
      // at the launch edge of a write whose setup phase saw it low.
      @(posedge pclk);
      fork
        begin
          set_rst_n(1'b0);
          wait_cycles(4 + step);
          set_rst_n(1'b1);
        end
        begin
          repeat (7) @(posedge pclk);
          write_status(mon_address(1, 1), data, err);
        end
      join

      // MON_BOUND[1] is zero after the core reset
      wait_cycles(100);
      read_status(mon_address(1, 1), value, read_err);
      check(!read_err, $sformatf("step %0d: read of MON_BOUND[1] answered with pslverr", step));
      if (err) begin
        rejected++;
        check(value == 0, $sformatf("step %0d: write of %h answered with pslverr, yet MON_BOUND[1] reads %h",
                                    step, data, value));
      end else begin
        taken++;
        check(value == data, $sformatf("step %0d: write of %h taken, yet MON_BOUND[1] reads %h",
                                       step, data, value));
      end
    end
    $display("writes around a core reset release: %0d taken, %0d answered with pslverr", taken, rejected);
    check(taken > 0 && rejected > 0, "the sweep did not cross from taken to rejected writes");
  endtask

  // Drop status
  // Destination of a dropped beat: 6, 7 or the disabled queue (p, p+3)
  function automatic int drop_dest(int p, int reason);
    return reason == 0 ? 6 : reason == 1 ? 7 : (p + 3) % PORTS;
  endfunction

  function automatic string drop_reason(int reason);
    return reason == 0 ? "destination 6" : reason == 1 ? "destination 7" : "a disabled queue";
  endfunction

  task automatic wait_edge(longint n);
    while (edge_count < n)
      @(negedge clk);
  endtask

  // Port p presents one beat, sampled at edge n
  task automatic arm_beat(int p, int dest, longint n);
    pattern_t single;
    for (int s = 0; s < SLOTS; s++)
      single[s] = s == model.slot_in_cycle(n);
    src_turn[p] = 0;
    source(p, single, '{dest});
  endtask

  task automatic send_single(int ports[$], int dests[$]);
    longint n;
    n = edge_count + 3;
    foreach (ports[k])
      arm_beat(ports[k], dests[k], n);
    wait_edge(n);
    foreach (ports[k])
      stop_source(ports[k]);
    wait_cycles(4);
  endtask

  // Every port presents in the given slots of one frame, toward queue (p, p + offset) in turn
  task automatic frame_burst(int slots[$], int offsets[$]);
    pattern_t flags;
    for (int s = 0; s < SLOTS; s++)
      flags[s] = 1'b0;
    foreach (slots[k])
      flags[slots[k]] = 1'b1;
    wait_slot(8, 16);
    for (int p = 0; p < PORTS; p++) begin
      int dests[$];
      dests.delete();
      foreach (offsets[k])
        dests.push_back((p + offsets[k]) % PORTS);
      src_turn[p] = 0;
      source(p, flags, dests);
    end
    wait_slot(34, 40);
    stop_all_sources();
    for (int p = 0; p < PORTS; p++)
      wait_staging_empty(p);
  endtask

  task automatic expect_drop_status(logic [31:0] expected, string when);
    logic [31:0] value;
    read(A_DROP_STATUS, value);
    check(value == expected, $sformatf("DROP_STATUS reads %h %s, expected %h", value, when, expected));
  endtask

  // clk edges seen at the first pclk edge of the access phase
  task automatic launch_edge(output longint count);
    @(posedge apb_penable);
    @(posedge pclk);
    count = edge_count;
  endtask

  // The pins do not show the edge that executes a DROP_STATUS write, but every write takes the
  // same number of clk edges after the launch, so we measure it on a PORT_EN write that drops
  // the ready of a spare port. Both writes start at an idle bridge.
  task automatic write_latency(int spare, output longint latency);
    longint launch;
    wait_cycles(40);
    fork
      write(A_PORT_EN, 32'h3F & ~(32'h1 << spare));
      begin
        launch_edge(launch);
        while (ing_ready[spare])
          @(negedge clk);
        latency = edge_count - launch;
      end
    join
  endtask

  // Drops set at the executing edge of a clear (port), one edge before it (port + 1) and one
  // edge after it (port + 2)
  task automatic clear_race(int port, int reason, output longint latency);
    int earlier;
    int later;
    longint launch;
    longint executed;
    logic [31:0] value;
    earlier = (port + 1) % PORTS;
    later = (port + 2) % PORTS;
    write_latency((port + 3) % PORTS, latency);
    wait_cycles(40);
    fork
      write(A_DROP_STATUS, 32'h003F_0000);
      begin
        launch_edge(launch);
        executed = launch + latency;
        check(executed - 3 > edge_count + 1,
              $sformatf("clear executes %0d edges after its launch, too early to place the drops", latency));
        arm_beat(earlier, drop_dest(earlier, reason), executed - 3);
        arm_beat(port, drop_dest(port, reason), executed - 2);
        arm_beat(later, drop_dest(later, reason), executed - 1);
        wait_edge(executed);
        stop_source(earlier);
        stop_source(port);
        stop_source(later);
      end
    join
    wait_cycles(4);
    read(A_DROP_STATUS, value);
    check(value[16 + port],
          $sformatf("DROP_STATUS reads %h: the drop at port %0d lost to the clear that executed at the same edge",
                    value, port));
    check(value == (32'h1 << (16 + port) | 32'h1 << (16 + later)),
          $sformatf("DROP_STATUS reads %h after a clear placed between drops of ports %0d, %0d and %0d, expected %h",
                    value, earlier, port, later, 32'h1 << (16 + port) | 32'h1 << (16 + later)));
    write(A_PORT_EN, 32'h3F);
  endtask

  // Core resets that cut an access
  // Times of an access at an idle bridge, from the pclk edge that samples its setup phase (P0)
  task automatic access_times(bit write_access, int address, logic [31:0] data,
                              output real setup, output real ready, output real finish);
    realtime psel_at;
    realtime sampled_at;
    realtime ready_at;
    logic [31:0] value;
    bit err;
    wait_cycles(40);
    fork
      apb_access(write_access, address, data, value, err);
      begin
        @(posedge apb_psel);
        psel_at = $realtime;
        @(posedge pclk);
        sampled_at = $realtime;
        @(posedge apb_pready);
        ready_at = $realtime;
      end
    join
    setup = psel_at - sampled_at;
    ready = ready_at - sampled_at;
    finish = ready + pclk_period_ns;
  endtask

  // Cut points every 2 ns over the access, placed off the pclk edges of a 9.95 ns period
  function automatic void cut_points(real setup, real finish, ref real points[$]);
    points.delete();
    for (real at = -7.9; at < finish - 0.3; at += 2.0)
      if (at > setup + 0.5)
        points.push_back(at);
  endfunction

  // One access with rst_n falling at a time from P0, held for a number of clk cycles
  task automatic cut_access(bit write_access, int address, logic [31:0] data, real at, real setup,
                            int length, output logic [31:0] rdata, output bit err, output bit answered);
    wait_cycles(40);
    fork
      apb_access(write_access, address, data, rdata, err);
      begin
        @(posedge apb_psel);
        #(at - setup);
        answered = pready_seen;
        rst_n = 1'b0;
        model.reset_pin(1'b0);
        wait_cycles(length);
        set_rst_n(1'b1);
      end
    join
    wait_cycles(60);
  endtask

  task automatic judge_cut(string what, real at, int length, bit answered, bit err,
                           logic [31:0] value, logic [31:0] answer);
    string cut;
    cut = $sformatf("%s cut %.2f ns after P0 by a core reset of %.1f ns", what, at, length * period_ns);
    $display("%s: pslverr %b, data %h, %s pready", cut, err, value, answered ? "after" : "before");
    if (answered) begin
      check(!err && value == answer,
            $sformatf("%s after pready: answered with pslverr %b and %h, expected no pslverr and %h",
                      cut, err, value, answer));
    end else begin
      check(err, $sformatf("%s before pready: not answered with pslverr", cut));
      check(value == 0, $sformatf("%s before pready: returned %h", cut, value));
    end
  endtask

  task automatic run_read_cut();
    real setup;
    real ready;
    real finish;
    real points[$];
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] entry;
    bit err;
    bit answered;
    int reads_before;
    int reads_after;
    int long_before;
    int write_before;
    int write_after;

    // A pclk of 9.95 ns, as in the system that showed the fault. The ports stay disabled,
    // because these resets fall at any point of a clk period.
    pclk_period_ns = 9.95;
    wait_cycles(40);
    reads_before = 0;
    reads_after = 0;

    // DROP_STATUS reads with bits 21:16 set, under resets of 2 and 12 clk cycles in turn. Three
    // more fall within a clk period of the edge that raises pready.
    access_times(1'b0, A_DROP_STATUS, '0, setup, ready, finish);
    cut_points(setup, finish, points);
    points.push_back(ready - 0.75);
    points.push_back(ready - 0.45);
    points.push_back(ready - 0.15);
    foreach (points[k]) begin
      write(A_PORT_EN, 32'h3F);
      send_single('{0, 1, 2, 3, 4, 5}, '{6, 7, 6, 7, 6, 7});
      write(A_PORT_EN, 32'h0);
      expect_drop_status(32'h003F_0000, "before a read cut by a core reset");
      cut_access(1'b0, A_DROP_STATUS, '0, points[k], setup, k % 2 == 0 ? 2 : 12, value, err, answered);
      judge_cut("DROP_STATUS read", points[k], k % 2 == 0 ? 2 : 12, answered, err, value, 32'h003F_0000);
      if (answered)
        reads_after++;
      else
        reads_before++;
    end
    expect_drop_status(32'h0, "after the core resets");

    // ID reads under resets of 40 clk cycles and, at every fourth point, of 5 us
    long_before = 0;
    access_times(1'b0, A_ID, '0, setup, ready, finish);
    cut_points(setup, finish, points);
    foreach (points[k])
      for (int hold = 0; hold < (k % 4 == 0 ? 2 : 1); hold++) begin
        int length;
        length = hold == 0 ? 40 : 5470;
        cut_access(1'b0, A_ID, '0, points[k], setup, length, value, err, answered);
        judge_cut("ID read", points[k], length, answered, err, value, ID_VALUE);
        if (answered) begin
          reads_after++;
        end else begin
          reads_before++;
          long_before += hold;
        end
      end

    // TABLE_HI[7] writes under resets of 28 clk cycles. The macro keeps the entry through the
    // reset, so it must read back as written once pready has risen, and as written or as
    // before when the reset came first.
    write(A_TABLE + 8 * 7, 32'h0000_7000);
    access_times(1'b1, A_TABLE + 8 * 7 + 4, 32'h0000_7001, setup, ready, finish);
    cut_points(setup, finish, points);
    read(A_TABLE + 8 * 7, low);
    read(A_TABLE + 8 * 7 + 4, high);
    entry = {high, low};
    write_before = 0;
    write_after = 0;
    foreach (points[k]) begin
      logic [63:0] written;
      written = {32'h0001_0000 + 32'(k), 32'h0000_0100 + 32'(k)};
      write(A_TABLE + 8 * 7, written[31:0]);
      cut_access(1'b1, A_TABLE + 8 * 7 + 4, written[63:32], points[k], setup, 28, value, err, answered);
      judge_cut("TABLE_HI[7] write", points[k], 28, answered, err, '0, '0);
      read(A_TABLE + 8 * 7, low);
      read(A_TABLE + 8 * 7 + 4, high);
      if (answered) begin
        write_after++;
        check({high, low} == written,
              $sformatf("TABLE_HI[7] write cut %.2f ns after P0, after pready: entry 7 reads %h, expected %h",
                        points[k], {high, low}, written));
      end else begin
        write_before++;
        check({high, low} == written || {high, low} == entry,
              $sformatf("TABLE_HI[7] write cut %.2f ns after P0, before pready: entry 7 reads %h, expected %h or %h",
                        points[k], {high, low}, entry, written));
      end
      entry = {high, low};
    end

    $display("core resets before pready: %0d on reads (%0d of 5 us) and %0d on writes; after pready: %0d and %0d",
             reads_before, long_before, write_before, reads_after, write_after);
    check(reads_before > 0 && reads_after > 0 && long_before > 0 && write_before > 0 && write_after > 0,
          "the cut points did not reach both sides of the pready edge");
    pclk_period_ns = 10.0;
  endtask

  // The overflow run's sequence, then the drop status checks from a core reset
  task automatic run_overflow_then_drop_status();
    run_overflow();
    stop_all_sources();
    wait_cycles(60);
    set_rst_n(1'b0);
    wait_cycles(10);
    set_rst_n(1'b1);
    // The bridge needs two pclk edges to learn that the core left reset
    wait_cycles(60);
    run_drop_status();
  endtask

  task automatic run_drop_status();
    table_t hold;
    logic [31:0] status;
    logic [31:0] value;
    bit err;
    longint latency;
    longint first_latency;
    int rejected;

    read(A_ID, value);
    check(value == 32'h5853_5720, $sformatf("ID reads %h, expected 5853_5720", value));

    // BIST first, so that the table needs only its granting entries
    write(A_BIST_CTRL, 32'h1);
    bist_wait_done();

    // Queue (p, p+1) holds 16 beats and (p, p+2) one, and no slot reads either
    for (int p = 0; p < PORTS; p++) begin
      set_region(p, (p + 1) % PORTS, 0, 16);
      set_region(p, (p + 2) % PORTS, 32, 1);
      set_queue_enables(p, 6'(1 << ((p + 1) % PORTS)) | 6'(1 << ((p + 2) % PORTS)));
    end
    write(A_PORT_EN, 32'h3F);

    // Slots 20 to 31 read every buffer, so nothing is stored in phases 24 to 35
    hold = empty_table();
    for (int s = 20; s < 32; s++)
      for (int e = 0; e < PORTS; e++)
        hold[s] = make_grant(hold[s], e, e);
    model.expect_illegal_table = 1'b1;
    swap_table(hold);
    model.expect_illegal_table = 1'b0;
    status = '0;

    // Region full alone
    frame_burst('{24, 26}, '{2, 2});
    status[13:8] = 6'h3F;
    expect_drop_status(status, "after full-region drops");

    // Staging FIFO full alone
    frame_burst('{24, 26, 28, 30, 32}, '{1, 1, 1, 1, 1});
    status[5:0] = 6'h3F;
    expect_drop_status(status, "after overflow drops");

    // One beat both
    frame_burst('{24, 26, 28, 30, 32}, '{1, 1, 1, 1, 2});
    expect_drop_status(status, "after drops for a full FIFO and a full region at once");
    read_counters();

    // Each reason on each port, the bit cleared alone in between
    for (int p = 0; p < PORTS; p++)
      for (int reason = 0; reason < 3; reason++) begin
        send_single('{p}, '{drop_dest(p, reason)});
        status[16 + p] = 1'b1;
        expect_drop_status(status, $sformatf("after a drop for %s at port %0d", drop_reason(reason), p));
        if (reason < 2) begin
          write(A_DROP_STATUS, 32'h1 << (16 + p));
          status[16 + p] = 1'b0;
          expect_drop_status(status, $sformatf("after a write of one to bit %0d", 16 + p));
        end
      end
    read_counters();

    // Unused bits, then bits 5:0 and 13:8 alone
    write(A_DROP_STATUS, 32'hFFC0_C0C0);
    expect_drop_status(status, "after a write to its unused bits");
    write(A_DROP_STATUS, 32'h3F3F);
    status[13:0] = '0;
    expect_drop_status(status, "after clearing bits 5:0 and 13:8");

    // A drop at the edge that executes the clear keeps its bit
    for (int port = 0; port < PORTS; port++) begin
      clear_race(port, port % 3, latency);
      if (port == 0) begin
        first_latency = latency;
        $display("DROP_STATUS clear executed %0d clk edges after the launch edge", latency);
      end
      check(latency == first_latency,
            $sformatf("a write executed %0d clk edges after its launch, the first one %0d", latency, first_latency));
    end

    // Core reset under traffic, then reads from the first pclk cycle after the release
    for (int p = 0; p < PORTS; p++)
      source(p, spread(40, 5 * p), '{6, (p + 1) % PORTS, 7, (p + 3) % PORTS});
    wait_frames(1);
    read(A_DROP_STATUS, value);
    check(value[21:16] == 6'h3F, $sformatf("DROP_STATUS reads %h under traffic, expected bits 21:16 set", value));
    set_rst_n(1'b0);
    wait_cycles(10);
    set_rst_n(1'b1);
    rejected = 0;
    do begin
      read_status(A_DROP_STATUS, value, err);
      if (err)
        rejected++;
    end while (err && rejected < 20);
    check(!err && value == 0,
          $sformatf("first DROP_STATUS read taken after a core reset returned %h, expected 0", value));
    $display("DROP_STATUS after a core reset: %0d reads answered with pslverr, then %h", rejected, value);
    stop_all_sources();
    wait_cycles(60);


    read(A_ID, value);
    check(value == 32'h5853_5720, $sformatf("ID reads %h after the core reset, expected 5853_5720", value));
    read_counters();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new;
    fork
      cycle_loop();
    join_none
    bring_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "two_port": run_two_port();
      "resets": run_resets();
      "swap": run_swap();
      "queues": run_queues();
      "overflow": run_overflow();
      "parity_inject": run_parity_inject();
      "bist": run_bist();
      "monitors": run_monitors();
      "mesh": run_mesh();
      "bridge_race": begin
        run_bridge_race();
        run_read_cut();
      end
      "drop_status": run_overflow_then_drop_status();
      "read_cut": run_read_cut();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_cycles(10);
    flush_model_errors();
    $display("run %s: %0d edges, %0d mismatches", test_name, edge_count, error_count);
    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
