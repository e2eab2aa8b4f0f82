// Behavioural model of the kit's fakeregfile_128x64 with its pin names
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  string       path;

  // Contents and read data start at zero, so nothing reads as unknown
  initial begin
    path = $sformatf("%m");
    for (int index = 0; index < 128; index++)
      memory[index] = '0;
    rdata_out = '0;
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port holds its data until the next read
  always @(posedge rclk) begin
    logic [63:0] word;
    if (ren_in) begin
      word = memory[raddr_in];
      if (xsw_macro_fault_pkg::stuck_here(path, int'(raddr_in)))
        word[xsw_macro_fault_pkg::stuck_bit] = xsw_macro_fault_pkg::stuck_value;
      rdata_out <= word;
    end
  end

endmodule
