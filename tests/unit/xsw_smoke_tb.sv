// Smoke test of the data path: two ports, one table, beats through the buffers to the pins
`timescale 1ps / 1ps

module xsw_smoke_tb;

  localparam int PERIOD = 914;
  localparam int SLOTS = 112;

  // Table of this test: slot 0 egress 1 <- ingress 0, slot 3 egress 0 <- ingress 1,
  // slot 50 egresses 1 and 2 <- ingress 0 (egress 2 sends idles)
  localparam logic [63:0] ENTRY_0 = 64'h080;
  localparam logic [63:0] ENTRY_3 = 64'h009;
  localparam logic [63:0] ENTRY_50 = 64'h880;

  localparam logic [65:0] IDLE_BLOCK = {64'h0000_0000_0000_001E, 2'b10};
  localparam logic [65:0] ERROR_BLOCK = {64'h3C78_F1E3_C78F_1E1E, 2'b10};
  localparam logic [263:0] IDLE_BEAT = {4{IDLE_BLOCK}};
  localparam logic [263:0] ERROR_BEAT = {4{ERROR_BLOCK}};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(PERIOD / 2) clk = ~clk;
  always #5000 pclk = ~pclk;

  logic         ing_valid [6];
  logic [2:0]   ing_dest [6];
  logic [263:0] ing_data [6];
  logic [5:0]   ing_ready;
  logic [5:0]   egr_valid;
  logic [263:0] egr_data [6];
  logic         egr_sof;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [15:0]  scan_out;

  xsw dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing0_valid (ing_valid[0]),
    .ing0_dest  (ing_dest[0]),
    .ing0_data  (ing_data[0]),
    .ing0_ready (ing_ready[0]),
    .ing1_valid (ing_valid[1]),
    .ing1_dest  (ing_dest[1]),
    .ing1_data  (ing_data[1]),
    .ing1_ready (ing_ready[1]),
    .ing2_valid (ing_valid[2]),
    .ing2_dest  (ing_dest[2]),
    .ing2_data  (ing_data[2]),
    .ing2_ready (ing_ready[2]),
    .ing3_valid (ing_valid[3]),
    .ing3_dest  (ing_dest[3]),
    .ing3_data  (ing_data[3]),
    .ing3_ready (ing_ready[3]),
    .ing4_valid (ing_valid[4]),
    .ing4_dest  (ing_dest[4]),
    .ing4_data  (ing_data[4]),
    .ing4_ready (ing_ready[4]),
    .ing5_valid (ing_valid[5]),
    .ing5_dest  (ing_dest[5]),
    .ing5_data  (ing_data[5]),
    .ing5_ready (ing_ready[5]),
    .egr0_valid (egr_valid[0]),
    .egr0_data  (egr_data[0]),
    .egr1_valid (egr_valid[1]),
    .egr1_data  (egr_data[1]),
    .egr2_valid (egr_valid[2]),
    .egr2_data  (egr_data[2]),
    .egr3_valid (egr_valid[3]),
    .egr3_data  (egr_data[3]),
    .egr4_valid (egr_valid[4]),
    .egr4_data  (egr_data[4]),
    .egr5_valid (egr_valid[5]),
    .egr5_data  (egr_data[5]),
    .egr_sof    (egr_sof),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (psel),
    .apb_penable(penable),
    .apb_pwrite (pwrite),
    .apb_paddr  (paddr),
    .apb_pwdata (pwdata),
    .apb_prdata (prdata),
    .apb_pready (pready),
    .apb_pslverr(pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // Edge count and the edge at which the core leaves reset
  int edge_count = 0;
  int reset_edge = -1;
  int errors = 0;
  int last_t0 [6][6];

  always @(posedge clk)
    edge_count <= edge_count + 1;

  function automatic int slot_of_t0(int t0);
    return ((t0 - reset_edge - 1) % SLOTS + SLOTS) % SLOTS;
  endfunction

  function automatic bit grants(int ingress, int slot);
    case (slot)
      0: return ingress == 0;
      3: return ingress == 1;
      50: return ingress == 0;
      default: return 1'b0;
    endcase
  endfunction

  // Output edge of a beat transferred at edge t. With sparse traffic the FIFO is empty, so
  // the beat is written at the first unreserved edge w from t+2 and leaves with the first
  // grant of its queue whose T0 is at least w-2 and later than that of the beat before it.
  function automatic int expected_t5(int ingress, int dest, int t);
    int write_edge;
    int t0;
    write_edge = t + 2;
    while (grants(ingress, slot_of_t0(write_edge - 3)))
      write_edge++;
    t0 = write_edge - 2;
    if (t0 <= last_t0[ingress][dest])
      t0 = last_t0[ingress][dest] + 1;
    while (!grants(ingress, slot_of_t0(t0)))
      t0++;
    last_t0[ingress][dest] = t0;
    return t0 + 5;
  endfunction

  // APB access
  // The bench drives on the falling edge of pclk, because a driver on the rising edge raced
  // the bridge in Verilator after the process had waited on clk.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    do
      @(negedge pclk);
    while (!pready);
    rdata = prdata;
    err = pslverr;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit want_err = 0);
    logic [31:0] rdata;
    logic        err;
    apb(1'b1, addr, wdata, rdata, err);
    if (err !== want_err) begin
      $display("write %h: pslverr %b, expected %b", addr, err, want_err);
      errors++;
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        err;
    apb(1'b0, addr, '0, rdata, err);
    if (err !== 1'b0 || rdata !== expected) begin
      $display("read %h: %h err %b, expected %h", addr, rdata, err, expected);
      errors++;
    end
  endtask

  // Expected beats, keyed by output edge times eight plus the egress
  logic [263:0] expected [int];
  int           sent = 0;
  int           received = 0;
  int           max_residence = 0;
  int           checked_idles = 0;
  bit           inject_next = 1'b0;

  task automatic send(input int ingress, input int dest);
    logic [287:0] data;
    logic [263:0] beat;
    int           t5;
    bit           error;
    for (int word = 0; word < 9; word++)
      data[32*word +: 32] = $urandom;
    beat = data[263:0];
    error = inject_next;
    inject_next = 1'b0;
    @(negedge clk);
    ing_valid[ingress] = 1'b1;
    ing_dest[ingress] = 3'(dest);
    ing_data[ingress] = beat;
    @(posedge clk);
    #1;
    if (!ing_ready[ingress]) begin
      $display("ingress %0d not ready", ingress);
      errors++;
    end
    t5 = expected_t5(ingress, dest, edge_count);
    if (ingress == 0 && !error && t5 - edge_count > max_residence)
      max_residence = t5 - edge_count;
    expected[8 * t5 + dest] = error ? ERROR_BEAT : beat;
    sent++;
    @(negedge clk);
    ing_valid[ingress] = 1'b0;
  endtask

  // Egress check, sampled in the cycle after each edge
  int sof_count = 0;
  int enable_edge = -1;

  always @(negedge clk) begin
    if (reset_edge >= 0 && edge_count > reset_edge) begin
      if (egr_sof) begin
        if (slot_of_t0(edge_count - 5) != 0) begin
          $display("egr_sof at edge %0d is not T5 of slot 0", edge_count);
          errors++;
        end
        sof_count++;
      end
      for (int egress = 0; egress < 6; egress++) begin
        bit granted;
        int slot;
        slot = slot_of_t0(edge_count - 5);
        granted = (egress == 1 && (slot == 0 || slot == 50)) || (egress == 0 && slot == 3)
                  || (egress == 2 && slot == 50);
        if (enable_edge >= 0 && edge_count - 5 > enable_edge && egr_valid[egress] !== granted) begin
          $display("edge %0d egress %0d valid %b, expected %b", edge_count, egress,
                   egr_valid[egress], granted);
          errors++;
        end
        if (egr_valid[egress] === 1'b1) begin
          if (expected.exists(8 * edge_count + egress)) begin
            if (egr_data[egress] !== expected[8 * edge_count + egress]) begin
              $display("edge %0d egress %0d data %h, expected %h", edge_count, egress,
                       egr_data[egress], expected[8 * edge_count + egress]);
              errors++;
            end
            expected.delete(8 * edge_count + egress);
            received++;
          end else if (egr_data[egress] !== IDLE_BEAT) begin
            $display("edge %0d egress %0d sent data, expected idles", edge_count, egress);
            errors++;
          end else begin
            checked_idles++;
          end
        end
      end
    end
  end

  initial begin
    for (int port = 0; port < 6; port++) begin
      for (int dest = 0; dest < 6; dest++)
        last_t0[port][dest] = 0;
      ing_valid[port] = 1'b0;
      ing_dest[port] = '0;
      ing_data[port] = '0;
    end

    // Reset
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    reset_edge = edge_count + 2;
    repeat (10) @(posedge pclk);

    // Registers
    apb_expect(12'h000, 32'h5853_5701);
    apb_write(12'h104, 32'h0000_1000);
    apb_write(12'h118, 32'h0000_1020);
    apb_write(12'h040, 32'h0000_0002);
    apb_write(12'h044, 32'h0000_0001);
    apb_write(12'h104, 32'h0000_1000, 1);
    apb_expect(12'h118, 32'h0000_1020);

    // Table and swap
    apb_write(12'h800, ENTRY_0[31:0]);
    apb_write(12'h804, ENTRY_0[63:32]);
    apb_write(12'h818, ENTRY_3[31:0]);
    apb_write(12'h81C, ENTRY_3[63:32]);
    apb_write(12'h990, ENTRY_50[31:0]);
    apb_write(12'h994, ENTRY_50[63:32]);
    apb_expect(12'h818, ENTRY_3[31:0]);
    apb_write(12'h008, 32'h1);
    apb_write(12'h800, 32'h0, 1);
    begin
      logic [31:0] status;
      logic        err;
      do
        apb(1'b0, 12'h00C, '0, status, err);
      while (status[1] !== 1'b1);
      if (status !== 32'h6) begin
        $display("table status %h after swap", status);
        errors++;
      end
    end

    // Ports and a monitor on queue (0, 1)
    apb_write(12'h300, 32'h0000_0108);
    apb_write(12'h304, 32'h0);
    apb_write(12'h004, 32'h0000_0003);
    enable_edge = edge_count;

    // Beats
    for (int round = 0; round < 6; round++) begin
      send(0, 1);
      repeat (17 + 5 * round) @(posedge clk);
      send(1, 0);
      repeat (41) @(posedge clk);
    end

    // Parity injection on the next beat of port 0
    apb_write(12'h014, 32'h1);
    apb_expect(12'h014, 32'h1);
    inject_next = 1'b1;
    send(0, 1);
    repeat (3) @(posedge clk);
    apb_expect(12'h014, 32'h0);

    // A beat for a disabled queue is dropped
    @(negedge clk);
    ing_valid[0] = 1'b1;
    ing_dest[0] = 3'd3;
    @(negedge clk);
    ing_valid[0] = 1'b0;

    repeat (3 * SLOTS) @(posedge clk);

    // Counters, levels and the monitor
    apb_expect(12'h060, 32'h1);
    apb_expect(12'h080, 32'h1);
    apb_expect(12'h01C, 32'h1);
    apb_expect(12'h200 + 12'(4 * 1), 32'h0);
    apb_expect(12'h200 + 12'(4 * 6), 32'h0);
    apb_expect(12'h30C, 32'h6);
    apb_expect(12'h308, 32'(max_residence));

    if (expected.num() != 0) begin
      $display("%0d beats never left", expected.num());
      errors++;
    end

    $display("sent %0d, received %0d, idle beats %0d, frames %0d", sent, received, checked_idles,
             sof_count);
    if (errors == 0 && received == sent && checked_idles > 0 && sof_count > 0)
      $display("PASS xsw_smoke");
    else
      $display("FAIL xsw_smoke");
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $display("FAIL xsw_smoke watchdog");
    $finish;
  end

endmodule
