// ============================================================================
// ras_event_uplink.sv
// Uncorrectable events onto the spine, round robin with credits
// ============================================================================

module ras_event_uplink
  import ras_pkg::*;
#(
  localparam int ROWS     = (PC_PER_GROUP / 2) * HOLD_ROWS,
  localparam int CREDIT_W = $clog2(EVT_CREDITS + 1)
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               reset_pin,

  // Hold rows with an unsent event
  input  logic [ROWS-1:0]                    row_pending,
  input  logic [ROWS-1:0][EVT_W-1:0]         row_event,
  output logic [ROWS-1:0]                    row_sent,

  // Uncorrectable statuses in their decode cycle
  input  logic [PC_PER_GROUP-1:0]            new_pending,
  input  logic [PC_PER_GROUP-1:0]            new_needs_event,
  input  logic [PC_PER_GROUP-1:0][EVT_W-1:0] new_event,
  output logic [PC_PER_GROUP-1:0]            bypass_grant,

  input  logic                               credit_return,

  output logic                               spine_evt_valid,
  output logic [EVT_W-1:0]                   spine_evt_data
);

  logic [CREDIT_W-1:0] credits_q;
  logic [ROWS-1:0]     priority_q;
  logic                have_credit;
  logic                any_pending;

  // The event sent in the previous cycle is not yet taken off the count
  assign have_credit = (credits_q != CREDIT_W'(spine_evt_valid));
  assign any_pending = |row_pending;

  // ==========================================================================
  // Round robin over hold rows
  // ==========================================================================
  logic [ROWS-1:0] upper_request;
  logic [ROWS-1:0] rr_grant;
  logic            rr_send;

  assign upper_request = row_pending & priority_q;

  always_comb begin
    logic found;
    found    = 1'b0;
    rr_grant = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (upper_request[r] && !found) begin
        rr_grant[r] = 1'b1;
        found       = 1'b1;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      if (row_pending[r] && !found) begin
        rr_grant[r] = 1'b1;
        found       = 1'b1;
      end
    end
  end

  assign rr_send  = any_pending & have_credit;
  assign row_sent = rr_send ? rr_grant : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_q <= '1;
    end else if (rr_send) begin
      for (int r = 0; r < ROWS; r++) begin
        priority_q[r] <= 1'b0;
        for (int q = 0; q < r; q++) begin
          if (rr_grant[q]) begin
            priority_q[r] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Bypass for a new event while no row waits
  // ==========================================================================
  // The pick uses the early poison flag, so a merged status can take the
  // slot and delay another pseudo-channel's event by one round robin turn.
  logic bypass_send;

  always_comb begin
    logic found;
    found        = 1'b0;
    bypass_grant = '0;
    for (int p = 0; p < PC_PER_GROUP; p++) begin
      if (new_pending[p] && !found && !any_pending && have_credit) begin
        bypass_grant[p] = 1'b1;
        found           = 1'b1;
      end
    end
  end

  assign bypass_send = |(bypass_grant & new_needs_event);

  // ==========================================================================
  // Event register and credits
  // ==========================================================================
  logic [EVT_W-1:0] rr_event;
  logic [EVT_W-1:0] bypass_event;

  always_comb begin
    rr_event     = '0;
    bypass_event = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (rr_grant[r]) begin
        rr_event = rr_event | row_event[r];
      end
    end
    for (int p = 0; p < PC_PER_GROUP; p++) begin
      if (bypass_grant[p]) begin
        bypass_event = bypass_event | new_event[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pin || reset) begin
      spine_evt_valid <= 1'b0;
    end else begin
      spine_evt_valid <= rr_send | bypass_send;
    end
  end

  // Loaded in every cycle, so the register enable stays off the late send
  always_ff @(posedge clk) begin
    spine_evt_data <= rr_send ? rr_event : bypass_event;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= CREDIT_W'(EVT_CREDITS);
    end else begin
      credits_q <= credits_q - CREDIT_W'(spine_evt_valid) + CREDIT_W'(credit_return);
    end
  end

endmodule
