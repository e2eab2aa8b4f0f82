// Four-state reset check of the control outputs
`timescale 1ns / 1ps

module xsw_reset_x_tb;

  real period_ns = 0.9142857;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #5.0 pclk = ~pclk;
  end

  // Ingress, scan data and APB address and data are left unknown
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire [5:0] ing_valid = 'x;
  wire [2:0] ing_dest = 'x;
  wire [263:0] ing_data = 'x;
  wire apb_pwrite = 1'bx;
  wire [11:0] apb_paddr = 'x;
  wire [31:0] apb_pwdata = 'x;
  wire [15:0] scan_in = 'x;

  wire [5:0] ing_ready;
  wire [5:0] egr_valid;
  wire [263:0] egr_data[6];
  wire egr_sof;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  xsw dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing0_valid(ing_valid[0]), .ing0_dest(ing_dest), .ing0_data(ing_data), .ing0_ready(ing_ready[0]),
    .ing1_valid(ing_valid[1]), .ing1_dest(ing_dest), .ing1_data(ing_data), .ing1_ready(ing_ready[1]),
    .ing2_valid(ing_valid[2]), .ing2_dest(ing_dest), .ing2_data(ing_data), .ing2_ready(ing_ready[2]),
    .ing3_valid(ing_valid[3]), .ing3_dest(ing_dest), .ing3_data(ing_data), .ing3_ready(ing_ready[3]),
    .ing4_valid(ing_valid[4]), .ing4_dest(ing_dest), .ing4_data(ing_data), .ing4_ready(ing_ready[4]),
    .ing5_valid(ing_valid[5]), .ing5_dest(ing_dest), .ing5_data(ing_data), .ing5_ready(ing_ready[5]),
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

  // Unknown samples per output
  int samples;
  int unknown[string];

  task automatic sample();
    samples++;
    for (int port = 0; port < 6; port++) begin
      if ($isunknown(ing_ready[port]))
        unknown[$sformatf("ing%0d_ready", port)]++;
      if ($isunknown(egr_valid[port]))
        unknown[$sformatf("egr%0d_valid", port)]++;
    end
    if ($isunknown(egr_sof))
      unknown["egr_sof"]++;
    if ($isunknown(apb_pready))
      unknown["apb_pready"]++;
    if ($isunknown(apb_pslverr))
      unknown["apb_pslverr"]++;
    for (int chain = 0; chain < 16; chain++)
      if ($isunknown(scan_out[chain]))
        unknown[$sformatf("scan_out[%0d]", chain)]++;
  endtask

  task automatic report(string phase);
    int total;
    total = 0;
    foreach (unknown[name]) begin
      $display("XCHECK %s %s %0d %0d", phase, name, unknown[name], samples);
      total += unknown[name];
    end
    $display("XCHECK %s all %0d %0d", phase, total, samples);
    unknown.delete();
    samples = 0;
  endtask

  initial begin
    // +early also samples before any clock edge, where most outputs are still unknown, to show
    // that the check sees them
    if ($test$plusargs("early"))
      #0.1 sample();

    // Both resets held: the synchronizers have acted after two edges of their clocks
    repeat (3) @(posedge pclk);
    repeat (8) @(negedge clk) sample();
    report("in_reset");

    // APB reset released first, then the core
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    #0.3 rst_n = 1'b1;

    // The bridge sees the core release within two pclk edges, and takes accesses two later
    repeat (6) @(posedge pclk);
    repeat (400) @(negedge clk) sample();
    report("released");

    // Core reset alone
    #0.2 rst_n = 1'b0;
    repeat (4) @(negedge clk) sample();
    #0.2 rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    repeat (200) @(negedge clk) sample();
    report("core_reset");

    // APB reset alone
    @(posedge pclk);
    #0.3 presetn = 1'b0;
    repeat (4) @(negedge clk) sample();
    @(posedge pclk);
    #0.3 presetn = 1'b1;
    repeat (6) @(posedge pclk);
    repeat (100) @(negedge clk) sample();
    report("apb_reset");

    $display("XCHECK done");
    $finish;
  end

endmodule
