// Register file in the core domain and the core half of the APB crossing. The synchronized
// request starts one access, whose address, data and direction are the bridge's held flops,
// and ack rises with its error bit and read data, which stay stable until the request falls.
// The rejection is decided and registered one edge before the access executes, which keeps
// the decode of the held address apart from the strobes. A request that is already high when
// the core leaves reset, or that rises before the bridge has shown that it saw the reset, is
// answered with an error and not executed.
module xsw_regs #(
  parameter int NMON = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Bridge
  input  logic                bridge_ready,
  input  logic                req,
  // Byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]         req_wdata,
  input  logic                req_write,
  output logic                ack,
  output logic [31:0]         ack_rdata,
  output logic                ack_err,

  // Ports and queues
  output logic [5:0]          port_enable,
  output logic [35:0]         queue_enable,
  output logic [36*8-1:0]     region_base,
  output logic [36*9-1:0]     region_size,
  output logic [35:0]         queue_flush,
  output logic                inject_write,
  output logic [5:0]          inject_value,
  output logic [5:0]          sideband_inject_value,
  input  logic [5:0]          inject,
  input  logic [5:0]          sideband_inject,
  input  logic [5:0]          drop,
  input  logic [5:0]          drop_overflow,
  input  logic [5:0]          drop_full,
  input  logic [5:0]          parity_error,
  input  logic [36*9-1:0]     level,
  input  logic                datapath_idle,

  // Slot table
  output logic                swap_request,
  output logic                host_write,
  output logic                host_read,
  output logic [6:0]          host_index,
  output logic [63:0]         host_wdata,
  input  logic [63:0]         host_rdata,
  input  logic                swap_pending,
  input  logic                table_valid,
  input  logic                active_bank,
  input  logic [16:0]         cycle,

  // Memory BIST
  output logic                bist_start,
  input  logic                bist_busy,
  input  logic                bist_done,
  input  logic [13:0]         bist_fail,

  // Jitter monitors
  output logic [NMON-1:0]     monitor_write,
  output logic [1:0]          monitor_reg,
  output logic [16:0]         monitor_data,
  input  logic [NMON*9-1:0]   monitor_cfg,
  input  logic [NMON*17-1:0]  monitor_bound,
  input  logic [NMON*17-1:0]  monitor_max,
  input  logic [NMON*16-1:0]  monitor_violations
);

  // ID: 31:8 the constant 0x585357, 7:4 the base revision of this RTL, 3:0 the metal
  // revision from the tie cells of xsw_revision
  localparam logic [23:0] ID_CONSTANT = 24'h58_5357;
  localparam logic [3:0]  BASE_REVISION = 4'h2;
  localparam int MONITOR_WORDS = 4 * NMON;
  // MON_CFG: 8 enable, 5:3 egress, 2:0 ingress
  localparam logic [8:0] MONITOR_CFG_FIELDS = 9'h13F;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    EXECUTE,
    TABLE_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        bridge_ready_sync;
  logic        bridge_saw_reset;
  logic [1:0]  settle_q;
  logic        armed;
  logic        stale;
  logic        execute;
  logic        write;
  logic        load_response;
  logic [31:0] response_rdata;
  logic        response_err;
  logic        response_gclk;

  logic [9:0]  word;
  logic        is_id;
  logic        is_port_enable;
  logic        is_table_ctrl;
  logic        is_table_status;
  logic        is_cycle;
  logic        is_inject;
  logic        is_drop_status;
  logic        is_perr_status;
  logic        is_bist_ctrl;
  logic        is_bist_status;
  logic [5:0]  is_queue_enable;
  logic [5:0]  is_drop_count;
  logic [5:0]  is_perr_count;
  logic [35:0] is_region;
  logic [35:0] is_level;
  logic        is_monitor;
  logic        is_table;
  logic        mapped;
  logic        read_only;
  logic        locked_in_bist;
  logic        region_refused;
  logic        bist_refused;
  logic        reject;
  logic        reject_q;
  logic        table_access;
  logic [31:0] read_value;

  logic        config_gclk;
  logic        staging_gclk;
  logic        flush_gclk;
  logic        status_gclk;
  logic [31:0] staged_low;
  logic [35:0] flush_d;
  logic [5:0]  overflow_status;
  logic [5:0]  full_status;
  logic [5:0]  perr_status;
  logic [5:0]  dest_status;
  logic [15:0] drop_count [6];
  logic [15:0] perr_count [6];

  // Request synchronizer
  xsw_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_sync)
  );

  // The bridge's view of the core reset. Its synchronizer resets high, so only a low that the
  // bridge really shows after this reset counts as seen.
  xsw_sync #(
    .RESET_VALUE(1'b1)
  ) u_bridge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bridge_ready),
    .q    (bridge_ready_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      bridge_saw_reset <= 1'b0;
    else if (!bridge_ready_sync)
      bridge_saw_reset <= 1'b1;
  end

  // The synchronizer shows the live request two edges after reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_q <= '0;
    else
      settle_q <= {settle_q[0], 1'b1};
  end

  // Access sequence
  assign stale = state == IDLE && settle_q[1] && req_sync && !armed;
  assign execute = state == EXECUTE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          // Armed once the bridge has seen this reset and its end, with no request raised
          if (settle_q[1] && !req_sync && bridge_saw_reset && bridge_ready_sync)
            armed <= 1'b1;
          if (stale) begin
            state <= RESPOND;
            ack <= 1'b1;
          end else if (settle_q[1] && req_sync) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (table_access) begin
            state <= TABLE_WAIT;
          end else begin
            state <= RESPOND;
            ack <= 1'b1;
          end
        end

        TABLE_WAIT: begin
          state <= RESPOND;
          ack <= 1'b1;
        end

        RESPOND: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          ack <= 1'b0;
        end
      endcase
    end
  end

  // Address decode
  assign word = req_addr[11:2];
  assign is_id = word == 10'h000;
  assign is_port_enable = word == 10'h001;
  assign is_table_ctrl = word == 10'h002;
  assign is_table_status = word == 10'h003;
  assign is_cycle = word == 10'h004;
  assign is_inject = word == 10'h005;
  assign is_drop_status = word == 10'h006;
  assign is_perr_status = word == 10'h007;
  assign is_bist_ctrl = word == 10'h008;
  assign is_bist_status = word == 10'h009;

  always_comb begin
    for (int port = 0; port < 6; port++) begin
      is_queue_enable[port] = word == 10'h010 + 10'(port);
      is_drop_count[port] = word == 10'h018 + 10'(port);
      is_perr_count[port] = word == 10'h020 + 10'(port);
    end
    for (int queue = 0; queue < 36; queue++) begin
      is_region[queue] = word == 10'h040 + 10'(queue);
      is_level[queue] = word == 10'h080 + 10'(queue);
    end
  end

  assign is_monitor = word >= 10'h0C0 && word < 10'h0C0 + 10'(MONITOR_WORDS);
  assign is_table = word[9:8] == 2'b10;

  assign mapped = is_id || is_port_enable || is_table_ctrl || is_table_status || is_cycle
                  || is_inject || is_drop_status || is_perr_status || is_bist_ctrl
                  || is_bist_status || |is_queue_enable || |is_drop_count || |is_perr_count
                  || |is_region || |is_level || is_monitor || is_table;

  // Rejections
  assign read_only = is_id || is_table_status || is_cycle || is_bist_status || |is_level;
  assign locked_in_bist = is_port_enable || |is_queue_enable || |is_region || is_table_ctrl
                          || is_table;

  // A size above 256 has no meaning and is refused like a write to an enabled queue
  assign region_refused = |(is_region & queue_enable) || req_wdata[16:8] > 9'd256;
  assign bist_refused = req_wdata[0] && (bist_busy || port_enable != '0 || !datapath_idle);

  always_comb begin
    if (!mapped)
      reject = 1'b1;
    else if (!req_write)
      reject = 1'b0;
    else
      reject = read_only
               || (bist_busy && locked_in_bist)
               || (|is_region && region_refused)
               || (is_table && swap_pending)
               || (is_bist_ctrl && bist_refused);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reject_q <= 1'b0;
    else if (state == CHECK)
      reject_q <= reject;
  end

  assign write = execute && req_write && !reject_q;

  // Table reads take one more edge through the shadow bank. They return zero during BIST,
  // when the banks belong to the test.
  assign table_access = execute && !req_write && is_table && !bist_busy;
  assign host_read = table_access;
  assign host_write = write && is_table && word[0];
  assign host_index = word[7:1];
  assign host_wdata = {req_wdata, staged_low};

  assign swap_request = write && is_table_ctrl && req_wdata[0];
  assign bist_start = write && is_bist_ctrl && req_wdata[0];
  assign inject_write = write && is_inject;
  assign inject_value = req_wdata[5:0];
  assign sideband_inject_value = req_wdata[13:8];

  // Monitor writes
  always_comb begin
    for (int monitor = 0; monitor < NMON; monitor++)
      monitor_write[monitor] = write && is_monitor && word[9:2] == 8'h30 + 8'(monitor);
  end

  assign monitor_reg = word[1:0];
  assign monitor_data = req_wdata[16:0];

  // Ports, queues and regions
  xsw_clock_gate u_config_gate (
    .clk    (clk),
    .en     ((write && (is_port_enable || |is_queue_enable)) || !rst_n),
    .scan_en(scan_en),
    .gclk   (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (!rst_n) begin
      port_enable <= '0;
      queue_enable <= '0;
    end else begin
      if (is_port_enable)
        port_enable <= req_wdata[5:0];
      for (int port = 0; port < 6; port++) begin
        if (is_queue_enable[port])
          queue_enable[6*port +: 6] <= req_wdata[5:0];
      end
    end
  end

  for (genvar port = 0; port < 6; port++) begin : g_region
    logic        region_gclk;
    logic [47:0] base_q;
    logic [53:0] size_q;

    xsw_clock_gate u_gate (
      .clk    (clk),
      .en     ((write && |is_region[6*port +: 6]) || !rst_n),
      .scan_en(scan_en),
      .gclk   (region_gclk)
    );

    always_ff @(posedge region_gclk) begin
      for (int queue = 0; queue < 6; queue++) begin
        if (!rst_n) begin
          base_q[8*queue +: 8] <= '0;
          size_q[9*queue +: 9] <= '0;
        end else if (is_region[6*port+queue]) begin
          base_q[8*queue +: 8] <= req_wdata[7:0];
          size_q[9*queue +: 9] <= req_wdata[16:8];
        end
      end
    end

    assign region_base[48*port +: 48] = base_q;
    assign region_size[54*port +: 54] = size_q;
  end

  // Queue flushes
  // Clearing an enable bit, a region write and a BIST start each empty their queues
  always_comb begin
    for (int queue = 0; queue < 36; queue++) begin
      flush_d[queue] = bist_start
                       || (write && is_queue_enable[queue / 6] && !req_wdata[queue % 6])
                       || (write && is_region[queue]);
    end
  end

  xsw_clock_gate u_flush_gate (
    .clk    (clk),
    .en     (execute || |queue_flush || !rst_n),
    .scan_en(scan_en),
    .gclk   (flush_gclk)
  );

  always_ff @(posedge flush_gclk) begin
    if (!rst_n)
      queue_flush <= '0;
    else
      queue_flush <= flush_d;
  end

  // Low word of the next table write
  xsw_clock_gate u_staging_gate (
    .clk    (clk),
    .en     ((write && is_table && !word[0]) || !rst_n),
    .scan_en(scan_en),
    .gclk   (staging_gclk)
  );

  always_ff @(posedge staging_gclk) begin
    if (!rst_n)
      staged_low <= '0;
    else
      staged_low <= req_wdata;
  end

  // Sticky status
  // A new event wins over a write-one-to-clear in the same cycle, so no event is lost.
  xsw_clock_gate u_status_gate (
    .clk    (clk),
    .en     (|drop_overflow || |drop_full || |parity_error || write || !rst_n),
    .scan_en(scan_en),
    .gclk   (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    if (!rst_n) begin
      overflow_status <= '0;
      full_status <= '0;
      perr_status <= '0;
    end else begin
      overflow_status <= drop_overflow
                         | (overflow_status & ~({6{write && is_drop_status}} & req_wdata[5:0]));
      full_status <= drop_full
                     | (full_status & ~({6{write && is_drop_status}} & req_wdata[13:8]));
      perr_status <= parity_error
                     | (perr_status & ~({6{write && is_perr_status}} & req_wdata[5:0]));
    end
  end

  // Drops for an illegal destination (6 or 7) or a disabled queue, bits 21:16. The buffer's
  // drop flag without its overflow and full-region flags gives exactly this reason, since both
  // of those require an open queue. The status clock gate's enable has no drop, so these bits
  // have their own ungated block; a new event wins over a clearing write in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dest_status <= '0;
    else
      dest_status <= (drop & ~drop_overflow & ~drop_full)
                     | (dest_status & ~({6{write && is_drop_status}} & req_wdata[21:16]));
  end

  // Drop and parity counters
  // A clearing write wins over an increment in the same cycle.
  for (genvar port = 0; port < 6; port++) begin : g_counter
    logic        drop_clear;
    logic        perr_clear;
    logic        drop_gclk;
    logic        perr_gclk;
    logic [15:0] drop_q;
    logic [15:0] perr_q;

    assign drop_clear = write && is_drop_count[port];
    assign perr_clear = write && is_perr_count[port];

    xsw_clock_gate u_drop_gate (
      .clk    (clk),
      .en     (drop[port] || drop_clear || !rst_n),
      .scan_en(scan_en),
      .gclk   (drop_gclk)
    );

    always_ff @(posedge drop_gclk) begin
      if (!rst_n || drop_clear)
        drop_q <= '0;
      else if (drop_q != '1)
        drop_q <= drop_q + 16'd1;
    end

    assign drop_count[port] = drop_q;

    xsw_clock_gate u_perr_gate (
      .clk    (clk),
      .en     (parity_error[port] || perr_clear || !rst_n),
      .scan_en(scan_en),
      .gclk   (perr_gclk)
    );

    always_ff @(posedge perr_gclk) begin
      if (!rst_n || perr_clear)
        perr_q <= '0;
      else if (perr_q != '1)
        perr_q <= perr_q + 16'd1;
    end

    assign perr_count[port] = perr_q;
  end

  // Metal revision
  logic [3:0] metal_revision;

  xsw_revision u_revision (
    .metal_revision(metal_revision)
  );

  // Read data
  always_comb begin
    read_value = '0;
    if (is_id)
      read_value = {ID_CONSTANT, BASE_REVISION, metal_revision};
    if (is_port_enable)
      read_value[5:0] = port_enable;
    if (is_table_status)
      read_value[2:0] = {active_bank, table_valid, swap_pending};
    if (is_cycle)
      read_value[16:0] = cycle;
    if (is_inject)
      read_value[13:0] = {sideband_inject, 2'b00, inject};
    if (is_drop_status)
      read_value[21:0] = {dest_status, 2'b00, full_status, 2'b00, overflow_status};
    if (is_perr_status)
      read_value[5:0] = perr_status;
    if (is_bist_ctrl)
      read_value[0] = bist_busy;
    if (is_bist_status)
      read_value[17:0] = {|bist_fail, bist_done, 2'b00, bist_fail};
    for (int port = 0; port < 6; port++) begin
      if (is_queue_enable[port])
        read_value[5:0] = queue_enable[6*port +: 6];
      if (is_drop_count[port])
        read_value[15:0] = drop_count[port];
      if (is_perr_count[port])
        read_value[15:0] = perr_count[port];
    end
    for (int queue = 0; queue < 36; queue++) begin
      if (is_region[queue])
        read_value[16:0] = {region_size[9*queue +: 9], region_base[8*queue +: 8]};
      if (is_level[queue])
        read_value[8:0] = level[9*queue +: 9];
    end
    for (int monitor = 0; monitor < NMON; monitor++) begin
      if (is_monitor && word[9:2] == 8'h30 + 8'(monitor)) begin
        case (word[1:0])
          2'd0: read_value[8:0] = monitor_cfg[9*monitor +: 9] & MONITOR_CFG_FIELDS;
          2'd1: read_value[16:0] = monitor_bound[17*monitor +: 17];
          2'd2: read_value[16:0] = monitor_max[17*monitor +: 17];
          default: read_value[15:0] = monitor_violations[16*monitor +: 16];
        endcase
      end
    end
  end

  // Response
  always_comb begin
    if (state == TABLE_WAIT) begin
      response_err = 1'b0;
      response_rdata = word[0] ? host_rdata[63:32] : host_rdata[31:0];
    end else if (stale) begin
      response_err = 1'b1;
      response_rdata = '0;
    end else begin
      response_err = reject_q;
      response_rdata = req_write || reject_q ? '0 : read_value;
    end
  end

  assign load_response = stale || (execute && !table_access) || state == TABLE_WAIT;

  xsw_clock_gate u_response_gate (
    .clk    (clk),
    .en     (load_response || !rst_n),
    .scan_en(scan_en),
    .gclk   (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (!rst_n) begin
      ack_err <= 1'b0;
      ack_rdata <= '0;
    end else begin
      ack_err <= response_err;
      ack_rdata <= response_rdata;
    end
  end

endmodule
