// Buffer of one ingress: the payload and sideband macros, the staging FIFO, the VOQ pointers,
// the port arbiter and the parity check on read data. A granted slot reserves the single
// port at its T3 edge whatever the queue holds, and staged beats are written in order at the
// other edges. Drop decisions use the FIFO and queue state of the cycle after the transfer.
module xsw_buffer (
  input  logic         clk,
  input  logic         read_gclk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration
  input  logic         port_enable,
  input  logic [5:0]   queue_enable,
  input  logic [47:0]  region_base,
  input  logic [53:0]  region_size,
  input  logic [5:0]   flush,
  input  logic         inject_write,
  input  logic         inject_value,
  input  logic         sideband_inject_value,
  output logic         inject,
  output logic         sideband_inject,

  // Beat in the ingress register
  input  logic         beat_valid,
  input  logic [2:0]   beat_dest,
  input  logic [255:0] beat_payload,
  input  logic [33:0]  beat_sideband,

  // Read pipeline
  input  logic [5:0]   grant,
  output logic         read_done,
  output logic [5:0]   deliver_ok,
  output logic [5:0]   deliver_error,
  output logic [263:0] read_beat,
  output logic [16:0]  read_stamp,

  // Status
  output logic         drop,
  output logic         drop_overflow,
  output logic         drop_full,
  output logic [53:0]  level,
  output logic         staging_empty,

  // Memory BIST
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  output logic [255:0] payload_rdata,
  output logic [33:0]  sideband_rdata
);

  logic [5:0]   dest_queue;
  logic         queue_open;
  logic         region_full;
  logic         fifo_empty;
  logic         fifo_full;
  logic         accept;
  logic [5:0]   allocate;
  logic [7:0]   alloc_address;
  logic [47:0]  tail;
  logic [47:0]  head;
  logic [5:0]   stored;
  logic [5:0]   full;
  logic [289:0] head_data;
  logic [7:0]   head_address;
  logic [2:0]   head_queue;
  logic         head_live;
  logic [5:0]   grant_q;
  logic         reserved_q;
  logic [5:0]   fire;
  logic         read_fire;
  logic [5:0]   fire_q;
  logic         write_turn;
  logic [5:0]   commit;
  logic         write_store;
  logic [7:0]   read_address;
  logic         macro_ce;
  logic [7:0]   macro_addr;
  logic [33:0]  write_sideband;
  logic [7:0]   lane_error;
  logic         header_error;
  logic         parity_error;

  // Drop decision
  always_comb begin
    for (int queue = 0; queue < 6; queue++)
      dest_queue[queue] = beat_valid && beat_dest == 3'(queue);
  end

  assign queue_open = |(dest_queue & queue_enable);
  assign region_full = |(dest_queue & full);
  assign accept = queue_open && !fifo_full && !region_full;
  assign allocate = accept ? dest_queue : 6'b0;

  always_comb begin
    alloc_address = '0;
    for (int queue = 0; queue < 6; queue++)
      alloc_address |= {8{dest_queue[queue]}} & tail[8*queue +: 8];
  end

  // A disabled queue or an illegal destination counts as a drop but sets no status bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
      drop_overflow <= 1'b0;
      drop_full <= 1'b0;
    end else begin
      drop <= beat_valid && !accept;
      drop_overflow <= queue_open && fifo_full;
      drop_full <= queue_open && region_full;
    end
  end

  xsw_staging_fifo #(
    .WIDTH(290),
    .DEPTH(4)
  ) u_staging (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (accept),
    .push_data   ({beat_sideband, beat_payload}),
    .push_address(alloc_address),
    .push_queue  (beat_dest),
    .pop         (write_turn),
    .flush       (flush),
    .empty       (fifo_empty),
    .full        (fifo_full),
    .head_data   (head_data),
    .head_address(head_address),
    .head_queue  (head_queue),
    .head_live   (head_live)
  );

  assign staging_empty = fifo_empty && !beat_valid;

  xsw_voq_pointers u_pointers (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .region_base(region_base),
    .region_size(region_size),
    .flush      (flush),
    .allocate   (allocate),
    .commit     (commit),
    .remove     (fire),
    .tail       (tail),
    .head       (head),
    .stored     (stored),
    .full       (full),
    .level      (level)
  );

  // T2 grant register
  always_ff @(posedge read_gclk) begin
    if (!rst_n) begin
      grant_q <= '0;
      reserved_q <= 1'b0;
    end else begin
      grant_q <= grant;
      reserved_q <= |grant;
    end
  end

  // Port arbiter
  assign fire = grant_q & queue_enable & stored & {6{port_enable}};
  assign read_fire = |fire;
  assign write_turn = !reserved_q && !fifo_empty;

  // A staged beat of a flushed queue uses its write edge but is not stored
  always_comb begin
    for (int queue = 0; queue < 6; queue++)
      commit[queue] = write_turn && head_live && head_queue == 3'(queue) && !flush[queue];
  end

  assign write_store = |commit;

  always_comb begin
    read_address = '0;
    for (int queue = 0; queue < 6; queue++)
      read_address |= {8{fire[queue]}} & head[8*queue +: 8];
  end

  assign macro_ce = read_fire || write_store;
  assign macro_addr = write_store ? head_address : read_address;

  // Parity injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= 1'b0;
      sideband_inject <= 1'b0;
    end else if (inject_write) begin
      inject <= inject_value;
      sideband_inject <= sideband_inject_value;
    end else if (write_store) begin
      inject <= 1'b0;
      sideband_inject <= 1'b0;
    end
  end

  assign write_sideband = head_data[289:256] ^ {sideband_inject, 7'b0, inject, 25'b0};

  // Macros
  xsw_sram_256x256 u_payload (
    .clk      (clk),
    .ce       (macro_ce),
    .we       (write_store),
    .addr     (macro_addr),
    .wdata    (head_data[255:0]),
    .rdata    (payload_rdata),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce),
    .bist_we  (bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit)
  );

  xsw_sram_256x34 u_sideband (
    .clk      (clk),
    .ce       (macro_ce),
    .we       (write_store),
    .addr     (macro_addr),
    .wdata    (write_sideband),
    .rdata    (sideband_rdata),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce),
    .bist_we  (bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit)
  );

  // T3 register
  always_ff @(posedge read_gclk) begin
    if (!rst_n) begin
      fire_q <= '0;
      read_done <= 1'b0;
    end else begin
      fire_q <= fire;
      read_done <= read_fire;
    end
  end

  // Parity check
  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      lane_error[lane] = ~^{payload_rdata[32*lane +: 32], sideband_rdata[25+lane]};
  end

  assign header_error = ~^{sideband_rdata[33], sideband_rdata[24:0]};
  assign parity_error = |lane_error || header_error;
  assign deliver_ok = fire_q & {6{!parity_error}};
  assign deliver_error = fire_q & {6{parity_error}};

  // Read beat
  always_comb begin
    for (int block = 0; block < 4; block++)
      read_beat[66*block +: 66] = {payload_rdata[64*block +: 64], sideband_rdata[2*block +: 2]};
  end

  assign read_stamp = sideband_rdata[24:8];

endmodule
