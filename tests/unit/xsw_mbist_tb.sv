// Unit test of memory BIST with the wrappers and memory models
`timescale 1ps / 1ps

module xsw_mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #457 clk = ~clk;

  logic               busy;
  logic               done;
  logic [13:0]        fail;
  logic               bist_sel;
  logic               ram_ce;
  logic               ram_we;
  logic [7:0]         ram_addr;
  logic               ram_wbit;
  logic [6*256-1:0]   payload_rdata;
  logic [6*34-1:0]    sideband_rdata;
  logic [6*256-1:0]   payload_check;
  logic [6*34-1:0]    sideband_check;
  logic               rf_ren;
  logic [6:0]         rf_raddr;
  logic               rf_wen;
  logic [6:0]         rf_waddr;
  logic               rf_wbit;
  logic [2*64-1:0]    rf_rdata;

  // Functional side, used before and after a run
  logic               func_ce = 1'b0;
  logic               func_we = 1'b0;
  logic [7:0]         func_addr = '0;
  logic [255:0]       func_wdata = '0;
  logic               func_ren = 1'b0;
  logic [6:0]         func_raddr = '0;
  logic               func_wen = 1'b0;
  logic [6:0]         func_waddr = '0;
  logic [63:0]        func_table = '0;

  xsw_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .fail          (fail),
    .bist_sel      (bist_sel),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wbit      (ram_wbit),
    .payload_rdata (payload_check),
    .sideband_rdata(sideband_check),
    .rf_ren        (rf_ren),
    .rf_raddr      (rf_raddr),
    .rf_wen        (rf_wen),
    .rf_waddr      (rf_waddr),
    .rf_wbit       (rf_wbit),
    .rf_rdata      (rf_rdata)
  );

  for (genvar port = 0; port < 6; port++) begin : g_port
    xsw_sram_256x256 u_payload (
      .clk      (clk),
      .ce       (func_ce),
      .we       (func_we),
      .addr     (func_addr),
      .wdata    (func_wdata),
      .rdata    (payload_rdata[256*port +: 256]),
      .bist_sel (bist_sel),
      .bist_ce  (ram_ce),
      .bist_we  (ram_we),
      .bist_addr(ram_addr),
      .bist_wbit(ram_wbit)
    );

    xsw_sram_256x34 u_sideband (
      .clk      (clk),
      .ce       (func_ce),
      .we       (func_we),
      .addr     (func_addr),
      .wdata    (func_wdata[33:0]),
      .rdata    (sideband_rdata[34*port +: 34]),
      .bist_sel (bist_sel),
      .bist_ce  (ram_ce),
      .bist_we  (ram_we),
      .bist_addr(ram_addr),
      .bist_wbit(ram_wbit)
    );
  end

  xsw_sram_128x64 u_bank0 (
    .clk       (clk),
    .ren       (func_ren),
    .raddr     (func_raddr),
    .rdata     (rf_rdata[63:0]),
    .wen       (func_wen),
    .waddr     (func_waddr),
    .wdata     (func_table),
    .bist_sel  (bist_sel),
    .bist_ren  (rf_ren),
    .bist_raddr(rf_raddr),
    .bist_wen  (rf_wen),
    .bist_waddr(rf_waddr),
    .bist_wbit (rf_wbit)
  );

  xsw_sram_128x64 u_bank1 (
    .clk       (clk),
    .ren       (func_ren),
    .raddr     (func_raddr),
    .rdata     (rf_rdata[127:64]),
    .wen       (func_wen),
    .waddr     (func_waddr),
    .wdata     (func_table),
    .bist_sel  (bist_sel),
    .bist_ren  (rf_ren),
    .bist_raddr(rf_raddr),
    .bist_wen  (rf_wen),
    .bist_waddr(rf_waddr),
    .bist_wbit (rf_wbit)
  );

  // Faults in the payload and sideband read paths, applied to the data of one address
  bit       path_fault = 1'b0;
  int       path_fault_address;
  int       path_fault_bit;
  bit       path_fault_value;
  bit       path_fault_sideband;
  logic     path_fault_now;

  always @(posedge clk)
    path_fault_now <= path_fault && ram_ce && !ram_we && int'(ram_addr) == path_fault_address;

  always_comb begin
    payload_check = payload_rdata;
    sideband_check = sideband_rdata;
    if (path_fault_now && !path_fault_sideband)
      payload_check[path_fault_bit] = path_fault_value;
    if (path_fault_now && path_fault_sideband)
      sideband_check[path_fault_bit] = path_fault_value;
  end

  int errors = 0;

  // busy and bist_sel go together, and done never while busy
  always @(negedge clk) begin
    if (rst_n && (bist_sel != busy || (done && busy))) begin
      $error("busy %0d bist_sel %0d done %0d", busy, bist_sel, done);
      errors++;
    end
  end

  task automatic run_bist(input logic [13:0] expected, input string name);
    int cycles;
    @(posedge clk);
    #100;
    start = 1'b1;
    @(posedge clk);
    #100;
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(posedge clk);
      #100;
      cycles++;
      if (cycles > 3000)
        break;
    end
    $display("%s: done after %0d cycles, fail %b", name, cycles, fail);
    if (cycles > 2580) begin
      $error("%s: BIST took %0d cycles", name, cycles);
      errors++;
    end
    if (fail != expected) begin
      $error("%s: fail %b, expected %b", name, fail, expected);
      errors++;
    end
  endtask

  // Every memory must read zero after a run, apart from a stuck cell
  task automatic check_zero(input string name);
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      #100;
      func_ce = 1'b1;
      func_we = 1'b0;
      func_addr = 8'(address);
      func_ren = address < 128;
      func_raddr = 7'(address);
      @(posedge clk);
      #100;
      func_ce = 1'b0;
      func_ren = 1'b0;
      if (payload_rdata != '0 || sideband_rdata != '0 || (address < 128 && rf_rdata != '0)) begin
        if (!(xsw_macro_fault_pkg::stuck_enable && address == xsw_macro_fault_pkg::stuck_address)) begin
          $error("%s: memory not zero at address %0d", name, address);
          errors++;
        end
      end
    end
  endtask

  task automatic fill(input logic [255:0] value);
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      #100;
      func_ce = 1'b1;
      func_we = 1'b1;
      func_addr = 8'(address);
      func_wdata = value ^ 256'(address);
      func_wen = address < 128;
      func_waddr = 7'(address);
      func_table = value[63:0];
    end
    @(posedge clk);
    #100;
    func_ce = 1'b0;
    func_we = 1'b0;
    func_wen = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #100;
    rst_n = 1'b1;
    if (busy || done || fail != '0 || bist_sel || ram_ce || rf_ren || rf_wen) begin
      $error("outputs not idle after reset");
      errors++;
    end

    // Passing run over memories full of data
    fill({8{32'ha5a5_5a5a}});
    run_bist('0, "clean run");
    check_zero("clean run");

    // Stuck-at-1 cell in bank 1
    xsw_macro_fault_pkg::stuck_instance = "u_bank1";
    xsw_macro_fault_pkg::stuck_address = 77;
    xsw_macro_fault_pkg::stuck_bit = 40;
    xsw_macro_fault_pkg::stuck_value = 1'b1;
    xsw_macro_fault_pkg::stuck_enable = 1'b1;
    run_bist(14'b10_0000_0000_0000, "bank 1 stuck at 1");

    // Stuck-at-0 cell in bank 0 at the last address
    xsw_macro_fault_pkg::stuck_instance = "u_bank0";
    xsw_macro_fault_pkg::stuck_address = 127;
    xsw_macro_fault_pkg::stuck_bit = 0;
    xsw_macro_fault_pkg::stuck_value = 1'b0;
    run_bist(14'b01_0000_0000_0000, "bank 0 stuck at 0");
    xsw_macro_fault_pkg::stuck_enable = 1'b0;

    // Faults on the payload of port 4 and the sideband of port 2
    path_fault = 1'b1;
    path_fault_sideband = 1'b0;
    path_fault_address = 200;
    path_fault_bit = 256 * 4 + 131;
    path_fault_value = 1'b1;
    run_bist(14'b00_0000_0001_0000, "payload 4 stuck at 1");
    path_fault_sideband = 1'b1;
    path_fault_address = 0;
    path_fault_bit = 34 * 2 + 33;
    path_fault_value = 1'b0;
    run_bist(14'b00_0001_0000_0000, "sideband 2 stuck at 0");
    path_fault = 1'b0;

    // A new start clears the flags
    run_bist('0, "rerun");
    check_zero("rerun");

    // Reset in the middle of a run
    @(posedge clk);
    #100;
    start = 1'b1;
    @(posedge clk);
    #100;
    start = 1'b0;
    repeat (700) @(posedge clk);
    #100;
    rst_n = 1'b0;
    @(posedge clk);
    #100;
    rst_n = 1'b1;
    if (busy || done || fail != '0 || ram_ce || rf_ren || rf_wen) begin
      $error("outputs not idle after a reset in a run");
      errors++;
    end
    run_bist('0, "after reset");

    if (errors == 0)
      $display("PASS xsw_mbist");
    else
      $display("FAIL xsw_mbist: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule
