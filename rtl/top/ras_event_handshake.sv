// ============================================================================
// ras_event_handshake.sv
// Core-domain event carried to the APB domain
// ============================================================================

module ras_event_handshake (
  input  logic core_clk,
  input  logic core_reset,
  input  logic core_event,
  input  logic apb_clk,
  input  logic apb_reset,
  output logic apb_event
);

  // A level handshake is used instead of a toggle because either side can be
  // reset alone, and a toggle would then show an edge that no event made.
  logic request;
  logic pending;
  logic launch;
  logic acknowledge;
  logic acknowledge_sync;
  logic request_sync;
  logic apb_in_reset;

  // Core side
  ras_sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Events raised while the APB domain is in reset are dropped here, so that
  // none is gathered and sent once the reset ends
  ras_sync_2ff #(.WIDTH(1)) u_reset_state_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (apb_reset),
    .q     (apb_in_reset)
  );

  assign launch = (pending | core_event) & ~request & ~acknowledge_sync & ~apb_in_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      pending <= (pending | core_event) & ~launch & ~apb_in_reset;
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // APB side
  ras_sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // The APB side acknowledges whatever request it sees, also during its own
  // reset, so that an event raised while the APB domain is in reset is
  // answered and dropped there instead of setting its bit once the reset ends
  always_ff @(posedge apb_clk) begin
    acknowledge <= request_sync;
  end

  assign apb_event = request_sync & ~acknowledge;

endmodule
