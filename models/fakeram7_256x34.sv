// Behavioural model of the kit's fakeram7_256x34 with its pin names
module fakeram7_256x34 (
  output logic [34-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [34-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [34-1:0] mem [0:256-1];
  string         path;

  initial path = $sformatf("%m");

  // Read data is only defined in the cycle after an enabled access, as in the kit's model
  always_ff @(posedge clk) begin
    if (ce_in) begin
      logic [34-1:0] word;
      if (we_in)
        mem[addr_in] <= wd_in;
      word = mem[addr_in];
      if (xsw_macro_fault_pkg::stuck_here(path, int'(addr_in)))
        word[xsw_macro_fault_pkg::stuck_bit] = xsw_macro_fault_pkg::stuck_value;
      rd_out <= word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
