// APB slave on pclk and the pclk half of the four-phase request/acknowledge crossing to the
// core registers. An access loads the held address and data, raises req one edge later and
// waits for the synchronized ack, whose error bit and read data end the transfer. A core reset
// seen while waiting ends the access with pslverr and drops req. After presetn, or after such an
// abandoned request, we wait for the core's ack to stay low before taking the next access.
// The core reset clears a pair of catch flops in the pclk domain at once, so a core reset shorter
// than a pclk period is still seen, and a transfer that was open when it came ends with pslverr
// even if it had not yet been passed to the core. The synchronized status also goes back to the
// core, which executes no request after its reset until it has seen this status low and high
// again: a request raised before the bridge knew of the reset is thus answered with an error.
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
    RELEASE
  } state_t;

  state_t      state;
  logic [1:0]  settle_count;
  logic        core_up;
  logic        reset_in_transfer;
  logic        ack_seen;
  logic        launch;
  logic        reject;
  logic        abandon;
  logic        answer;
  logic        end_ready;
  logic        end_error;
  logic [31:0] end_rdata;
  logic        held_gclk;
  logic        response_gclk;

  // Crossing synchronizers
  // The core reset clears the catch flops at once and they release at pclk edges; their output
  // falls asynchronously, so it is synchronized again before the state machine reads it.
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

  // Handshake
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= DRAIN;
      settle_count <= '0;
      req <= 1'b0;
    end else begin
      case (state)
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
            state <= RELEASE;
            req <= 1'b0;
          end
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

  // A core reset during an open transfer, seen at any edge from its setup phase to its end
  always_ff @(posedge pclk) begin
    if (!presetn)
      reset_in_transfer <= 1'b0;
    else if (end_ready)
      reset_in_transfer <= 1'b0;
    else if (psel && !core_ready)
      reset_in_transfer <= 1'b1;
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
      end_ready <= reject || abandon || answer;
      end_error <= reject || abandon || (answer && ack_err);
    end
  end

  xsw_clock_gate u_response_gate (
    .clk    (pclk),
    .en     (answer || end_ready || !presetn),
    .scan_en(scan_en),
    .gclk   (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (!presetn)
      end_rdata <= '0;
    else if (answer && !req_write && !ack_err)
      end_rdata <= ack_rdata;
    else
      end_rdata <= '0;
  end

  // Outputs fall as soon as presetn asserts
  assign pready = end_ready && presetn;
  assign pslverr = end_error && presetn;
  assign prdata = presetn ? end_rdata : '0;

endmodule
