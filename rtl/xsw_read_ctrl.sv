// Read-side control. A short flight register of slot-table reads sits beside the root clock
// gate, and the gate stays open for the six edges after every read, so each valid bit of the
// read path can fall after its last grant. The T1 entry register is decoded into one-hot
// grants per ingress (lowest egress served) and a grant pipeline per egress. egr_sof has its
// own ungated pipeline, so it does not depend on the grants of slot 0.
module xsw_read_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        table_read,
  input  logic        frame_start,
  input  logic [23:0] entry_rdata,
  output logic        read_gclk,
  output logic [35:0] grant,
  output logic [5:0]  egress_grant,
  output logic        egr_sof,
  output logic        pipeline_empty
);

  logic [5:0]  flight_q;
  logic [5:0]  sof_q;
  logic        entry_gclk;
  logic [23:0] entry_q;
  logic [5:0]  egress_valid;
  logic [2:0]  source [6];
  logic [5:0]  egress_t2;
  logic [5:0]  egress_t3;

  // Read flight and root gate
  always_ff @(posedge clk) begin
    if (!rst_n)
      flight_q <= '0;
    else
      flight_q <= {flight_q[4:0], table_read};
  end

  xsw_clock_gate u_root_gate (
    .clk    (clk),
    .en     (|flight_q || !rst_n),
    .scan_en(scan_en),
    .gclk   (read_gclk)
  );

  assign pipeline_empty = flight_q == '0;

  // Frame marker
  always_ff @(posedge clk) begin
    if (!rst_n)
      sof_q <= '0;
    else
      sof_q <= {sof_q[4:0], frame_start};
  end

  assign egr_sof = sof_q[5];

  // T1 entry register
  xsw_clock_gate u_entry_gate (
    .clk    (clk),
    .en     (flight_q[0] || !rst_n),
    .scan_en(scan_en),
    .gclk   (entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    if (!rst_n)
      entry_q <= '0;
    else
      entry_q <= entry_rdata;
  end

  // Entry decode
  // Ingress numbers 6 and 7 are no grant
  always_comb begin
    for (int egress = 0; egress < 6; egress++) begin
      source[egress] = entry_q[4*egress +: 3];
      egress_valid[egress] = flight_q[1] && entry_q[4*egress+3] && source[egress] < 3'd6;
    end
  end

  always_comb begin
    for (int ingress = 0; ingress < 6; ingress++) begin
      logic taken;
      taken = 1'b0;
      for (int egress = 0; egress < 6; egress++) begin
        logic match;
        match = egress_valid[egress] && source[egress] == 3'(ingress);
        grant[6*ingress+egress] = match && !taken;
        taken = taken || match;
      end
    end
  end

  // Egress grant pipeline, T2 to T4
  always_ff @(posedge read_gclk) begin
    if (!rst_n) begin
      egress_t2 <= '0;
      egress_t3 <= '0;
      egress_grant <= '0;
    end else begin
      egress_t2 <= egress_valid;
      egress_t3 <= egress_t2;
      egress_grant <= egress_t3;
    end
  end

endmodule
