// One jitter monitor. While enabled it takes the beat event of its configured ingress when the
// event's egress matches, registers the residence, and then keeps the largest residence and a
// saturating count of residences above the bound. Register writes clear before they count.
module xsw_jitter_monitor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            write,
  input  logic [1:0]      write_reg,
  input  logic [16:0]     write_data,
  output logic [8:0]      cfg,
  output logic [16:0]     bound,
  output logic [16:0]     max_residence,
  output logic [15:0]     violations,
  input  logic [5:0]      event_valid,
  input  logic [6*3-1:0]  event_egress,
  input  logic [6*17-1:0] event_residence
);

  localparam logic [1:0] REG_CFG = 2'd0;
  localparam logic [1:0] REG_BOUND = 2'd1;
  localparam logic [1:0] REG_MAX = 2'd2;
  localparam logic [1:0] REG_COUNT = 2'd3;

  logic [2:0]  ingress;
  logic [2:0]  egress;
  logic        enable;
  logic        write_cfg;
  logic        write_bound;
  logic        clear_max;
  logic        clear_count;
  logic        selected;
  logic [16:0] selected_residence;
  logic        sample_valid;
  logic [16:0] sample_residence;
  logic        raise_max;
  logic        count_up;
  logic        cfg_gclk;
  logic        bound_gclk;
  logic        sample_gclk;
  logic        max_gclk;
  logic        count_gclk;

  assign write_cfg = write && write_reg == REG_CFG;
  assign write_bound = write && write_reg == REG_BOUND;
  assign clear_max = write_cfg || (write && write_reg == REG_MAX);
  assign clear_count = write_cfg || (write && write_reg == REG_COUNT);

  // Configuration
  xsw_clock_gate u_cfg_gate (
    .clk    (clk),
    .en     (write_cfg || !rst_n),
    .scan_en(scan_en),
    .gclk   (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk) begin
    if (!rst_n) begin
      ingress <= '0;
      egress <= '0;
      enable <= 1'b0;
    end else begin
      ingress <= write_data[2:0];
      egress <= write_data[5:3];
      enable <= write_data[8];
    end
  end

  // Bits 7:6 are unused
  assign cfg = {enable, 2'b00, egress, ingress};

  xsw_clock_gate u_bound_gate (
    .clk    (clk),
    .en     (write_bound || !rst_n),
    .scan_en(scan_en),
    .gclk   (bound_gclk)
  );

  always_ff @(posedge bound_gclk) begin
    if (!rst_n)
      bound <= '0;
    else
      bound <= write_data;
  end

  // Event select
  // Ingress numbers 6 and 7 select no event.
  always_comb begin
    selected = 1'b0;
    selected_residence = '0;
    for (int port = 0; port < 6; port++) begin
      if (ingress == 3'(port)) begin
        selected = enable && event_valid[port] && event_egress[3*port +: 3] == egress;
        selected_residence = event_residence[17*port +: 17];
      end
    end
  end

  // Selected event register
  // A configuration write drops the event in flight, so it is never judged after the clear.
  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= selected && !write_cfg;
  end

  xsw_clock_gate u_sample_gate (
    .clk    (clk),
    .en     (selected || !rst_n),
    .scan_en(scan_en),
    .gclk   (sample_gclk)
  );

  always_ff @(posedge sample_gclk) begin
    if (!rst_n)
      sample_residence <= '0;
    else
      sample_residence <= selected_residence;
  end

  // Maximum and violation count
  assign raise_max = sample_valid && sample_residence > max_residence;
  assign count_up = sample_valid && sample_residence > bound && violations != '1;

  xsw_clock_gate u_max_gate (
    .clk    (clk),
    .en     (raise_max || clear_max || !rst_n),
    .scan_en(scan_en),
    .gclk   (max_gclk)
  );

  always_ff @(posedge max_gclk) begin
    if (!rst_n || clear_max)
      max_residence <= '0;
    else
      max_residence <= sample_residence;
  end

  xsw_clock_gate u_count_gate (
    .clk    (clk),
    .en     (count_up || clear_count || !rst_n),
    .scan_en(scan_en),
    .gclk   (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!rst_n || clear_count)
      violations <= '0;
    else
      violations <= violations + 16'd1;
  end

endmodule
