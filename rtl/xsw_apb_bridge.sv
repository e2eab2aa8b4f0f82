// APB slave on pclk and the pclk half of the four-phase request/acknowledge crossing to the
// core registers. An access loads the held address and data, raises req one edge later and
// waits for the synchronized ack, whose error bit and read data end the transfer. A core reset
// seen while waiting ends the access with pslverr and drops req. After presetn, or after such an
// abandoned request, we wait for the core's ack to stay low before taking the next access.
module xsw_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_rst_n,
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
  logic        core_ready;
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
  xsw_sync u_core_reset_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (core_rst_n),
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
  assign reject = state == ARMED && !core_ready;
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
          if (core_ready) begin
            state <= REQUEST;
            req <= 1'b1;
          end else begin
            state <= IDLE;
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
