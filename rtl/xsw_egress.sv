// Egress port: output register with idle and error substitution
module xsw_egress (
  input  logic         clk,
  input  logic         read_gclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grant,
  input  logic [263:0] beat,
  input  logic         use_beat,
  input  logic         error,
  output logic         egr_valid,
  output logic [263:0] egr_data
);

  // Bit 0 of a block goes first on the line, so a control header has bit 0 set and bit 1 clear
  localparam logic [65:0] IDLE_BLOCK = {64'h0000_0000_0000_001E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {64'h3C78_F1E3_C78F_1E1E, 2'b01};

  logic [263:0] fill;
  logic         output_gclk;

  // The crossbar drives zeros when it selects no beat, so the fill is ORed in
  assign fill = use_beat ? '0 : error ? {4{ERROR_BLOCK}} : {4{IDLE_BLOCK}};

  always_ff @(posedge read_gclk) begin
    if (!rst_n)
      egr_valid <= 1'b0;
    else
      egr_valid <= grant;
  end

  // T5 output register
  xsw_clock_gate u_output_gate (
    .clk    (clk),
    .en     (grant || !rst_n),
    .scan_en(scan_en),
    .gclk   (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    egr_data <= beat | fill;
  end

endmodule
