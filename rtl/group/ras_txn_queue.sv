// ============================================================================
// ras_txn_queue.sv
// Transaction queue with oldest-first issue and replay
// ============================================================================

module ras_txn_queue
  import ras_pkg::*;
#(
  localparam int D     = QUEUE_DEPTH,
  localparam int IDX_W = $clog2(QUEUE_DEPTH)
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // Allocation
  input  logic                             alloc_valid,
  input  logic                             alloc_op,
  input  logic [BANK_W-1:0]                alloc_bank,
  input  logic [ROW_W-1:0]                 alloc_row,
  input  logic                             alloc_tslot_hit,
  input  logic [TSLOT_W-1:0]               alloc_tslot,
  input  logic                             alloc_by_broadcast,
  input  logic [SLOT_W-1:0]                alloc_slot,
  output logic [IDX_W-1:0]                 alloc_index,

  // Status lookup and update
  input  logic [D-1:0]                     sts_onehot,
  input  logic [D-1:0]                     sts_ctl_onehot,
  input  logic [1:0]                       sts_valid,
  input  logic [1:0][GEN_W-1:0]            sts_gen,
  output logic [BANK_W-1:0]                sts_entry_bank,
  output logic [ROW_W-1:0]                 sts_entry_row,
  output logic                             sts_entry_tslot_hit,
  output logic [TSLOT_W-1:0]               sts_entry_tslot,
  output logic [SLOT_W-1:0]                sts_entry_slot,
  output logic                             sts_current,

  // Broadcast, the kind and owner flags ahead of the group's input register
  input  logic                             bc_remap_next,
  input  logic                             bc_local_next,
  input  logic [BANK_W-1:0]                bc_bank,
  input  logic [ROW_W-1:0]                 bc_old_row,
  input  logic [ROW_W-1:0]                 bc_new_row,
  input  logic [TSLOT_W-1:0]               bc_slot,
  input  logic [HOLD_ROWS-1:0]             bc_hold_row,
  output logic                             mark_any,

  // Retiring-row hold
  input  logic [HOLD_ROWS-1:0]             hold_active,
  input  logic [HOLD_ROWS-1:0][BANK_W-1:0] hold_bank,
  input  logic [HOLD_ROWS-1:0][ROW_W-1:0]  hold_row,
  input  logic [HOLD_ROWS-1:0]             hold_applied,
  input  logic [HOLD_ROWS-1:0]             hold_clear,
  input  logic                             enter_valid,
  input  logic [HOLD_ROWS-1:0]             enter_onehot,
  input  logic [BANK_W-1:0]                enter_bank,
  input  logic [ROW_W-1:0]                 enter_row,
  output logic [HOLD_ROWS-1:0]             replay_pending,

  // Command egress
  output logic                             pay_ren,
  output logic [IDX_W-1:0]                 pay_raddr,
  input  logic                             cmd_free,
  output logic                             load_valid,
  output logic                             load_op,
  output logic [BANK_W-1:0]                load_bank,
  output logic [ROW_W-1:0]                 load_row,
  output logic [IDX_W-1:0]                 load_index,
  output logic [GEN_W-1:0]                 load_gen,
  output logic [SLOT_W-1:0]                load_slot,
  input  logic                             write_done,
  input  logic [IDX_W-1:0]                 write_done_index,

  output logic [1:0]                       release_count
);

  localparam int PAIRS = D * (D - 1) / 2;
  localparam int HALF  = (D + 1) / 2;

  function automatic int pair(int older, int younger);
    return older * D - older * (older + 1) / 2 + younger - older - 1;
  endfunction

  // ==========================================================================
  // Entry state
  // ==========================================================================
  logic [D-1:0]                valid_q;
  logic [D-1:0]                issued_q;
  logic [D-1:0]                done_q;
  logic [D-1:0]                new_q;
  logic [D-1:0]                owed_q;
  logic [D-1:0][GEN_W-1:0]     gen_q;
  logic [D-1:0][HOLD_ROWS-1:0] mask_q;
  logic [D-1:0][HOLD_ROWS-1:0] replay_row_q;

  logic [D-1:0]                op_q;
  logic [D-1:0][BANK_W-1:0]    bank_q;
  logic [D-1:0][ROW_W-1:0]     row_q;
  logic [D-1:0]                tslot_hit_q;
  logic [D-1:0][TSLOT_W-1:0]   tslot_q;
  logic [D-1:0][SLOT_W-1:0]    slot_q;

  logic [PAIRS-1:0]            older_q;

  logic                        sel_valid_q;
  logic [D-1:0]                sel_onehot_q;
  logic [IDX_W-1:0]            sel_index_q;

  logic [BANK_W-1:0]           new_bank_q;
  logic [ROW_W-1:0]            new_row_q;
  logic                        new_tslot_hit_q;
  logic                        new_by_broadcast_q;
  logic [TSLOT_W-1:0]          new_tslot_q;

  // ==========================================================================
  // Free entry
  // ==========================================================================
  logic [D-1:0] alloc_onehot;

  // Looked ahead by groups of entries rather than as a chain of all the
  // earlier ones
  localparam int GROUP  = 6;
  localparam int GROUPS = (D + GROUP - 1) / GROUP;

  logic [GROUPS-1:0] group_full;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_full[g] = 1'b1;
      for (int i = g * GROUP; i < (g + 1) * GROUP && i < D; i++) begin
        group_full[g] = group_full[g] & valid_q[i];
      end
    end
  end

  always_comb begin
    logic earlier_full;
    logic earlier_local;
    alloc_index = '0;
    for (int i = 0; i < D; i++) begin
      earlier_full  = 1'b1;
      earlier_local = 1'b1;
      for (int g = 0; g < i / GROUP; g++) begin
        earlier_full = earlier_full & group_full[g];
      end
      for (int j = (i / GROUP) * GROUP; j < i; j++) begin
        earlier_local = earlier_local & valid_q[j];
      end
      alloc_onehot[i] = ~valid_q[i] & earlier_full & earlier_local;
      if (alloc_onehot[i]) begin
        alloc_index = alloc_index | IDX_W'(i);
      end
    end
  end

  // ==========================================================================
  // Status lookup
  // ==========================================================================
  always_comb begin
    sts_entry_bank      = '0;
    sts_entry_row       = '0;
    sts_entry_tslot_hit = 1'b0;
    sts_entry_tslot     = '0;
    sts_entry_slot      = '0;
    for (int i = 0; i < D; i++) begin
      if (sts_onehot[i]) begin
        sts_entry_bank      = sts_entry_bank | bank_q[i];
        sts_entry_row       = sts_entry_row | row_q[i];
        sts_entry_tslot_hit = sts_entry_tslot_hit | tslot_hit_q[i];
        sts_entry_tslot     = sts_entry_tslot | tslot_q[i];
        sts_entry_slot      = sts_entry_slot | slot_q[i];
      end
    end
  end

  // Each entry checks the status itself, so the decode is a flat OR of
  // per-entry terms rather than a compare behind the field lookup
  logic [D-1:0] current;
  logic [D-1:0] stale;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      current[i] = sts_valid[i / HALF] & sts_ctl_onehot[i] & valid_q[i] & ~op_q[i] & issued_q[i]
                 & (gen_q[i] == sts_gen[i / HALF]);
      stale[i]   = sts_valid[i / HALF] & sts_ctl_onehot[i] & valid_q[i] & ~op_q[i] & owed_q[i]
                 & (gen_q[i] != sts_gen[i / HALF]);
    end
  end

  assign sts_current = |current;

  // ==========================================================================
  // Row matches
  // ==========================================================================
  // One compare bank serves the broadcast and the rows entered into the hold.
  // A row entered in a broadcast cycle waits one cycle in a holding register,
  // and the select stage is cancelled meanwhile. Broadcasts are at least three
  // cycles apart, so one holding register is enough.
  logic                   held_valid_q;
  logic [HOLD_ROWS-1:0]   held_onehot_q;

  logic                   bc_redirect;
  logic                   enter_serve;
  logic                   enter_deferred;
  logic [HOLD_ROWS-1:0]   serve_onehot;
  logic [1:0][BANK_W-1:0] key_bank;
  logic [1:0][ROW_W-1:0]  key_row;

  logic [D-1:0]           row_match;
  logic [D-1:0]           bc_hit;
  logic [D-1:0]           enter_hit;
  logic [D-1:0]           mark;
  logic [HOLD_ROWS-1:0]   new_hits;
  logic [D-1:0]           waiting;
  logic [D-1:0]           remark;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      waiting[i] = |replay_row_q[i];
    end
  end

  assign enter_serve    = ~bc_redirect & (held_valid_q | enter_valid);
  assign enter_deferred = enter_valid & (bc_redirect | held_valid_q);
  assign serve_onehot   = held_valid_q ? held_onehot_q : enter_onehot;

  // The row of the hold to compare next is registered one cycle ahead: the
  // held row when one waits, else the row that the hold takes from this
  // queue's status lookup in this cycle. The broadcast select has registers
  // of its own, one for each half of the entries, so the key is a single
  // mux of registers.
  logic                   remap_q;
  logic                   local_q;
  logic [1:0]             key_local_q;
  logic [1:0]             key_bc;
  logic [BANK_W-1:0]      hold_key_bank_q;
  logic [ROW_W-1:0]       hold_key_row_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      remap_q      <= 1'b0;
      held_valid_q <= 1'b0;
    end else begin
      remap_q      <= bc_remap_next;
      held_valid_q <= enter_deferred;
    end
  end

  always_ff @(posedge clk) begin
    local_q     <= bc_local_next;
    key_local_q <= {2{bc_local_next}};
  end

  assign bc_redirect = remap_q & local_q;
  assign key_bc      = {2{remap_q}} & key_local_q;

  always_ff @(posedge clk) begin
    if (enter_deferred) begin
      held_onehot_q   <= enter_onehot;
      hold_key_bank_q <= enter_bank;
      hold_key_row_q  <= enter_row;
    end else begin
      hold_key_bank_q <= sts_entry_bank;
      hold_key_row_q  <= sts_entry_row;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      key_bank[k] = key_bc[k] ? bc_bank : hold_key_bank_q;
      key_row[k]  = key_bc[k] ? bc_old_row : hold_key_row_q;
    end
  end

  // The newest entry's row is still in the allocation register
  logic new_row_match;
  logic new_bc_hit;

  assign new_row_match = (new_row_q == key_row[0]);

  // The newest entry against the broadcast alone, which selects the row and
  // slot data ahead of the entry compare
  assign new_bc_hit = bc_redirect & (new_bank_q == bc_bank) & (new_row_q == bc_old_row);

  always_comb begin
    for (int i = 0; i < D; i++) begin
      row_match[i] = valid_q[i] & (bank_q[i] == key_bank[i / HALF])
                   & (new_q[i] ? new_row_match : (row_q[i] == key_row[i / HALF]));
      bc_hit[i]    = bc_redirect & row_match[i];
      enter_hit[i] = enter_serve & row_match[i];
      // A status decoded in the match cycle completes the entry instead. A
      // read that still owes a status of an earlier generation is not marked
      // again and completes with its current command, so it owes at most one.
      mark[i]      = bc_hit[i] & issued_q[i] & ~op_q[i] & ~owed_q[i] & ~current[i];
      // A read still waiting for the reissue of an earlier broadcast of its
      // row joins the replay of this one with its generation as it is
      remark[i]    = bc_hit[i] & waiting[i];
    end
    for (int h = 0; h < HOLD_ROWS; h++) begin
      new_hits[h] = hold_active[h] & (hold_bank[h] == new_bank_q) & (hold_row[h] == new_row_q);
    end
  end

  // Left without the status term for timing: a row whose only replay
  // completes in the match cycle leaves the hold one cycle later
  assign mark_any = |(bc_hit & ((issued_q & ~op_q & ~owed_q) | waiting));

  always_comb begin
    replay_pending = '0;
    for (int i = 0; i < D; i++) begin
      replay_pending = replay_pending | replay_row_q[i];
    end
  end

  // ==========================================================================
  // Oldest-first select
  // ==========================================================================
  logic [D-1:0] selectable;
  logic [D-1:0] grant;
  logic [D-1:0] mask_any;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      // Rows released in this cycle no longer block
      mask_any[i]   = |(mask_q[i] & ~hold_clear);
      selectable[i] = valid_q[i] & ~issued_q[i] & ~done_q[i] & ~mask_any[i]
                    & ~sel_onehot_q[i];
    end
  end

  always_comb begin
    logic blocked;
    logic older;
    for (int i = 0; i < D; i++) begin
      blocked = 1'b0;
      for (int j = 0; j < D; j++) begin
        if (j < i) begin
          older = older_q[pair(j, i)];
        end else if (j > i) begin
          older = ~older_q[pair(i, j)];
        end else begin
          older = 1'b0;
        end
        blocked = blocked | (selectable[j] & older);
      end
      grant[i] = selectable[i] & ~blocked;
    end
  end

  always_comb begin
    pay_raddr = '0;
    for (int i = 0; i < D; i++) begin
      if (grant[i]) begin
        pay_raddr = pay_raddr | IDX_W'(i);
      end
    end
  end

  // ==========================================================================
  // Select stage and load
  // ==========================================================================
  logic cancel;
  logic advance;

  // A selected entry goes back to the queue when its row is held, and in any
  // cycle in which a held row is compared or a broadcast rewrites entries.
  // The wider condition comes from registers and keeps the compare off the
  // command register; the entry is then selected again with its rewritten row.
  // A row released in this cycle still cancels, so that the entry competes
  // again with the older entries of its row. No entry is selected in the
  // cycle of a cancel, which keeps the order of entries of one row.
  logic [D-1:0] held;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      held[i] = |mask_q[i];
    end
  end

  assign cancel     = sel_valid_q & ((|(sel_onehot_q & held)) | enter_valid | held_valid_q | bc_redirect);
  assign load_valid = sel_valid_q & ~cancel & cmd_free;
  assign advance    = (~sel_valid_q | cmd_free) & ~cancel;
  // One entry is granted whenever any is selectable
  assign pay_ren    = advance & (|selectable);
  assign load_index = sel_index_q;

  always_comb begin
    load_op   = 1'b0;
    load_bank = '0;
    load_row  = '0;
    load_gen  = '0;
    load_slot = '0;
    for (int i = 0; i < D; i++) begin
      if (sel_onehot_q[i]) begin
        load_op   = load_op | op_q[i];
        load_bank = load_bank | bank_q[i];
        load_row  = load_row | row_q[i];
        load_gen  = load_gen | gen_q[i];
        load_slot = load_slot | slot_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      sel_valid_q  <= 1'b0;
      sel_onehot_q <= '0;
    end else if (advance) begin
      sel_valid_q  <= |selectable;
      sel_onehot_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sel_index_q <= pay_raddr;
    end
  end

  // ==========================================================================
  // Entry control
  // ==========================================================================
  logic [D-1:0] allocate;
  logic [D-1:0] load_entry;
  logic [D-1:0] release_entry;
  logic [D-1:0] write_release;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      allocate[i]      = alloc_valid & alloc_onehot[i];
      load_entry[i]    = load_valid & sel_onehot_q[i];
      write_release[i] = write_done & (write_done_index == IDX_W'(i));
      release_entry[i] = (current[i] & ~owed_q[i])
                       | (stale[i] & done_q[i])
                       | write_release[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q      <= '0;
      issued_q     <= '0;
      done_q       <= '0;
      new_q        <= '0;
      owed_q       <= '0;
      gen_q        <= '0;
      mask_q       <= '0;
      replay_row_q <= '0;
    end else begin
      new_q <= allocate;
      for (int i = 0; i < D; i++) begin
        logic [HOLD_ROWS-1:0] mask_next;

        // Valid
        if (allocate[i]) begin
          valid_q[i] <= 1'b1;
        end else if (release_entry[i]) begin
          valid_q[i] <= 1'b0;
        end

        // Issue state
        if (allocate[i] || mark[i] || current[i]) begin
          issued_q[i] <= 1'b0;
        end else if (load_entry[i]) begin
          issued_q[i] <= 1'b1;
        end

        if (allocate[i]) begin
          done_q[i] <= 1'b0;
        end else if (current[i] && owed_q[i]) begin
          done_q[i] <= 1'b1;
        end

        // Generation and owed status
        if (allocate[i]) begin
          gen_q[i]  <= '0;
          owed_q[i] <= 1'b0;
        end else if (mark[i]) begin
          gen_q[i]  <= gen_q[i] + 1'b1;
          owed_q[i] <= 1'b1;
        end else if (stale[i]) begin
          owed_q[i] <= 1'b0;
        end

        // Replay marking
        if (allocate[i] || load_entry[i]) begin
          replay_row_q[i] <= '0;
        end else if (mark[i] || remark[i]) begin
          replay_row_q[i] <= bc_hold_row;
        end

        // Hold blocking
        mask_next = mask_q[i];
        if (new_q[i]) begin
          mask_next = mask_next | new_hits;
        end
        // Redirected by a broadcast whose rows follow in this cycle
        if (new_q[i] && new_by_broadcast_q) begin
          mask_next = mask_next | hold_applied;
        end
        if (enter_hit[i]) begin
          mask_next = mask_next | serve_onehot;
        end
        mask_next = mask_next & ~hold_clear;
        // Every entry of the row that the broadcast leaves issued or sends to
        // its replay is no longer held by this row
        if (bc_hit[i] && (issued_q[i] || waiting[i])) begin
          mask_next = mask_next & ~bc_hold_row;
        end
        if (allocate[i]) begin
          mask_next = '0;
        end
        mask_q[i] <= mask_next;
      end
    end
  end

  // ==========================================================================
  // Entry fields, clock gated per entry
  // ==========================================================================
  // The row fields are written one cycle after the entry, from the
  // allocation register, which keeps the redirect off the entries' fan-out.
  // A read that owes a status keeps the row of its command, because that
  // command's status may still name the row in an event; its table slot is
  // still updated.
  for (genvar i = 0; i < D; i++) begin : g_entry
    logic               alloc_clk;
    logic               row_clk;
    logic               slot_clk;
    logic               op_r;
    logic [BANK_W-1:0]  bank_r;
    logic [SLOT_W-1:0]  slot_r;
    logic [ROW_W-1:0]   row_r;
    logic               tslot_hit_r;
    logic [TSLOT_W-1:0] tslot_r;

    ras_clock_gate u_alloc_gate (
      .clk       (clk),
      .enable    (allocate[i]),
      .scan_en   (scan_en),
      .gated_clk (alloc_clk)
    );

    ras_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (new_q[i] | (bc_hit[i] & ~(issued_q[i] & owed_q[i]))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    ras_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (new_q[i] | bc_hit[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge alloc_clk) begin
      op_r   <= alloc_op;
      bank_r <= alloc_bank;
      slot_r <= alloc_slot;
    end

    // An enabled entry that is not the newest was hit by the broadcast
    logic take_new;

    assign take_new = new_q[i] & ~new_bc_hit;

    always_ff @(posedge row_clk) begin
      row_r <= take_new ? new_row_q : bc_new_row;
    end

    always_ff @(posedge slot_clk) begin
      if (take_new) begin
        tslot_hit_r <= new_tslot_hit_q;
        tslot_r     <= new_tslot_q;
      end else begin
        tslot_hit_r <= 1'b1;
        tslot_r     <= bc_slot;
      end
    end

    assign op_q[i]        = op_r;
    assign bank_q[i]      = bank_r;
    assign slot_q[i]      = slot_r;
    assign row_q[i]       = row_r;
    assign tslot_hit_q[i] = tslot_hit_r;
    assign tslot_q[i]     = tslot_r;
  end

  // ==========================================================================
  // Age matrix, bit set when the first entry of the pair is older
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int i = 0; i < D; i++) begin
      for (int j = i + 1; j < D; j++) begin
        if (allocate[i] || allocate[j]) begin
          older_q[pair(i, j)] <= allocate[j];
        end
      end
    end
  end

  // ==========================================================================
  // Allocation register, checked against the hold in the next cycle
  // ==========================================================================
  always_ff @(posedge clk) begin
    new_bank_q         <= alloc_bank;
    new_row_q          <= alloc_row;
    new_tslot_hit_q    <= alloc_tslot_hit;
    new_tslot_q        <= alloc_tslot;
    new_by_broadcast_q <= alloc_by_broadcast;
  end

  // ==========================================================================
  // Released entries, counted by ingress one cycle later
  // ==========================================================================
  logic status_release;

  assign status_release = (|(current & ~owed_q)) | (|(stale & done_q));

  always_ff @(posedge clk) begin
    if (reset) begin
      release_count <= '0;
    end else begin
      release_count <= {status_release & write_done, status_release ^ write_done};
    end
  end

endmodule
