// ============================================================================
// ras_error_counters.sv
// Per-channel status counters and broadcast counters
// ============================================================================

module ras_error_counters
  import ras_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic [NUM_PC-1:0]       ue_pulse,
  input  logic [NUM_PC-1:0]       ce_pulse,
  input  logic                    bcast_valid,
  input  logic [1:0]              bcast_kind,

  input  logic [NUM_CHANNELS-1:0] ue_clear,
  input  logic [NUM_CHANNELS-1:0] ce_clear,

  output logic [15:0]             ue_count [NUM_CHANNELS],
  output logic [NUM_PC-1:0]       ue_step,
  output logic [15:0]             ce_count [NUM_CHANNELS],
  output logic [15:0]             remap_count,
  output logic [15:0]             refusal_count,
  output logic [15:0]             repeat_count,
  output logic                    remap_event,
  output logic                    refusal_event
);

  // Spine inputs
  logic [NUM_PC-1:0] ue_pulse_q;
  logic [NUM_PC-1:0] ce_pulse_q;
  logic              bcast_valid_q;
  logic [1:0]        bcast_kind_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ue_pulse_q    <= '0;
      ce_pulse_q    <= '0;
      bcast_valid_q <= 1'b0;
      bcast_kind_q  <= BC_NONE;
    end else begin
      ue_pulse_q    <= ue_pulse;
      ce_pulse_q    <= ce_pulse;
      bcast_valid_q <= bcast_valid;
      bcast_kind_q  <= bcast_kind;
    end
  end

  // Channel counters, two pseudo-channels each
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    ras_saturating_counter u_ue (
      .clk       (clk),
      .reset     (reset),
      .clear     (ue_clear[c]),
      .increment (ue_pulse_q[2*c +: 2]),
      .count     (ue_count[c])
    );

    ras_saturating_counter u_ce (
      .clk       (clk),
      .reset     (reset),
      .clear     (ce_clear[c]),
      .increment (ce_pulse_q[2*c +: 2]),
      .count     (ce_count[c])
    );
  end

  // The limit's compare sees each step in the cycle before it is counted
  assign ue_step = ue_pulse_q;

  // Broadcast counters
  assign remap_event   = bcast_valid_q & (bcast_kind_q == BC_REMAP);
  assign refusal_event = bcast_valid_q & (bcast_kind_q == BC_REFUSAL);

  ras_saturating_counter u_remap (
    .clk       (clk),
    .reset     (reset),
    .clear     (1'b0),
    .increment ({1'b0, remap_event}),
    .count     (remap_count)
  );

  ras_saturating_counter u_refusal (
    .clk       (clk),
    .reset     (reset),
    .clear     (1'b0),
    .increment ({1'b0, refusal_event}),
    .count     (refusal_count)
  );

  ras_saturating_counter u_repeat (
    .clk       (clk),
    .reset     (reset),
    .clear     (1'b0),
    .increment ({1'b0, bcast_valid_q & (bcast_kind_q == BC_REPEAT)}),
    .count     (repeat_count)
  );

endmodule
