// March C- test of the twelve buffer memories and the two slot-table banks, all in parallel.
// One engine walks the 256-entry memories and a second the 128-entry banks, one operation per
// cycle, and both drive registered controls to the wrapper muxes. Each read is checked in two
// registered steps (32-bit groups, then the whole word) and sets a sticky fail flag.
module xsw_mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic [13:0]       fail,
  output logic              bist_sel,
  output logic              ram_ce,
  output logic              ram_we,
  output logic [7:0]        ram_addr,
  output logic              ram_wbit,
  input  logic [6*256-1:0]  payload_rdata,
  input  logic [6*34-1:0]   sideband_rdata,
  output logic              rf_ren,
  output logic [6:0]        rf_raddr,
  output logic              rf_wen,
  output logic [6:0]        rf_waddr,
  output logic              rf_wbit,
  input  logic [2*64-1:0]   rf_rdata
);

  localparam int PORTS = 6;
  localparam int BANKS = 2;

  logic       gclk;
  logic [1:0] running;
  logic [1:0] op_read;
  logic [1:0] op_write;
  logic [1:0] op_wbit;
  logic [1:0] op_expect;
  logic [7:0] ram_address;
  logic [6:0] bank_address;
  logic [2:0] drain;

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  function automatic logic element_reads(logic [2:0] element, logic second_op);
    return element != 3'd0 && !second_op;
  endfunction

  function automatic logic element_writes(logic [2:0] element, logic second_op);
    return element == 3'd0 || (second_op && element <= 3'd4);
  endfunction

  function automatic logic element_has_two_ops(logic [2:0] element);
    return element >= 3'd1 && element <= 3'd4;
  endfunction

  function automatic logic element_descends(logic [2:0] element);
    return element == 3'd3 || element == 3'd4;
  endfunction

  xsw_clock_gate u_engine_gate (
    .clk    (clk),
    .en     (busy || start || !rst_n),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // Address engines, 0 for the 256-entry memories and 1 for the banks
  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    localparam int WIDTH = engine == 0 ? 8 : 7;

    logic [2:0]       element;
    logic [WIDTH-1:0] address;
    logic             second_op;
    logic             active;
    logic             descends;
    logic             last_address;

    assign descends = element_descends(element);
    assign last_address = descends ? address == '0 : &address;

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        element <= '0;
        address <= '0;
        second_op <= 1'b0;
        active <= 1'b0;
      end else if (start) begin
        element <= '0;
        address <= '0;
        second_op <= 1'b0;
        active <= 1'b1;
      end else if (active) begin
        if (element_has_two_ops(element) && !second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (!last_address)
            address <= descends ? address - 1'b1 : address + 1'b1;
          else if (element == 3'd5)
            active <= 1'b0;
          else begin
            element <= element + 3'd1;
            address <= element_descends(element + 3'd1) ? '1 : '0;
          end
        end
      end
    end

    assign running[engine] = active;
    assign op_read[engine] = active && element_reads(element, second_op);
    assign op_write[engine] = active && element_writes(element, second_op);
    assign op_wbit[engine] = element == 3'd1 || element == 3'd3;
    assign op_expect[engine] = element == 3'd2 || element == 3'd4;
  end

  assign ram_address = g_engine[0].address;
  assign bank_address = g_engine[1].address;

  // Memory controls and the read pipeline
  logic [1:0] issue_read;
  logic [1:0] issue_expect;
  logic [1:0] sample_read;
  logic [1:0] sample_expect;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
      ram_wbit <= 1'b0;
      rf_ren <= 1'b0;
      rf_raddr <= '0;
      rf_wen <= 1'b0;
      rf_waddr <= '0;
      rf_wbit <= 1'b0;
      issue_read <= '0;
      issue_expect <= '0;
      sample_read <= '0;
      sample_expect <= '0;
    end else begin
      ram_ce <= op_read[0] || op_write[0];
      ram_we <= op_write[0];
      ram_addr <= ram_address;
      ram_wbit <= op_wbit[0];
      rf_ren <= op_read[1];
      rf_raddr <= bank_address;
      rf_wen <= op_write[1];
      rf_waddr <= bank_address;
      rf_wbit <= op_wbit[1];
      issue_read <= op_read;
      issue_expect <= op_expect;
      sample_read <= issue_read;
      sample_expect <= issue_expect;
    end
  end

  // Read check, first step: one flag per 32-bit group (17 bits for the sideband)
  logic [PORTS*8-1:0] payload_group_error;
  logic [PORTS*2-1:0] sideband_group_error;
  logic [BANKS*2-1:0] bank_group_error;

  always_ff @(posedge gclk) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int group = 0; group < 8; group++) begin
        payload_group_error[8*port+group] <= rst_n && sample_read[0]
            && payload_rdata[256*port+32*group +: 32] != {32{sample_expect[0]}};
      end
      for (int group = 0; group < 2; group++) begin
        sideband_group_error[2*port+group] <= rst_n && sample_read[0]
            && sideband_rdata[34*port+17*group +: 17] != {17{sample_expect[0]}};
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int group = 0; group < 2; group++) begin
        bank_group_error[2*bank+group] <= rst_n && sample_read[1]
            && rf_rdata[64*bank+32*group +: 32] != {32{sample_expect[1]}};
      end
    end
  end

  // Read check, second step, and the run status
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fail <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      drain <= '0;
    end else if (start) begin
      fail <= '0;
      busy <= 1'b1;
      done <= 1'b0;
      drain <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (|payload_group_error[8*port +: 8])
          fail[port] <= 1'b1;
        if (|sideband_group_error[2*port +: 2])
          fail[PORTS+port] <= 1'b1;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (|bank_group_error[2*bank +: 2])
          fail[2*PORTS+bank] <= 1'b1;
      end

      // The last read reaches the fail flags three edges after the engines stop
      drain <= {drain[1:0], |running};
      if (busy && !(|running) && drain == '0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign bist_sel = busy;

endmodule
