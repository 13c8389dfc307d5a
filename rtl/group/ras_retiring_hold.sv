// ============================================================================
// ras_retiring_hold.sv
// Retiring-row hold of one channel
// ============================================================================

module ras_retiring_hold
  import ras_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // Uncorrectable statuses, one port per pseudo-channel
  input  logic [1:0]                       req_pending,
  input  logic [1:0]                       req_valid,
  input  logic [1:0][BANK_W-1:0]           req_bank,
  input  logic [1:0][ROW_W-1:0]            req_row,
  input  logic [1:0][ROW_W-1:0]            req_orig_row,
  input  logic [1:0]                       req_slot_hit,
  input  logic [1:0][TSLOT_W-1:0]          req_tslot,
  input  logic [1:0]                       bypass_grant,
  output logic [1:0]                       needs_event,

  // Broadcast owned by this channel
  input  logic                             bc_valid,
  input  logic                             bc_refusal,
  input  logic                             bc_pc,
  input  logic [BANK_W-1:0]                bc_bank,
  input  logic [ROW_W-1:0]                 bc_old_row,
  input  logic [ROW_W-1:0]                 bc_orig_row,
  input  logic [ROW_W-1:0]                 bc_new_row,
  input  logic [TSLOT_W-1:0]               bc_slot,
  input  logic [1:0]                       mark_any,
  input  logic [1:0][HOLD_ROWS-1:0]        replay_pending,
  output logic [HOLD_ROWS-1:0]             bc_row,
  output logic [HOLD_ROWS-1:0]             bc_row_applied,
  output logic [1:0][HOLD_ROWS-1:0]        clear,

  // Held rows, as seen by the queues
  output logic [1:0][HOLD_ROWS-1:0]        active,
  output logic [HOLD_ROWS-1:0][BANK_W-1:0] row_bank,
  output logic [HOLD_ROWS-1:0][ROW_W-1:0]  row_row,

  // Rows entered in the previous cycle
  output logic [1:0]                       enter_valid,
  output logic [1:0][HOLD_ROWS-1:0]        enter_onehot,
  output logic [1:0][BANK_W-1:0]           enter_bank,
  output logic [1:0][ROW_W-1:0]            enter_row,

  // Event uplink
  output logic [HOLD_ROWS-1:0]             pending,
  output logic [HOLD_ROWS-1:0]             row_pc,
  output logic [HOLD_ROWS-1:0][ROW_W-1:0]  row_orig_row,
  output logic [HOLD_ROWS-1:0]             row_slot_hit,
  output logic [HOLD_ROWS-1:0][TSLOT_W-1:0] row_tslot,
  input  logic [HOLD_ROWS-1:0]             sent,

  // Status ready
  input  logic [1:0]                       sts_poison_pending,
  input  logic [1:0]                       sts_ready,
  output logic [1:0]                       sts_ready_allowed
);

  typedef enum logic [1:0] {
    ROW_FREE   = 2'd0,
    ROW_WAIT   = 2'd1,
    ROW_REPLAY = 2'd2
  } row_state_t;

  row_state_t [HOLD_ROWS-1:0] state_q;
  logic                       turn_q;

  // ==========================================================================
  // Row matches
  // ==========================================================================
  logic [1:0][HOLD_ROWS-1:0] match;
  logic [1:0][HOLD_ROWS-1:0] replay_match;
  logic [1:0]                wait_hit;
  logic [1:0]                bc_answers;
  logic [HOLD_ROWS-1:0]      free;
  logic [HOLD_ROWS-1:0]      first_free;
  logic [HOLD_ROWS-1:0]      last_free;
  logic [1:0][HOLD_ROWS-1:0] target;

  always_comb begin
    for (int h = 0; h < HOLD_ROWS; h++) begin
      free[h]      = (state_q[h] == ROW_FREE);
      active[0][h] = ~free[h] & ~row_pc[h];
      active[1][h] = ~free[h] & row_pc[h];
      bc_row[h]    = bc_valid & ~free[h] & (row_pc[h] == bc_pc)
                   & (row_bank[h] == bc_bank) & (row_row[h] == bc_old_row);
    end
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < HOLD_ROWS; h++) begin
        match[p][h]        = active[p][h] & (row_bank[h] == req_bank[p]) & (row_row[h] == req_row[p]);
        replay_match[p][h] = match[p][h] & (state_q[h] == ROW_REPLAY);
      end
      wait_hit[p]    = |(match[p] & ~replay_match[p]);
      bc_answers[p]  = bc_valid & (bc_pc == p[0]) & (bc_bank == req_bank[p]) & (bc_old_row == req_row[p]);
      needs_event[p] = req_valid[p] & ~wait_hit[p] & ~bc_answers[p];
    end
  end

  // Pseudo-channel 0 allocates from the bottom, 1 from the top
  always_comb begin
    logic found_low;
    logic found_high;
    found_low  = 1'b0;
    found_high = 1'b0;
    first_free = '0;
    last_free  = '0;
    for (int h = 0; h < HOLD_ROWS; h++) begin
      if (free[h] && !found_low) begin
        first_free[h] = 1'b1;
        found_low     = 1'b1;
      end
      if (free[HOLD_ROWS-1-h] && !found_high) begin
        last_free[HOLD_ROWS-1-h] = 1'b1;
        found_high               = 1'b1;
      end
    end
    target[0] = (|replay_match[0]) ? replay_match[0] : first_free;
    target[1] = (|replay_match[1]) ? replay_match[1] : last_free;
  end

  // ==========================================================================
  // Row state
  // ==========================================================================
  // The queues rewrite and mark their entries in the broadcast cycle. The
  // rows follow one cycle later from registered matches, and the release
  // reaches the queues' selection from a register in that same cycle.
  logic [1:0][HOLD_ROWS-1:0] load;
  logic [HOLD_ROWS-1:0]      replay_done;
  logic [HOLD_ROWS-1:0]      release_next;
  logic [HOLD_ROWS-1:0]      check_next;
  logic [2:0][HOLD_ROWS-1:0] release_q;
  logic [2:0][HOLD_ROWS-1:0] check_q;
  logic [2:0]                marked_q;
  logic [2:0][HOLD_ROWS-1:0] loaded_q;
  logic [HOLD_ROWS-1:0]      row_clear;
  logic [ROW_W-1:0]          bc_orig_row_q;
  logic [ROW_W-1:0]          bc_new_row_q;
  logic [TSLOT_W-1:0]        bc_slot_q;

  always_comb begin
    for (int h = 0; h < HOLD_ROWS; h++) begin
      load[0][h]     = needs_event[0] & target[0][h];
      load[1][h]     = needs_event[1] & target[1][h];
      replay_done[h]  = (state_q[h] == ROW_REPLAY) & ~replay_pending[row_pc[h]][h] & ~row_clear[h];
      release_next[h] = (bc_row[h] & bc_refusal) | (~bc_row[h] & replay_done[h]);
      check_next[h]   = bc_row[h] & ~bc_refusal;
    end
  end

  // A release decided in the cycle in which the row was entered again is
  // dropped, so the release stays off the late entry decision. The late mark
  // flag is registered as it is and applied in the release cycle, in three
  // copies: the hold's own and one for each queue. Only the queue that owns
  // the broadcast can mark, so either queue's flag serves every row.
  always_ff @(posedge clk) begin
    if (reset) begin
      bc_row_applied <= '0;
      release_q      <= '0;
      check_q        <= '0;
      marked_q       <= '0;
      loaded_q       <= '0;
    end else begin
      bc_row_applied <= bc_row & ~load[0] & ~load[1];
      release_q      <= {3{release_next}};
      check_q        <= {3{check_next}};
      marked_q       <= {3{|mark_any}};
      loaded_q       <= {3{load[0] | load[1]}};
    end
  end

  assign row_clear = (release_q[2] | (check_q[2] & ~{HOLD_ROWS{marked_q[2]}})) & ~loaded_q[2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      clear[p] = (release_q[p] | (check_q[p] & ~{HOLD_ROWS{marked_q[p]}})) & ~loaded_q[p];
    end
  end

  always_ff @(posedge clk) begin
    bc_orig_row_q <= bc_orig_row;
    bc_new_row_q  <= bc_new_row;
    bc_slot_q     <= bc_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= {HOLD_ROWS{ROW_FREE}};
      pending <= '0;
    end else begin
      for (int h = 0; h < HOLD_ROWS; h++) begin
        if (load[0][h] || load[1][h]) begin
          state_q[h] <= ROW_WAIT;
          pending[h] <= load[0][h] ? ~bypass_grant[0] : ~bypass_grant[1];
        end else if (row_clear[h]) begin
          state_q[h] <= ROW_FREE;
          pending[h] <= 1'b0;
        end else begin
          if (bc_row_applied[h] && state_q[h] != ROW_FREE) begin
            state_q[h] <= ROW_REPLAY;
          end
          if (sent[h]) begin
            pending[h] <= 1'b0;
          end
        end
      end
    end
  end

  // A free row takes the fields of every uncorrectable status that could
  // enter it, which keeps the entry decision off the field enables. The
  // status ready rule leaves the two pseudo-channels different free rows
  // whenever both can enter one.
  logic [1:0][HOLD_ROWS-1:0] capture;

  always_comb begin
    for (int h = 0; h < HOLD_ROWS; h++) begin
      capture[0][h] = req_pending[0] & first_free[h];
      capture[1][h] = req_pending[1] & last_free[h] & ~(req_pending[0] & first_free[h]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOLD_ROWS; h++) begin
      if (capture[0][h] || capture[1][h]) begin
        row_pc[h]       <= capture[1][h];
        row_bank[h]     <= capture[1][h] ? req_bank[1] : req_bank[0];
        row_row[h]      <= capture[1][h] ? req_row[1] : req_row[0];
        row_orig_row[h] <= capture[1][h] ? req_orig_row[1] : req_orig_row[0];
        row_slot_hit[h] <= capture[1][h] ? req_slot_hit[1] : req_slot_hit[0];
        row_tslot[h]    <= capture[1][h] ? req_tslot[1] : req_tslot[0];
      end else if (bc_row_applied[h]) begin
        // The row now names the spare until its replays are issued, and an
        // uncorrectable status on the spare enters it again as a slot hit
        row_row[h]      <= bc_new_row_q;
        row_orig_row[h] <= bc_orig_row_q;
        row_slot_hit[h] <= 1'b1;
        row_tslot[h]    <= bc_slot_q;
      end
    end
  end

  // ==========================================================================
  // Rows entered, for the queues' compare in the next cycle
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      enter_valid <= '0;
    end else begin
      enter_valid <= needs_event;
    end
  end

  always_ff @(posedge clk) begin
    enter_onehot <= target;
    enter_bank   <= req_bank;
    enter_row    <= req_row;
  end

  // ==========================================================================
  // Status ready
  // ==========================================================================
  // Every status that may still be decoded is counted as needing a new row:
  // those in the input registers and those that the current ready admits.
  logic [2:0] free_count;
  logic [2:0] claims;
  logic [2:0] room;

  always_comb begin
    free_count = '0;
    for (int h = 0; h < HOLD_ROWS; h++) begin
      free_count = free_count + 3'(free[h]);
    end
    claims = 3'(sts_poison_pending[0]) + 3'(sts_poison_pending[1]) + 3'(sts_ready[0]) + 3'(sts_ready[1]);
    room   = (free_count > claims) ? free_count - claims : 3'd0;
    sts_ready_allowed[0] = (room >= 3'd2) | ((room == 3'd1) & ~turn_q);
    sts_ready_allowed[1] = (room >= 3'd2) | ((room == 3'd1) & turn_q);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_q <= 1'b0;
    end else if (room == 3'd1) begin
      turn_q <= ~turn_q;
    end
  end

endmodule
