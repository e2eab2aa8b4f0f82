// Unit test of the APB bridge against a small core half, with both resets
`timescale 1ps / 1ps

module xsw_apb_bridge_tb;

  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn_pin = 1'b0;
  logic rst_pin = 1'b0;
  logic presetn;
  logic core_rst_n;

  always #5000 pclk = ~pclk;
  always #457 clk = ~clk;

  xsw_reset_sync u_apb_reset (
    .clk      (pclk),
    .arst_n   (presetn_pin),
    .test_mode(1'b0),
    .rst_n    (presetn)
  );

  xsw_reset_sync u_core_reset (
    .clk      (clk),
    .arst_n   (rst_pin),
    .test_mode(1'b0),
    .rst_n    (core_rst_n)
  );

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        req;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        bridge_ready;

  xsw_apb_bridge u_apb_bridge (
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .core_rst_n(core_rst_n),
    .core_ready(bridge_ready),
    .req       (req),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_write (req_write),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ack_err   (ack_err)
  );

  int errors = 0;

  // Core half: a synchronizer, a register array, an adjustable latency and the rule that a
  // request found raised after a reset, or raised before the bridge has shown its reset status
  // low and high again, is answered with an error and not executed
  typedef enum {CORE_IDLE, CORE_BUSY, CORE_ACK} core_state_t;

  core_state_t core_state;
  logic        req_first;
  logic        req_seen;
  logic        ready_first;
  logic        ready_seen;
  bit          saw_low;
  logic [31:0] registers [1024];
  int          core_latency = 3;
  int          release_delay = 0;
  int          release_count;
  int          countdown;
  int          since_reset;
  bit          after_reset;
  int          executed = 0;
  int          rejected_stale = 0;
  logic [11:0] taken_addr;
  logic [31:0] taken_wdata;
  logic        taken_write;

  initial begin
    for (int index = 0; index < 1024; index++)
      registers[index] = 32'hdead_0000 | index;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      req_first <= 1'b0;
      req_seen <= 1'b0;
      ready_first <= 1'b1;
      ready_seen <= 1'b1;
      saw_low <= 1'b0;
      ack <= 1'b0;
      ack_err <= 1'b0;
      ack_rdata <= '0;
      core_state <= CORE_IDLE;
      since_reset <= 0;
      after_reset <= 1'b1;
    end else begin
      req_first <= req;
      req_seen <= req_first;
      ready_first <= bridge_ready;
      ready_seen <= ready_first;
      if (!ready_seen)
        saw_low <= 1'b1;
      if (since_reset < 2)
        since_reset <= since_reset + 1;
      case (core_state)
        CORE_IDLE: begin
          if (since_reset >= 2) begin
            if (req_seen && after_reset) begin
              ack <= 1'b1;
              ack_err <= 1'b1;
              ack_rdata <= '0;
              rejected_stale <= rejected_stale + 1;
              release_count <= release_delay;
              core_state <= CORE_ACK;
            end else if (req_seen) begin
              taken_addr <= req_addr;
              taken_wdata <= req_wdata;
              taken_write <= req_write;
              countdown <= core_latency;
              release_count <= release_delay;
              core_state <= CORE_BUSY;
            end
            if (saw_low && ready_seen && !req_seen)
              after_reset <= 1'b0;
          end
        end

        CORE_BUSY: begin
          if (countdown > 0) begin
            countdown <= countdown - 1;
          end else begin
            executed <= executed + 1;
            ack <= 1'b1;
            if (taken_addr >= 12'h800) begin
              ack_err <= 1'b1;
              ack_rdata <= '0;
            end else if (taken_write) begin
              registers[taken_addr[11:2]] <= taken_wdata;
              ack_err <= 1'b0;
              ack_rdata <= '0;
            end else begin
              ack_err <= 1'b0;
              ack_rdata <= registers[taken_addr[11:2]];
            end
            core_state <= CORE_ACK;
          end
        end

        default: begin
          if (req_seen) begin
            release_count <= release_delay;
          end else if (release_count > 0) begin
            release_count <= release_count - 1;
          end else begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Held fields must not move under a core access
  always @(posedge clk) begin
    if (core_rst_n && core_state != CORE_IDLE && !after_reset) begin
      if (req_addr != taken_addr || req_wdata != taken_wdata || req_write != taken_write) begin
        $error("held request changed under a core access");
        errors++;
      end
    end
  end

  // APB response rules, checked in the middle of each pclk cycle
  always @(negedge pclk) begin
    if (pready && !(psel && penable)) begin
      $error("pready outside an access phase");
      errors++;
    end
    if (prdata != '0 && !(psel && penable && pready && !pwrite)) begin
      $error("prdata %h outside the end of a read", prdata);
      errors++;
    end
    if (!presetn && (pready || pslverr)) begin
      $error("response during presetn");
      errors++;
    end
  end

  // Requests raised, and requests dropped for a core reset
  int requests = 0;
  int abandoned = 0;
  always @(posedge req) requests++;
  always @(posedge pclk) begin
    if (u_apb_bridge.abandon)
      abandoned++;
  end

  // APB master, reset with the bridge
  bit          master_reset = 1'b0;
  always @(negedge presetn_pin) master_reset = 1'b1;

  bit          last_error;
  logic [31:0] last_rdata;
  int          last_cycles;
  bit          last_aborted;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #100;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    last_cycles = 1;
    last_aborted = 1'b0;
    master_reset = 1'b0;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      last_cycles++;
      if (master_reset) begin
        last_aborted = 1'b1;
        break;
      end
      if (pready) begin
        last_error = pslverr;
        last_rdata = prdata;
        break;
      end
      if (last_cycles > 400) begin
        $error("access to %h never ended", address);
        errors++;
        break;
      end
    end
    @(posedge pclk);
    #100;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input bit error);
    apb_access(1'b1, address, data);
    if (last_aborted || last_error != error) begin
      $error("write %h: pslverr %0d, expected %0d", address, last_error, error);
      errors++;
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] data, input bit error);
    apb_access(1'b0, address, '0);
    if (last_aborted || last_error != error || last_rdata != data) begin
      $error("read %h: %h pslverr %0d, expected %h pslverr %0d", address, last_rdata, last_error,
             data, error);
      errors++;
    end
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  initial begin
    int executed_start;
    int first_requests;
    int saw_abandon;
    int saw_stale;
    int writes_taken;
    int writes_refused;
    logic [31:0] bound_value;

    // Both resets at power-up
    wait_pclk(3);
    presetn_pin = 1'b1;
    rst_pin = 1'b1;
    wait_pclk(4);

    // Plain accesses
    write_check(12'h410, 32'h1234_5678, 1'b0);
    $display("write with a core latency of %0d clk cycles: %0d pclk cycles", core_latency, last_cycles);
    read_check(12'h410, 32'h1234_5678, 1'b0);
    $display("read with a core latency of %0d clk cycles: %0d pclk cycles", core_latency, last_cycles);
    read_check(12'h414, 32'hdead_0105, 1'b0);
    write_check(12'h900, 32'h1, 1'b1);
    read_check(12'h904, 32'h0, 1'b1);

    // Random accesses with a varying core latency
    for (int step = 0; step < 200; step++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = {2'b00, 8'($urandom_range(0, 255)), 2'b00};
      data = $urandom;
      core_latency = $urandom_range(0, 20);
      write_check(address, data, 1'b0);
      read_check(address, data, 1'b0);
    end

    // Core held in reset: errors and no request
    rst_pin = 1'b0;
    wait_pclk(3);
    first_requests = requests;
    executed_start = executed;
    write_check(12'h420, 32'h5555_aaaa, 1'b1);
    read_check(12'h420, 32'h0, 1'b1);
    if (requests != first_requests || executed != executed_start) begin
      $error("request raised while the core was in reset");
      errors++;
    end

    // Access in the first cycle after the core reset ends, then once synchronized
    rst_pin = 1'b1;
    apb_access(1'b0, 12'h410, '0);
    $display("read at core reset release: pslverr %0d", last_error);
    wait_pclk(2);
    read_check(12'h414, 32'hdead_0105, 1'b0);

    // Core reset while an access waits for the core
    core_latency = 200;
    executed_start = executed;
    fork
      write_check(12'h430, 32'h0bad_0bad, 1'b1);
      begin
        wait (core_state == CORE_BUSY);
        #3000;
        rst_pin = 1'b0;
        wait_pclk(6);
        rst_pin = 1'b1;
      end
    join
    if (executed != executed_start || req) begin
      $error("access executed or req still high after a core reset");
      errors++;
    end
    core_latency = 3;
    wait_pclk(4);
    read_check(12'h430, 32'hdead_010c, 1'b0);

    // Short core resets across a waiting write, at several phases
    saw_abandon = 0;
    saw_stale = 0;
    for (int trial = 0; trial < 40; trial++) begin
      int stale_before;
      int abandoned_before;
      stale_before = rejected_stale;
      abandoned_before = abandoned;
      executed_start = executed;
      core_latency = 40;
      fork
        write_check(12'h440, 32'h7777_0000 | trial, 1'b1);
        begin
          wait (core_state == CORE_BUSY);
          #(1000 + 397 * trial);
          rst_pin = 1'b0;
          #(500 + 677 * trial);
          rst_pin = 1'b1;
        end
      join
      if (executed != executed_start) begin
        $error("write across a short core reset was executed");
        errors++;
      end
      if (rejected_stale != stale_before)
        saw_stale++;
      if (abandoned != abandoned_before)
        saw_abandon++;
      core_latency = $urandom_range(0, 6);
      // The reset status takes four pclk edges after the release to cross back
      wait_pclk(4);
      read_check(12'h440, 32'hdead_0110, 1'b0);
    end
    $display("short core resets: %0d answered by the core, %0d dropped by the bridge",
             saw_stale, saw_abandon);

    // Short core resets in the setup phase or the first wait state, before the request is raised:
    // the bridge may not yet have synchronized the reset when it would raise the request
    for (int trial = 0; trial < 40; trial++) begin
      executed_start = executed;
      core_latency = 3;
      fork
        write_check(12'h448, 32'h4444_0000 | trial, 1'b1);
        begin
          @(posedge psel);
          #(500 * trial);
          rst_pin = 1'b0;
          #(1500 + 100 * trial);
          rst_pin = 1'b1;
        end
      join
      if (executed != executed_start) begin
        $error("write with a core reset in its setup phase was executed (trial %0d)", trial);
        errors++;
      end
      wait_pclk(4);
      read_check(12'h448, 32'hdead_0112, 1'b0);
    end

    // Core reset releases swept in 500 ps steps against a write set up at a fixed pclk edge.
    // Near the middle of the sweep the reset status rises at the launch edge of a write whose
    // setup phase saw it low.
    bound_value = 32'hdead_0113;
    writes_taken = 0;
    writes_refused = 0;
    for (int step = 0; step < 180; step++) begin
      logic [31:0] data;
      data = 32'h5151_0000 | step;
      core_latency = 3;
      executed_start = executed;
      @(posedge pclk);
      fork
        begin
          #300;
          rst_pin = 1'b0;
          #(1700 + 500 * step);
          rst_pin = 1'b1;
        end
        begin
          wait_pclk(7);
          apb_access(1'b1, 12'h44c, data);
        end
      join
      if (last_aborted || last_cycles < 3) begin
        $error("write at release step %0d ended after %0d pclk cycles", step, last_cycles);
        errors++;
      end

      // Whatever the core still does for this write is over before the read
      wait_pclk(6);
      if (last_error) begin
        writes_refused++;
        if (executed != executed_start) begin
          $error("write at release step %0d answered with pslverr and executed", step);
          errors++;
        end
      end else begin
        writes_taken++;
        bound_value = data;
      end
      read_check(12'h44c, bound_value, 1'b0);
      bound_value = last_rdata;
    end
    $display("core reset release sweep: %0d writes taken, %0d refused", writes_taken, writes_refused);
    if (writes_taken == 0 || writes_refused == 0) begin
      $error("the release sweep did not cross from taken to refused writes");
      errors++;
    end

    // presetn while the core executes a write: it completes once and its response is dropped
    core_latency = 60;
    executed_start = executed;
    fork
      apb_access(1'b1, 12'h450, 32'hcafe_f00d);
      begin
        wait (core_state == CORE_BUSY);
        #2000;
        presetn_pin = 1'b0;
        #1;
        if (pready || pslverr) begin
          $error("pready or pslverr still high after presetn");
          errors++;
        end
        wait_pclk(2);
        presetn_pin = 1'b1;
      end
    join
    if (!last_aborted) begin
      $error("access was not cut by presetn");
      errors++;
    end

    // Access in the first cycle after presetn ends sees the write and not the stale response
    core_latency = 2;
    read_check(12'h450, 32'hcafe_f00d, 1'b0);
    $display("first read after presetn: %0d pclk cycles", last_cycles);
    if (executed != executed_start + 2) begin
      $error("expected 2 executed accesses around presetn, got %0d", executed - executed_start);
      errors++;
    end

    // presetn while the core holds its acknowledge high for a long time
    core_latency = 2;
    release_delay = 80;
    executed_start = executed;
    fork
      apb_access(1'b1, 12'h454, 32'hfeed_beef);
      begin
        wait (ack);
        presetn_pin = 1'b0;
        wait_pclk(1);
        presetn_pin = 1'b1;
      end
    join
    release_delay = 0;
    read_check(12'h454, 32'hfeed_beef, 1'b0);
    $display("first read after presetn with a slow acknowledge: %0d pclk cycles", last_cycles);
    if (executed != executed_start + 2) begin
      $error("expected 2 executed accesses around presetn, got %0d", executed - executed_start);
      errors++;
    end

    // presetn short and early in the request, with the response on its way
    for (int trial = 0; trial < 40; trial++) begin
      core_latency = trial;
      executed_start = executed;
      fork
        apb_access(1'b1, 12'h460, 32'h6000_0000 | trial);
        begin
          wait (req);
          #(700 * trial);
          presetn_pin = 1'b0;
          wait_pclk(1);
          presetn_pin = 1'b1;
        end
      join
      read_check(12'h460, 32'h6000_0000 | trial, 1'b0);
      if (executed != executed_start + 2) begin
        $error("presetn trial %0d: %0d executed accesses", trial, executed - executed_start);
        errors++;
      end
    end

    wait_pclk(4);
    if (errors == 0)
      $display("PASS xsw_apb_bridge");
    else
      $display("FAIL xsw_apb_bridge: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $finish;
  end

endmodule
