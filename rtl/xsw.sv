// Manosque-XSW six-port 66b block switch
module xsw #(
  parameter int NMON = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ing0_valid,
  input  logic [2:0]   ing0_dest,
  input  logic [263:0] ing0_data,
  output logic         ing0_ready,
  input  logic         ing1_valid,
  input  logic [2:0]   ing1_dest,
  input  logic [263:0] ing1_data,
  output logic         ing1_ready,
  input  logic         ing2_valid,
  input  logic [2:0]   ing2_dest,
  input  logic [263:0] ing2_data,
  output logic         ing2_ready,
  input  logic         ing3_valid,
  input  logic [2:0]   ing3_dest,
  input  logic [263:0] ing3_data,
  output logic         ing3_ready,
  input  logic         ing4_valid,
  input  logic [2:0]   ing4_dest,
  input  logic [263:0] ing4_data,
  output logic         ing4_ready,
  input  logic         ing5_valid,
  input  logic [2:0]   ing5_dest,
  input  logic [263:0] ing5_data,
  output logic         ing5_ready,
  output logic         egr0_valid,
  output logic [263:0] egr0_data,
  output logic         egr1_valid,
  output logic [263:0] egr1_data,
  output logic         egr2_valid,
  output logic [263:0] egr2_data,
  output logic         egr3_valid,
  output logic [263:0] egr3_data,
  output logic         egr4_valid,
  output logic [263:0] egr4_data,
  output logic         egr5_valid,
  output logic [263:0] egr5_data,
  output logic         egr_sof,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // The scan inputs are read once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic               core_rst_n;
  logic               apb_rst_n;
  logic               read_gclk;

  logic               ing_valid [6];
  logic [2:0]         ing_dest [6];
  logic [263:0]       ing_data [6];
  logic [5:0]         ing_ready;
  logic [5:0]         egr_valid;
  logic [263:0]       egr_data [6];

  logic [5:0]         port_enable;
  logic [35:0]        queue_enable;
  logic [36*8-1:0]    region_base;
  logic [36*9-1:0]    region_size;
  logic [35:0]        queue_flush;
  logic               inject_write;
  logic [5:0]         inject_value;
  logic [5:0]         sideband_inject_value;
  logic [5:0]         inject;
  logic [5:0]         sideband_inject;
  logic [5:0]         drop;
  logic [5:0]         drop_overflow;
  logic [5:0]         drop_full;
  logic [36*9-1:0]    level;
  logic [5:0]         staging_empty;
  logic               pipeline_empty;

  logic [16:0]        cycle;
  logic               table_read;
  logic               frame_start;
  logic [23:0]        entry_rdata;
  logic [35:0]        grant;
  logic [5:0]         egress_grant;
  logic [5:0]         read_done;
  logic [35:0]        deliver_ok;
  logic [35:0]        deliver_error;
  logic [6*264-1:0]   read_beat;
  logic [6*17-1:0]    read_stamp;
  logic [6*264-1:0]   egress_beat;
  logic [5:0]         egress_use;
  logic [5:0]         egress_error;
  logic [5:0]         parity_error;
  logic [5:0]         event_valid;
  logic [6*3-1:0]     event_egress;
  logic [6*17-1:0]    event_residence;

  logic               swap_request;
  logic               host_write;
  logic               host_read;
  logic [6:0]         host_index;
  logic [63:0]        host_wdata;
  logic [63:0]        host_rdata;
  logic               swap_pending;
  logic               table_valid;
  logic               active_bank;

  logic               req;
  logic               bridge_ready;
  logic [11:0]        req_addr;
  logic [31:0]        req_wdata;
  logic               req_write;
  logic               ack;
  logic [31:0]        ack_rdata;
  logic               ack_err;

  logic               bist_start;
  logic               bist_busy;
  logic               bist_done;
  logic [13:0]        bist_fail;
  logic               bist_sel;
  logic               ram_ce;
  logic               ram_we;
  logic [7:0]         ram_addr;
  logic               ram_wbit;
  logic [6*256-1:0]   payload_rdata;
  logic [6*34-1:0]    sideband_rdata;
  logic               rf_ren;
  logic [6:0]         rf_raddr;
  logic               rf_wen;
  logic [6:0]         rf_waddr;
  logic               rf_wbit;
  logic [2*64-1:0]    rf_rdata;

  logic [NMON-1:0]    monitor_write;
  logic [1:0]         monitor_reg;
  logic [16:0]        monitor_data;
  logic [NMON*9-1:0]  monitor_cfg;
  logic [NMON*17-1:0] monitor_bound;
  logic [NMON*17-1:0] monitor_max;
  logic [NMON*16-1:0] monitor_violations;

  // Pins
  assign ing_valid[0] = ing0_valid;
  assign ing_dest[0] = ing0_dest;
  assign ing_data[0] = ing0_data;
  assign ing0_ready = ing_ready[0];
  assign ing_valid[1] = ing1_valid;
  assign ing_dest[1] = ing1_dest;
  assign ing_data[1] = ing1_data;
  assign ing1_ready = ing_ready[1];
  assign ing_valid[2] = ing2_valid;
  assign ing_dest[2] = ing2_dest;
  assign ing_data[2] = ing2_data;
  assign ing2_ready = ing_ready[2];
  assign ing_valid[3] = ing3_valid;
  assign ing_dest[3] = ing3_dest;
  assign ing_data[3] = ing3_data;
  assign ing3_ready = ing_ready[3];
  assign ing_valid[4] = ing4_valid;
  assign ing_dest[4] = ing4_dest;
  assign ing_data[4] = ing4_data;
  assign ing4_ready = ing_ready[4];
  assign ing_valid[5] = ing5_valid;
  assign ing_dest[5] = ing5_dest;
  assign ing_data[5] = ing5_data;
  assign ing5_ready = ing_ready[5];

  assign egr0_valid = egr_valid[0];
  assign egr0_data = egr_data[0];
  assign egr1_valid = egr_valid[1];
  assign egr1_data = egr_data[1];
  assign egr2_valid = egr_valid[2];
  assign egr2_data = egr_data[2];
  assign egr3_valid = egr_valid[3];
  assign egr3_data = egr_data[3];
  assign egr4_valid = egr_valid[4];
  assign egr4_data = egr_data[4];
  assign egr5_valid = egr_valid[5];
  assign egr5_data = egr_data[5];

  // The chains are stitched after placement
  assign scan_out = '0;

  // Resets
  xsw_reset_sync u_core_reset (
    .clk      (clk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  xsw_reset_sync u_apb_reset (
    .clk      (pclk),
    .arst_n   (presetn),
    .test_mode(test_mode),
    .rst_n    (apb_rst_n)
  );

  // Ingress ports and buffers
  for (genvar port = 0; port < 6; port++) begin : g_port
    logic         beat_valid;
    logic [2:0]   beat_dest;
    logic [255:0] beat_payload;
    logic [33:0]  beat_sideband;

    xsw_ingress u_ingress (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .port_enable  (port_enable[port]),
      .cycle        (cycle),
      .ing_valid    (ing_valid[port]),
      .ing_dest     (ing_dest[port]),
      .ing_data     (ing_data[port]),
      .ing_ready    (ing_ready[port]),
      .beat_valid   (beat_valid),
      .beat_dest    (beat_dest),
      .beat_payload (beat_payload),
      .beat_sideband(beat_sideband)
    );

    xsw_buffer u_buffer (
      .clk           (clk),
      .read_gclk     (read_gclk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .port_enable   (port_enable[port]),
      .queue_enable  (queue_enable[6*port +: 6]),
      .region_base   (region_base[48*port +: 48]),
      .region_size   (region_size[54*port +: 54]),
      .flush         (queue_flush[6*port +: 6]),
      .inject_write  (inject_write),
      .inject_value  (inject_value[port]),
      .sideband_inject_value(sideband_inject_value[port]),
      .inject        (inject[port]),
      .sideband_inject(sideband_inject[port]),
      .beat_valid    (beat_valid),
      .beat_dest     (beat_dest),
      .beat_payload  (beat_payload),
      .beat_sideband (beat_sideband),
      .grant         (grant[6*port +: 6]),
      .read_done     (read_done[port]),
      .deliver_ok    (deliver_ok[6*port +: 6]),
      .deliver_error (deliver_error[6*port +: 6]),
      .read_beat     (read_beat[264*port +: 264]),
      .read_stamp    (read_stamp[17*port +: 17]),
      .drop          (drop[port]),
      .drop_overflow (drop_overflow[port]),
      .drop_full     (drop_full[port]),
      .level         (level[54*port +: 54]),
      .staging_empty (staging_empty[port]),
      .bist_sel      (bist_sel),
      .bist_ce       (ram_ce),
      .bist_we       (ram_we),
      .bist_addr     (ram_addr),
      .bist_wbit     (ram_wbit),
      .payload_rdata (payload_rdata[256*port +: 256]),
      .sideband_rdata(sideband_rdata[34*port +: 34])
    );
  end

  // Slot table and read control
  xsw_slot_table u_slot_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .any_port_enabled(|port_enable),
    .swap_request    (swap_request),
    .bist_start      (bist_start),
    .host_write      (host_write),
    .host_read       (host_read),
    .host_index      (host_index),
    .host_wdata      (host_wdata),
    .host_rdata      (host_rdata),
    .swap_pending    (swap_pending),
    .table_valid     (table_valid),
    .active_bank     (active_bank),
    .cycle           (cycle),
    .table_read      (table_read),
    .frame_start     (frame_start),
    .entry_rdata     (entry_rdata),
    .bist_sel        (bist_sel),
    .bist_ren        (rf_ren),
    .bist_raddr      (rf_raddr),
    .bist_wen        (rf_wen),
    .bist_waddr      (rf_waddr),
    .bist_wbit       (rf_wbit),
    .bist_rdata      (rf_rdata)
  );

  xsw_read_ctrl u_read_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .table_read    (table_read),
    .frame_start   (frame_start),
    .entry_rdata   (entry_rdata),
    .read_gclk     (read_gclk),
    .grant         (grant),
    .egress_grant  (egress_grant),
    .egr_sof       (egr_sof),
    .pipeline_empty(pipeline_empty)
  );

  // Crossbar and egress ports
  xsw_crossbar u_crossbar (
    .clk            (clk),
    .read_gclk      (read_gclk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cycle          (cycle),
    .read_done      (read_done),
    .deliver_ok     (deliver_ok),
    .deliver_error  (deliver_error),
    .read_beat      (read_beat),
    .read_stamp     (read_stamp),
    .egress_beat    (egress_beat),
    .egress_use     (egress_use),
    .egress_error   (egress_error),
    .parity_error   (parity_error),
    .event_valid    (event_valid),
    .event_egress   (event_egress),
    .event_residence(event_residence)
  );

  for (genvar port = 0; port < 6; port++) begin : g_egress
    xsw_egress u_egress (
      .clk      (clk),
      .read_gclk(read_gclk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .grant    (egress_grant[port]),
      .beat     (egress_beat[264*port +: 264]),
      .use_beat (egress_use[port]),
      .error    (egress_error[port]),
      .egr_valid(egr_valid[port]),
      .egr_data (egr_data[port])
    );
  end

  // Jitter monitors
  for (genvar monitor = 0; monitor < NMON; monitor++) begin : g_monitor
    xsw_jitter_monitor u_monitor (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .write          (monitor_write[monitor]),
      .write_reg      (monitor_reg),
      .write_data     (monitor_data),
      .cfg            (monitor_cfg[9*monitor +: 9]),
      .bound          (monitor_bound[17*monitor +: 17]),
      .max_residence  (monitor_max[17*monitor +: 17]),
      .violations     (monitor_violations[16*monitor +: 16]),
      .event_valid    (event_valid),
      .event_egress   (event_egress),
      .event_residence(event_residence)
    );
  end

  // Registers and the APB crossing
  xsw_regs #(
    .NMON(NMON)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bridge_ready      (bridge_ready),
    .req               (req),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_write         (req_write),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_err           (ack_err),
    .port_enable       (port_enable),
    .queue_enable      (queue_enable),
    .region_base       (region_base),
    .region_size       (region_size),
    .queue_flush       (queue_flush),
    .inject_write      (inject_write),
    .inject_value      (inject_value),
    .sideband_inject_value(sideband_inject_value),
    .inject            (inject),
    .sideband_inject   (sideband_inject),
    .drop              (drop),
    .drop_overflow     (drop_overflow),
    .drop_full         (drop_full),
    .parity_error      (parity_error),
    .level             (level),
    .datapath_idle     (pipeline_empty && &staging_empty),
    .swap_request      (swap_request),
    .host_write        (host_write),
    .host_read         (host_read),
    .host_index        (host_index),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata),
    .swap_pending      (swap_pending),
    .table_valid       (table_valid),
    .active_bank       (active_bank),
    .cycle             (cycle),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .monitor_write     (monitor_write),
    .monitor_reg       (monitor_reg),
    .monitor_data      (monitor_data),
    .monitor_cfg       (monitor_cfg),
    .monitor_bound     (monitor_bound),
    .monitor_max       (monitor_max),
    .monitor_violations(monitor_violations)
  );

  xsw_apb_bridge u_apb_bridge (
    .pclk      (pclk),
    .presetn   (apb_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .core_rst_n(core_rst_n),
    .core_ready(bridge_ready),
    .req       (req),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_write (req_write),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ack_err   (ack_err)
  );

  // Memory BIST
  xsw_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .bist_sel      (bist_sel),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wbit      (ram_wbit),
    .payload_rdata (payload_rdata),
    .sideband_rdata(sideband_rdata),
    .rf_ren        (rf_ren),
    .rf_raddr      (rf_raddr),
    .rf_wen        (rf_wen),
    .rf_waddr      (rf_waddr),
    .rf_wbit       (rf_wbit),
    .rf_rdata      (rf_rdata)
  );

endmodule
