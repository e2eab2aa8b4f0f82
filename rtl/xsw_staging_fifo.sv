// Staging FIFO of one ingress, holding beats and their buffer entries until a free write edge
module xsw_staging_fifo #(
  parameter int WIDTH = 290,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [7:0]       push_address,
  input  logic [2:0]       push_queue,
  input  logic             pop,
  input  logic [5:0]       flush,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head_data,
  output logic [7:0]       head_address,
  output logic [2:0]       head_queue,
  output logic             head_live
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [DEPTH-1:0]         live;
  logic [WIDTH-1:0]         entry_data [DEPTH];
  logic [7:0]               entry_address [DEPTH];
  logic [2:0]               entry_queue [DEPTH];
  logic                     control_gclk;
  logic [7:0]               queue_flush;

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_gclk;
    logic [WIDTH-1:0] data_q;
    logic [7:0]       address_q;
    logic [2:0]       queue_q;

    xsw_clock_gate u_gate (
      .clk    (clk),
      .en     ((push && write_pointer == POINTER_WIDTH'(index)) || !rst_n),
      .scan_en(scan_en),
      .gclk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      data_q <= push_data;
      address_q <= push_address;
      queue_q <= push_queue;
    end

    assign entry_data[index] = data_q;
    assign entry_address[index] = address_q;
    assign entry_queue[index] = queue_q;
  end

  // Queue numbers 6 and 7 are never staged
  assign queue_flush = {2'b00, flush};

  // Pointers and live flags
  // A flush of a queue kills its staged beats in place. They still pop in order, so the
  // write timing of the other queues does not move.
  xsw_clock_gate u_control_gate (
    .clk    (clk),
    .en     (push || pop || |flush || !rst_n),
    .scan_en(scan_en),
    .gclk   (control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      live <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      for (int index = 0; index < DEPTH; index++) begin
        if (push && write_pointer == POINTER_WIDTH'(index))
          live[index] <= !queue_flush[push_queue];
        else if (queue_flush[entry_queue[index]])
          live[index] <= 1'b0;
      end
    end
  end

  assign empty = count == '0;
  assign full = count == COUNT_WIDTH'(DEPTH);

  // Head entry
  assign head_data = entry_data[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_queue = entry_queue[read_pointer];
  assign head_live = live[read_pointer];

endmodule
