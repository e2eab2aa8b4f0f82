// Pointers and counts of the six virtual output queues of one buffer. The tail moves when a
// beat is accepted into the staging FIFO and the head when a read removes a beat at T3. Two
// counts are kept: stored beats, which the read side may take, and entries in use, which
// include staged beats and decide a full region. A flush returns the queue to its base, empty.
module xsw_voq_pointers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] region_base,
  input  logic [53:0] region_size,
  input  logic [5:0]  flush,
  input  logic [5:0]  allocate,
  input  logic [5:0]  commit,
  input  logic [5:0]  remove,
  output logic [47:0] tail,
  output logic [47:0] head,
  output logic [5:0]  stored,
  output logic [5:0]  full,
  output logic [53:0] level
);

  for (genvar queue = 0; queue < 6; queue++) begin : g_queue
    logic [7:0] base;
    logic [8:0] size;
    logic [7:0] last;
    logic [7:0] head_q;
    logic [7:0] tail_q;
    logic [8:0] stored_q;
    logic       stored_any;
    logic [8:0] level_q;
    logic       head_gclk;
    logic       tail_gclk;
    logic       stored_gclk;
    logic       level_gclk;

    assign base = region_base[8*queue +: 8];
    assign size = region_size[9*queue +: 9];

    // A full 256-entry region wraps through base - 1 like any other
    assign last = base + size[7:0] - 8'd1;

    // Each group has a gate of its own, so the events only open gates and the data inputs
    // come from flops
    xsw_clock_gate u_head_gate (
      .clk    (clk),
      .en     (remove[queue] || flush[queue] || !rst_n),
      .scan_en(scan_en),
      .gclk   (head_gclk)
    );

    always_ff @(posedge head_gclk) begin
      if (!rst_n)
        head_q <= '0;
      else if (flush[queue] || head_q == last)
        head_q <= base;
      else
        head_q <= head_q + 8'd1;
    end

    xsw_clock_gate u_tail_gate (
      .clk    (clk),
      .en     (allocate[queue] || flush[queue] || !rst_n),
      .scan_en(scan_en),
      .gclk   (tail_gclk)
    );

    always_ff @(posedge tail_gclk) begin
      if (!rst_n)
        tail_q <= '0;
      else if (flush[queue] || tail_q == last)
        tail_q <= base;
      else
        tail_q <= tail_q + 8'd1;
    end

    // Stored beats: a write and a read of one buffer never share an edge
    xsw_clock_gate u_stored_gate (
      .clk    (clk),
      .en     (commit[queue] || remove[queue] || flush[queue] || !rst_n),
      .scan_en(scan_en),
      .gclk   (stored_gclk)
    );

    always_ff @(posedge stored_gclk) begin
      if (!rst_n || flush[queue]) begin
        stored_q <= '0;
        stored_any <= 1'b0;
      end else if (commit[queue]) begin
        stored_q <= stored_q + 9'd1;
        stored_any <= 1'b1;
      end else begin
        stored_q <= stored_q - 9'd1;
        stored_any <= stored_q != 9'd1;
      end
    end

    // Entries in use: an allocation and a read in one cycle cancel. The step is chosen by the
    // read, which comes from flops, because the allocation waits for the drop decision.
    xsw_clock_gate u_level_gate (
      .clk    (clk),
      .en     ((allocate[queue] ^ remove[queue]) || flush[queue] || !rst_n),
      .scan_en(scan_en),
      .gclk   (level_gclk)
    );

    always_ff @(posedge level_gclk) begin
      if (!rst_n || flush[queue])
        level_q <= '0;
      else if (remove[queue])
        level_q <= level_q - 9'd1;
      else
        level_q <= level_q + 9'd1;
    end

    assign head[8*queue +: 8] = head_q;
    assign tail[8*queue +: 8] = tail_q;
    assign stored[queue] = stored_any;
    assign full[queue] = level_q >= size;
    assign level[9*queue +: 9] = level_q;
  end

endmodule
