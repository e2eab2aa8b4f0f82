// Unit test of one jitter monitor against a cycle model, with random events and writes
`timescale 1ps / 1ps

module xsw_jitter_monitor_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #457 clk = ~clk;

  logic            write = 1'b0;
  logic [1:0]      write_reg = '0;
  logic [16:0]     write_data = '0;
  logic [8:0]      cfg;
  logic [16:0]     bound;
  logic [16:0]     max_residence;
  logic [15:0]     violations;
  logic [5:0]      event_valid = '0;
  logic [6*3-1:0]  event_egress = '0;
  logic [6*17-1:0] event_residence = '0;

  xsw_jitter_monitor u_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .write          (write),
    .write_reg      (write_reg),
    .write_data     (write_data),
    .cfg            (cfg),
    .bound          (bound),
    .max_residence  (max_residence),
    .violations     (violations),
    .event_valid    (event_valid),
    .event_egress   (event_egress),
    .event_residence(event_residence)
  );

  // Model: an event is judged two edges after it is presented, unless a configuration write
  // comes in between, and a clear at the edge of judgement wins
  logic [8:0]  model_cfg = '0;
  logic [16:0] model_bound = '0;
  logic [16:0] model_max = '0;
  logic [15:0] model_count = '0;
  bit          pending = 1'b0;
  logic [16:0] pending_residence;
  int          judged = 0;
  int          exceeded = 0;
  int          errors = 0;

  always @(posedge clk) begin
    bit          take;
    logic [16:0] taken;
    bit          write_cfg;
    take = 1'b0;
    taken = '0;
    if (model_cfg[8] && model_cfg[2:0] < 6 && event_valid[model_cfg[2:0]]
        && event_egress[3*model_cfg[2:0] +: 3] == model_cfg[5:3]) begin
      take = 1'b1;
      taken = event_residence[17*model_cfg[2:0] +: 17];
    end
    write_cfg = write && write_reg == 2'd0;

    if (!rst_n) begin
      model_cfg = '0;
      model_bound = '0;
      model_max = '0;
      model_count = '0;
      pending = 1'b0;
    end else begin
      if (pending) begin
        judged++;
        if (pending_residence > model_max)
          model_max = pending_residence;
        if (pending_residence > model_bound) begin
          exceeded++;
          if (model_count != 16'hffff)
            model_count = model_count + 16'd1;
        end
      end
      if (write) begin
        case (write_reg)
          2'd0: begin
            model_cfg = write_data[8:0] & 9'h13f;
            model_max = '0;
            model_count = '0;
          end
          2'd1: model_bound = write_data;
          2'd2: model_max = '0;
          default: model_count = '0;
        endcase
      end
      pending = take && !write_cfg;
      pending_residence = taken;
    end
  end

  always @(negedge clk) begin
    if (cfg != model_cfg || bound != model_bound || max_residence != model_max
        || violations != model_count) begin
      $error("cfg %h/%h bound %h/%h max %h/%h count %h/%h", cfg, model_cfg, bound, model_bound,
             max_residence, model_max, violations, model_count);
      errors++;
    end
  end

  task automatic write_register(input logic [1:0] register, input logic [16:0] data);
    write = 1'b1;
    write_reg = register;
    write_data = data;
  endtask

  task automatic random_events(input int density);
    for (int port = 0; port < 6; port++) begin
      event_valid[port] = $urandom_range(0, 99) < density;
      event_egress[3*port +: 3] = 3'($urandom_range(0, 6));
      event_residence[17*port +: 17] = 17'($urandom_range(5, 400));
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #100;
    rst_n = 1'b1;

    // Random traffic and register writes
    for (int cycle = 0; cycle < 200000; cycle++) begin
      write = 1'b0;
      random_events(60);
      case ($urandom_range(0, 199))
        0: write_register(2'd0, {8'($urandom), 1'b1, 2'($urandom), 3'($urandom_range(0, 6)),
                                 3'($urandom_range(0, 7))});
        1: write_register(2'd0, {8'($urandom), 1'b0, 2'($urandom), 3'($urandom), 3'($urandom)});
        2, 3: write_register(2'd1, 17'($urandom_range(0, 420)));
        4: write_register(2'd2, 17'($urandom));
        5: write_register(2'd3, 17'($urandom));
        default: ;
      endcase
      @(posedge clk);
      #100;
    end
    write = 1'b0;

    // Saturation of the count
    write_register(2'd1, 17'd10);
    @(posedge clk);
    #100;
    write_register(2'd0, {8'd0, 1'b1, 2'd0, 3'd4, 3'd2});
    @(posedge clk);
    #100;
    write = 1'b0;
    event_valid = '0;
    event_valid[2] = 1'b1;
    event_egress[3*2 +: 3] = 3'd4;
    event_residence[17*2 +: 17] = 17'd11;
    repeat (70000) @(posedge clk);
    #100;
    if (violations != 16'hffff) begin
      $error("count did not saturate: %h", violations);
      errors++;
    end

    // A clear in the cycle of an increment wins
    write_register(2'd3, '0);
    @(posedge clk);
    #100;
    write = 1'b0;
    if (violations != '0) begin
      $error("clear lost against an increment");
      errors++;
    end
    @(posedge clk);
    #100;

    // Reset in the middle of traffic
    rst_n = 1'b0;
    @(posedge clk);
    #100;
    rst_n = 1'b1;
    if (cfg != '0 || bound != '0 || max_residence != '0 || violations != '0) begin
      $error("registers not cleared by reset");
      errors++;
    end

    $display("judged %0d beats, %0d above the bound", judged, exceeded);
    if (judged < 1000 || exceeded < 100) begin
      $error("too few beats judged");
      errors++;
    end
    if (errors == 0)
      $display("PASS xsw_jitter_monitor");
    else
      $display("FAIL xsw_jitter_monitor: %0d errors", errors);
    $finish;
  end

endmodule
