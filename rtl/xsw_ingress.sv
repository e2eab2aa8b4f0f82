// Ingress port: input register, time stamp and parity of each beat
module xsw_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic [16:0]  cycle,
  input  logic         ing_valid,
  input  logic [2:0]   ing_dest,
  input  logic [263:0] ing_data,
  output logic         ing_ready,
  output logic         beat_valid,
  output logic [2:0]   beat_dest,
  output logic [255:0] beat_payload,
  output logic [33:0]  beat_sideband
);

  logic         input_gclk;
  logic [263:0] data_q;
  logic [2:0]   dest_q;
  logic [16:0]  stamp_q;
  logic [7:0]   sync_header;
  logic [7:0]   lane_parity;

  // The reset synchronizer asserts asynchronously, so ready falls without an edge
  assign ing_ready = rst_n && port_enable;

  // Input register
  // The gate takes the raw valid pin. Keep this enable to the pin, a buffer and the gate,
  // because the input delay leaves little of the cycle.
  xsw_clock_gate u_input_gate (
    .clk    (clk),
    .en     (ing_valid || !rst_n),
    .scan_en(scan_en),
    .gclk   (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    data_q <= ing_data;
    dest_q <= ing_dest;
    stamp_q <= cycle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= ing_valid && ing_ready;
  end

  // Payload and sync headers
  always_comb begin
    for (int block = 0; block < 4; block++) begin
      sync_header[2*block +: 2] = data_q[66*block +: 2];
      beat_payload[64*block +: 64] = data_q[66*block+2 +: 64];
    end
  end

  // Odd parity per lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      lane_parity[lane] = ~^beat_payload[32*lane +: 32];
  end

  assign beat_dest = dest_q;
  assign beat_sideband = {~^{stamp_q, sync_header}, lane_parity, stamp_q, sync_header};

endmodule
