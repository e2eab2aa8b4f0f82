// Crossbar: the T4 input register of each ingress and the 6x6 select toward the egress
// registers. Each input register holds a one-hot egress for a good beat and another for a
// beat that failed its parity check, so the select is an AND-OR with no index decode and
// drives zeros where no beat is selected. The residence events for the monitors leave at T5.
module xsw_crossbar (
  input  logic              clk,
  input  logic              read_gclk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [16:0]       cycle,
  input  logic [5:0]        read_done,
  input  logic [35:0]       deliver_ok,
  input  logic [35:0]       deliver_error,
  input  logic [6*264-1:0]  read_beat,
  input  logic [6*17-1:0]   read_stamp,
  output logic [6*264-1:0]  egress_beat,
  output logic [5:0]        egress_use,
  output logic [5:0]        egress_error,
  output logic [5:0]        parity_error,
  output logic [5:0]        event_valid,
  output logic [6*3-1:0]    event_egress,
  output logic [6*17-1:0]   event_residence
);

  logic [35:0]  ok_q;
  logic [35:0]  error_q;
  logic [263:0] beat_q [6];

  // T4 flags
  always_ff @(posedge read_gclk) begin
    if (!rst_n) begin
      ok_q <= '0;
      error_q <= '0;
    end else begin
      ok_q <= deliver_ok;
      error_q <= deliver_error;
    end
  end

  for (genvar ingress = 0; ingress < 6; ingress++) begin : g_input
    logic [263:0] beat_reg;
    logic [16:0]  stamp_q;
    logic [5:0]   ok;
    logic         input_gclk;
    logic         event_gclk;
    logic [2:0]   egress_number;
    logic [2:0]   event_egress_q;
    logic [16:0]  event_residence_q;

    assign ok = ok_q[6*ingress +: 6];

    // T4 input register
    xsw_clock_gate u_input_gate (
      .clk    (clk),
      .en     (read_done[ingress] || !rst_n),
      .scan_en(scan_en),
      .gclk   (input_gclk)
    );

    always_ff @(posedge input_gclk) begin
      beat_reg <= read_beat[264*ingress +: 264];
      stamp_q <= read_stamp[17*ingress +: 17];
    end

    assign beat_q[ingress] = beat_reg;

    assign parity_error[ingress] = |error_q[6*ingress +: 6];

    // Residence event at T5
    always_comb begin
      egress_number = '0;
      for (int egress = 0; egress < 6; egress++) begin
        if (ok[egress])
          egress_number = 3'(egress);
      end
    end

    always_ff @(posedge read_gclk) begin
      if (!rst_n)
        event_valid[ingress] <= 1'b0;
      else
        event_valid[ingress] <= |ok;
    end

    xsw_clock_gate u_event_gate (
      .clk    (clk),
      .en     (|ok || !rst_n),
      .scan_en(scan_en),
      .gclk   (event_gclk)
    );

    always_ff @(posedge event_gclk) begin
      if (!rst_n) begin
        event_egress_q <= '0;
        event_residence_q <= '0;
      end else begin
        event_egress_q <= egress_number;
        event_residence_q <= cycle - stamp_q;
      end
    end

    assign event_egress[3*ingress +: 3] = event_egress_q;
    assign event_residence[17*ingress +: 17] = event_residence_q;
  end

  // Select
  always_comb begin
    egress_beat = '0;
    for (int egress = 0; egress < 6; egress++) begin
      egress_use[egress] = 1'b0;
      egress_error[egress] = 1'b0;
      for (int ingress = 0; ingress < 6; ingress++) begin
        egress_beat[264*egress +: 264] |= {264{ok_q[6*ingress+egress]}} & beat_q[ingress];
        egress_use[egress] |= ok_q[6*ingress+egress];
        egress_error[egress] |= error_q[6*ingress+egress];
      end
    end
  end

endmodule
