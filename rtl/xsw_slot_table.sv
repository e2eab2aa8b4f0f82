// Slot table: two 128x64 register-file banks, one active and one shadow, the slot and cycle
// counters, and a grant flag per slot and bank. The active bank is read only in slots whose
// flag is set while the table is valid and some port is enabled, so the macros stay off at
// idle. Host writes and reads go to the shadow bank, and a pending swap exchanges the banks
// at the edge where the slot counter passes from 111 to 0.
module xsw_slot_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         any_port_enabled,

  // Host access
  input  logic         swap_request,
  input  logic         bist_start,
  input  logic         host_write,
  input  logic         host_read,
  input  logic [6:0]   host_index,
  input  logic [63:0]  host_wdata,
  output logic [63:0]  host_rdata,
  output logic         swap_pending,
  output logic         table_valid,
  output logic         active_bank,

  // Read pipeline
  output logic [16:0]  cycle,
  output logic         table_read,
  output logic         frame_start,
  output logic [23:0]  entry_rdata,

  // Memory BIST
  input  logic         bist_sel,
  input  logic         bist_ren,
  input  logic [6:0]   bist_raddr,
  input  logic         bist_wen,
  input  logic [6:0]   bist_waddr,
  input  logic         bist_wbit,
  output logic [127:0] bist_rdata
);

  localparam logic [6:0] LAST_SLOT = 7'd111;

  logic [6:0]   slot_q;
  logic         swap_now;
  logic         entry_has_grant;
  logic [111:0] flag_q [2];
  logic [127:0] active_flags;
  logic         clear_flags;
  logic         read_bank_q;
  logic         host_bank_q;
  logic [63:0]  bank_rdata [2];

  // Slot and cycle counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
      cycle <= '0;
    end else begin
      slot_q <= slot_q == LAST_SLOT ? 7'd0 : slot_q + 7'd1;
      cycle <= cycle + 17'd1;
    end
  end

  // Bank state and swap
  assign swap_now = swap_pending && slot_q == LAST_SLOT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      table_valid <= 1'b0;
      swap_pending <= 1'b0;
    end else if (bist_start) begin
      table_valid <= 1'b0;
      swap_pending <= 1'b0;
    end else if (swap_now) begin
      active_bank <= !active_bank;
      table_valid <= 1'b1;
      swap_pending <= 1'b0;
    end else if (swap_request) begin
      swap_pending <= 1'b1;
    end
  end

  // Grant flags
  // The flags describe the entries held in the banks, so like the macro contents they are kept
  // through a core reset and have no reset of their own: a swap after the reset makes the kept
  // table live again. A bank is valid only after a swap, which gates every use of the flags.
  // BIST leaves zeros in both banks, so its start clears every flag. The clear follows one
  // edge after the start, while the table is already invalid, to keep the strobe off 224 flops.
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_flags <= 1'b0;
    else
      clear_flags <= bist_start;
  end

  always_comb begin
    entry_has_grant = 1'b0;
    for (int egress = 0; egress < 6; egress++)
      entry_has_grant |= host_wdata[4*egress+3] && !(host_wdata[4*egress+2] && host_wdata[4*egress+1]);
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_flags
    logic         bank_write;
    logic         flag_gclk;
    logic [111:0] flags;

    assign bank_write = host_write && active_bank != 1'(bank);

    xsw_clock_gate u_gate (
      .clk    (clk),
      .en     (bank_write || clear_flags),
      .scan_en(scan_en),
      .gclk   (flag_gclk)
    );

    // The gate opens only for a write to this bank or the clear
    always_ff @(posedge flag_gclk) begin
      if (clear_flags)
        flags <= '0;
      else if (host_index <= LAST_SLOT)
        flags[host_index] <= entry_has_grant;
    end

    assign flag_q[bank] = flags;
  end

  // Slot read
  // Slots 112 to 127 are never read, and their flags read as zero
  assign active_flags = {16'b0, active_bank ? flag_q[1] : flag_q[0]};
  assign table_read = table_valid && any_port_enabled && active_flags[slot_q];
  assign frame_start = table_valid && slot_q == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
      host_bank_q <= 1'b0;
    end else begin
      if (table_read)
        read_bank_q <= active_bank;
      if (host_read)
        host_bank_q <= !active_bank;
    end
  end

  // Banks
  // The active bank serves only the slot reads and the shadow bank only the host, so the
  // two never meet on one read port.
  xsw_sram_128x64 u_bank0 (
    .clk       (clk),
    .ren       (active_bank ? host_read : table_read),
    .raddr     (active_bank ? host_index : slot_q),
    .rdata     (bank_rdata[0]),
    .wen       (host_write && active_bank),
    .waddr     (host_index),
    .wdata     (host_wdata),
    .bist_sel  (bist_sel),
    .bist_ren  (bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen  (bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wbit (bist_wbit)
  );

  xsw_sram_128x64 u_bank1 (
    .clk       (clk),
    .ren       (active_bank ? table_read : host_read),
    .raddr     (active_bank ? slot_q : host_index),
    .rdata     (bank_rdata[1]),
    .wen       (host_write && !active_bank),
    .waddr     (host_index),
    .wdata     (host_wdata),
    .bist_sel  (bist_sel),
    .bist_ren  (bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen  (bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wbit (bist_wbit)
  );

  assign entry_rdata = read_bank_q ? bank_rdata[1][23:0] : bank_rdata[0][23:0];
  assign host_rdata = host_bank_q ? bank_rdata[1] : bank_rdata[0];
  assign bist_rdata = {bank_rdata[1], bank_rdata[0]};

endmodule
