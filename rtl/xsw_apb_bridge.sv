// APB slave on pclk and the pclk half of the four-phase request/acknowledge crossing to the
// core registers. When the synchronized ack arrives we take the core's error bit and read data
// and drop req, and we end the transfer one pclk edge later. That edge raises pslverr and forces
// the read data to zero if the catch flops showed a core reset at any edge of the access, from its
// setup edge up to and including the end edge, so a late reset gives either the data from before
// it or an error. A core reset that the synchronizer shows while the request waits still ends the
// access at once.
module xsw_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_rst_n,
  output logic        core_ready,
  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    ARMED,
    REQUEST,
    FINISH,
    RELEASE
  } state_t;

  state_t      state;
  logic [1:0]  settle_count;
  logic        core_up;
  logic        reset_in_transfer;
  logic        reset_caught;
  logic        ack_seen;
  logic        launch;
  logic        reject;
  logic        abandon;
  logic        answer;
  logic        finish;
  logic        answer_error;
  logic        end_ready;
  logic        end_error;
  logic [31:0] end_rdata;
  logic        held_gclk;
  logic        response_gclk;

  // Crossing synchronizers
  // The core reset clears the catch flops at once and they release at pclk edges. Their output
  // falls without a clock, so the state machine reads it through the synchronizer. Only
  // reset_caught and end_error read it directly.
  xsw_reset_sync u_core_reset_catch (
    .clk      (pclk),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_up)
  );

  // No reset: the status follows the core at every pclk edge, APB reset or not, so the core
  // always sees the low that tells it the bridge has noticed its reset.
  xsw_sync u_core_reset_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_up),
    .q    (core_ready)
  );

  xsw_sync u_ack_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (ack),
    .q    (ack_seen)
  );

  // Access events
  assign launch = state == IDLE && psel && !(penable && end_ready);
  assign reject = state == ARMED && (!core_ready || reset_in_transfer);
  assign abandon = state == REQUEST && !core_ready;
  assign answer = state == REQUEST && core_ready && ack_seen;
  assign finish = state == FINISH;

  // Handshake
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= DRAIN;
      settle_count <= '0;
      req <= 1'b0;
    end else begin
      case (state)
        // After presetn or an abandoned request, until the core's ack stays low
        DRAIN: begin
          if (settle_count != 2'd3)
            settle_count <= settle_count + 2'd1;
          else if (!ack_seen)
            state <= IDLE;
        end

        IDLE: begin
          if (launch)
            state <= ARMED;
        end

        ARMED: begin
          if (reject) begin
            state <= IDLE;
          end else begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end

        REQUEST: begin
          if (abandon) begin
            state <= DRAIN;
            settle_count <= '0;
            req <= 1'b0;
          end else if (answer) begin
            state <= FINISH;
            req <= 1'b0;
          end
        end

        FINISH: begin
          state <= RELEASE;
        end

        RELEASE: begin
          if (!ack_seen)
            state <= IDLE;
        end

        default: begin
          state <= DRAIN;
          settle_count <= '0;
          req <= 1'b0;
        end
      endcase
    end
  end

  // Core reset during an open transfer
  always_ff @(posedge pclk) begin
    if (!presetn)
      reset_in_transfer <= 1'b0;
    else if (end_ready)
      reset_in_transfer <= 1'b0;
    else if (psel && !core_ready)
      reset_in_transfer <= 1'b1;
  end

  // The same from the catch flops, for the error at the end of an answered access. A flop that
  // samples core_up as it falls may settle either way, but core_up then stays low over the next
  // edge, which sets this flag or ends the access with pslverr. A fall at the end edge itself may
  // go either way, and the data taken one edge before is then still from before the reset.
  always_ff @(posedge pclk) begin
    if (!presetn)
      reset_caught <= 1'b0;
    else if (end_ready)
      reset_caught <= 1'b0;
    else if (psel && !core_up)
      reset_caught <= 1'b1;
  end

  // Held request fields
  // These have no reset because the core may still be reading them after presetn, so the
  // gate enable is the load alone.
  xsw_clock_gate u_held_gate (
    .clk    (pclk),
    .en     (launch),
    .scan_en(scan_en),
    .gclk   (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    req_addr <= paddr;
    req_wdata <= pwdata;
    req_write <= pwrite;
  end

  // Transfer end
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      end_ready <= 1'b0;
      end_error <= 1'b0;
    end else begin
      end_ready <= reject || abandon || finish;
      end_error <= reject || abandon
                   || (finish && (answer_error || reset_caught || !core_up));
    end
  end

  xsw_clock_gate u_response_gate (
    .clk    (pclk),
    .en     (answer || !presetn),
    .scan_en(scan_en),
    .gclk   (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (!presetn) begin
      answer_error <= 1'b0;
      end_rdata <= '0;
    end else begin
      answer_error <= ack_err;
      end_rdata <= req_write ? '0 : ack_rdata;
    end
  end

  // Outputs fall as soon as presetn asserts
  // The read data is masked by end_error itself and not by a copy of its input, so a core reset
  // at the end edge cannot give data without pslverr.
  assign pready = end_ready && presetn;
  assign pslverr = end_error && presetn;
  assign prdata = pready && !end_error ? end_rdata : '0;

endmodule
