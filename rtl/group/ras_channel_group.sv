// ============================================================================
// ras_channel_group.sv
// Channel-group partition: eight pseudo-channels
// ============================================================================

module ras_channel_group
  import ras_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          spine_reset,
  input  logic [1:0]                    spine_group_id,
  input  logic                          spine_enable,
  input  logic                          spine_discard,

  input  logic [PC_PER_GROUP-1:0]       noc_req_valid,
  output logic [PC_PER_GROUP-1:0]       noc_req_ready,
  input  logic [PC_PER_GROUP*REQ_W-1:0] noc_req_data,
  output logic [PC_PER_GROUP-1:0]       noc_cpl_valid,
  input  logic [PC_PER_GROUP-1:0]       noc_cpl_ready,
  output logic [PC_PER_GROUP*CPL_W-1:0] noc_cpl_data,

  output logic [PC_PER_GROUP-1:0]       sch_cmd_valid,
  input  logic [PC_PER_GROUP-1:0]       sch_cmd_ready,
  output logic [PC_PER_GROUP*CMD_W-1:0] sch_cmd_data,
  input  logic [PC_PER_GROUP-1:0]       sch_sts_valid,
  output logic [PC_PER_GROUP-1:0]       sch_sts_ready,
  input  logic [PC_PER_GROUP*STS_W-1:0] sch_sts_data,

  output logic                          spine_evt_valid,
  output logic [EVT_W-1:0]              spine_evt_data,
  input  logic                          spine_evt_credit,
  input  logic                          spine_bcast_valid,
  input  logic [BCAST_W-1:0]            spine_bcast_data,
  output logic [PC_PER_GROUP-1:0]       spine_ue_count,
  output logic [PC_PER_GROUP-1:0]       spine_ce_count,

  input  logic                          scan_en,
  input  logic                          test_mode,
  // Scan inputs are connected by the flow when the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                    scan_out
);

  localparam int CHANNELS = PC_PER_GROUP / 2;
  localparam int LOCAL_W  = $clog2(PC_PER_GROUP);
  localparam int ROWS     = CHANNELS * HOLD_ROWS;

  function automatic logic [EVT_W-1:0] make_event(logic [PC_W-1:0] pc, logic [BANK_W-1:0] bank,
                                                   logic [ROW_W-1:0] row, logic [ROW_W-1:0] orig_row,
                                                   logic [TSLOT_W-1:0] slot, logic slot_hit);
    logic [EVT_W-1:0] word;
    word                          = '0;
    word[EVT_PC_LSB +: PC_W]      = pc;
    word[EVT_BANK_LSB +: BANK_W]  = bank;
    word[EVT_ROW_LSB +: ROW_W]    = row;
    word[EVT_ORIG_LSB +: ROW_W]   = orig_row;
    word[EVT_SLOT_LSB +: TSLOT_W] = slot;
    word[EVT_SLOT_HIT]            = slot_hit;
    return word;
  endfunction

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Spine input registers
  // ==========================================================================
  logic               reset;
  logic               enable_q;
  logic               discard_q;
  logic               credit_q;

  always_ff @(posedge core_clk) begin
    reset <= spine_reset;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      enable_q  <= 1'b0;
      discard_q <= 1'b1;
      credit_q  <= 1'b0;
    end else begin
      enable_q  <= spine_enable;
      discard_q <= spine_discard;
      credit_q  <= spine_evt_credit;
    end
  end

  // ==========================================================================
  // Broadcast input register
  // ==========================================================================
  // The port arrives late in the cycle, so only two short decodes are made
  // ahead of the register: kind and group, and the local pseudo-channel.
  // Their product is taken behind it.
  logic [1:0]              in_kind;
  logic [PC_W-1:0]         in_pc;
  logic                    in_any;
  logic                    in_remap;
  logic [PC_PER_GROUP-1:0] in_local;

  logic                    bc_refusal;
  logic                    bc_any;
  logic                    bc_remap;
  logic [CHANNELS-1:0]     bc_channel_local;
  logic [PC_PER_GROUP-1:0] bc_local;
  logic [CHANNELS-1:0]     bc_channel;
  logic [CHANNELS-1:0]     bc_table_write;
  logic [PC_PER_GROUP-1:0] bc_redirect_pc;

  assign in_kind  = spine_bcast_data[BC_KIND_LSB +: 2];
  assign in_pc    = spine_bcast_data[BC_PC_LSB +: PC_W];
  assign in_any   = spine_bcast_valid & (in_kind != BC_NONE) & (in_pc[PC_W-1:LOCAL_W] == spine_group_id);
  assign in_remap = spine_bcast_valid & ((in_kind == BC_REMAP) | (in_kind == BC_REPEAT))
                  & (in_pc[PC_W-1:LOCAL_W] == spine_group_id);

  always_comb begin
    for (int l = 0; l < PC_PER_GROUP; l++) begin
      in_local[l] = (in_pc[LOCAL_W-1:0] == LOCAL_W'(l));
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bc_refusal <= 1'b0;
      bc_any     <= 1'b0;
      bc_remap   <= 1'b0;
    end else begin
      bc_refusal <= in_kind == BC_REFUSAL;
      bc_any     <= in_any;
      bc_remap   <= in_remap;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      bc_channel_local[c] <= (in_pc[LOCAL_W-1:1] == (LOCAL_W-1)'(c));
    end
    bc_local <= in_local;
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      bc_channel[c]     = bc_any & bc_channel_local[c];
      bc_table_write[c] = bc_remap & bc_channel_local[c];
    end
    for (int l = 0; l < PC_PER_GROUP; l++) begin
      bc_redirect_pc[l] = bc_remap & bc_local[l];
    end
  end

  // ==========================================================================
  // Channels
  // ==========================================================================
  logic [PC_PER_GROUP-1:0]            poison_pending;
  logic [PC_PER_GROUP-1:0]            needs_event;
  logic [PC_PER_GROUP-1:0][EVT_W-1:0] new_event;
  logic [PC_PER_GROUP-1:0]            bypass_grant;
  logic [ROWS-1:0]                    row_pending;
  logic [ROWS-1:0][EVT_W-1:0]         row_event;
  logic [ROWS-1:0]                    row_sent;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    // ------------------------------------------------------------------------
    // Broadcast fields, one copy of the input register per channel
    // ------------------------------------------------------------------------
    // The copies split the fan-out to the entries of the channel's two queues.
    // Fields are loaded in every cycle and read only with a decoded valid. The
    // attribute keeps synthesis from joining the equal copies.
    logic               bc_pc;
    logic [BANK_W-1:0]  bc_bank;
    logic [TSLOT_W-1:0] bc_slot;
    logic [ROW_W-1:0]   bc_orig_row;
    logic [ROW_W-1:0]   bc_old_row;
    logic [ROW_W-1:0]   bc_new_row;

    (* keep *)
    always_ff @(posedge core_clk) begin
      bc_pc       <= in_pc[0];
      bc_bank     <= spine_bcast_data[BC_BANK_LSB +: BANK_W];
      bc_slot     <= spine_bcast_data[BC_SLOT_LSB +: TSLOT_W];
      bc_orig_row <= spine_bcast_data[BC_ORIG_LSB +: ROW_W];
      bc_old_row  <= spine_bcast_data[BC_OLD_LSB +: ROW_W];
      bc_new_row  <= spine_bcast_data[BC_NEW_LSB +: ROW_W];
    end

    // The hold compares its rows against a copy of its own, apart from the
    // table's write data
    logic               hold_bc_pc;
    logic [BANK_W-1:0]  hold_bc_bank;
    logic [ROW_W-1:0]   hold_bc_old_row;

    (* keep *)
    always_ff @(posedge core_clk) begin
      hold_bc_pc      <= in_pc[0];
      hold_bc_bank    <= spine_bcast_data[BC_BANK_LSB +: BANK_W];
      hold_bc_old_row <= spine_bcast_data[BC_OLD_LSB +: ROW_W];
    end


    logic [1:0][BANK_W-1:0]           lookup_bank;
    logic [1:0][ROW_W-1:0]            lookup_row;
    logic [1:0]                       lookup_hit;
    logic [1:0][TSLOT_W-1:0]          lookup_slot;
    logic [1:0][SPARE_W-1:0]          lookup_spare;
    logic [1:0][TSLOT_W-1:0]          table_slot;
    logic [1:0][ROW_W-1:0]            table_orig_row;

    logic [1:0]                       poison_valid;
    logic [1:0][BANK_W-1:0]           poison_bank;
    logic [1:0][ROW_W-1:0]            poison_row;
    logic [1:0][ROW_W-1:0]            poison_orig_row;
    logic [1:0]                       poison_slot_hit;
    logic [1:0][TSLOT_W-1:0]          poison_tslot;

    logic [1:0]                       mark_any;
    logic [1:0][HOLD_ROWS-1:0]        replay_pending;
    logic [HOLD_ROWS-1:0]             bc_row;
    logic [HOLD_ROWS-1:0]             hold_applied;
    logic [1:0][HOLD_ROWS-1:0]        hold_clear;
    logic [1:0][HOLD_ROWS-1:0]        hold_active;
    logic [HOLD_ROWS-1:0][BANK_W-1:0] hold_bank;
    logic [HOLD_ROWS-1:0][ROW_W-1:0]  hold_row;
    logic [1:0]                       enter_valid;
    logic [1:0][HOLD_ROWS-1:0]        enter_onehot;
    logic [1:0][BANK_W-1:0]           enter_bank;
    logic [1:0][ROW_W-1:0]            enter_row;
    logic [HOLD_ROWS-1:0]             pending;
    logic [HOLD_ROWS-1:0]             hold_pc;
    logic [HOLD_ROWS-1:0][ROW_W-1:0]  hold_orig_row;
    logic [HOLD_ROWS-1:0]             hold_slot_hit;
    logic [HOLD_ROWS-1:0][TSLOT_W-1:0] hold_tslot;
    logic [1:0]                       sts_ready;
    logic [1:0]                       sts_ready_allowed;

    // ------------------------------------------------------------------------
    // Retired-row table
    // ------------------------------------------------------------------------
    ras_retired_table u_table (
      .clk            (core_clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .lookup_bank    (lookup_bank),
      .lookup_row     (lookup_row),
      .lookup_hit     (lookup_hit),
      .lookup_slot    (lookup_slot),
      .lookup_spare   (lookup_spare),
      .read_slot      (table_slot),
      .read_orig_row  (table_orig_row),
      .write_valid    (bc_table_write[c]),
      .write_slot     (bc_slot),
      .write_pc       (bc_pc),
      .write_bank     (bc_bank),
      .write_orig_row (bc_orig_row),
      .write_spare    (bc_new_row[SPARE_W-1:0])
    );

    // ------------------------------------------------------------------------
    // Retiring-row hold
    // ------------------------------------------------------------------------
    ras_retiring_hold u_hold (
      .clk                (core_clk),
      .reset              (reset),
      .req_pending        (poison_pending[2*c +: 2]),
      .req_valid          (poison_valid),
      .req_bank           (poison_bank),
      .req_row            (poison_row),
      .req_orig_row       (poison_orig_row),
      .req_slot_hit       (poison_slot_hit),
      .req_tslot          (poison_tslot),
      .bypass_grant       (bypass_grant[2*c +: 2]),
      .needs_event        (needs_event[2*c +: 2]),
      .bc_valid           (bc_channel[c]),
      .bc_refusal         (bc_refusal),
      .bc_pc              (hold_bc_pc),
      .bc_bank            (hold_bc_bank),
      .bc_old_row         (hold_bc_old_row),
      .bc_orig_row        (bc_orig_row),
      .bc_new_row         (bc_new_row),
      .bc_slot            (bc_slot),
      .mark_any           (mark_any),
      .replay_pending     (replay_pending),
      .bc_row             (bc_row),
      .bc_row_applied     (hold_applied),
      .clear              (hold_clear),
      .active             (hold_active),
      .row_bank           (hold_bank),
      .row_row            (hold_row),
      .enter_valid        (enter_valid),
      .enter_onehot       (enter_onehot),
      .enter_bank         (enter_bank),
      .enter_row          (enter_row),
      .pending            (pending),
      .row_pc             (hold_pc),
      .row_orig_row       (hold_orig_row),
      .row_slot_hit       (hold_slot_hit),
      .row_tslot          (hold_tslot),
      .sent               (row_sent[HOLD_ROWS*c +: HOLD_ROWS]),
      .sts_poison_pending (poison_pending[2*c +: 2]),
      .sts_ready          (sts_ready),
      .sts_ready_allowed  (sts_ready_allowed)
    );

    // ------------------------------------------------------------------------
    // Events of the held rows
    // ------------------------------------------------------------------------
    for (genvar h = 0; h < HOLD_ROWS; h++) begin : g_row
      assign row_event[HOLD_ROWS*c+h] = make_event({spine_group_id, (LOCAL_W-1)'(c), hold_pc[h]}, hold_bank[h],
                                                   hold_row[h], hold_orig_row[h], hold_tslot[h], hold_slot_hit[h]);
    end

    assign row_pending[HOLD_ROWS*c +: HOLD_ROWS] = pending;

    // ------------------------------------------------------------------------
    // Pseudo-channels
    // ------------------------------------------------------------------------
    for (genvar b = 0; b < 2; b++) begin : g_pc
      localparam int L = 2 * c + b;

      assign new_event[L] = make_event({spine_group_id, LOCAL_W'(L)}, poison_bank[b], poison_row[b],
                                       poison_orig_row[b], poison_tslot[b], poison_slot_hit[b]);

      assign sts_ready[b] = sch_sts_ready[L];

      // Bank and original row once more for each pseudo-channel, whose
      // redirect and entry compares are the broadcast's largest loads
      logic [BANK_W-1:0] pc_bc_bank;
      logic [ROW_W-1:0]  pc_bc_orig_row;

      (* keep *)
      always_ff @(posedge core_clk) begin
        pc_bc_bank     <= spine_bcast_data[BC_BANK_LSB +: BANK_W];
        pc_bc_orig_row <= spine_bcast_data[BC_ORIG_LSB +: ROW_W];
      end

      ras_pc_slice u_slice (
        .clk               (core_clk),
        .reset             (reset),
        .reset_pin         (spine_reset),
        .traffic_enable    (enable_q),
        .discard           (discard_q),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .noc_req_valid     (noc_req_valid[L]),
        .noc_req_ready     (noc_req_ready[L]),
        .noc_req_data      (noc_req_data[REQ_W*L +: REQ_W]),
        .noc_cpl_valid     (noc_cpl_valid[L]),
        .noc_cpl_ready     (noc_cpl_ready[L]),
        .noc_cpl_data      (noc_cpl_data[CPL_W*L +: CPL_W]),
        .sch_cmd_valid     (sch_cmd_valid[L]),
        .sch_cmd_ready     (sch_cmd_ready[L]),
        .sch_cmd_data      (sch_cmd_data[CMD_W*L +: CMD_W]),
        .sch_sts_valid     (sch_sts_valid[L]),
        .sch_sts_ready     (sch_sts_ready[L]),
        .sch_sts_data      (sch_sts_data[STS_W*L +: STS_W]),
        .lookup_bank       (lookup_bank[b]),
        .lookup_row        (lookup_row[b]),
        .lookup_hit        (lookup_hit[b]),
        .lookup_slot       (lookup_slot[b]),
        .lookup_spare      (lookup_spare[b]),
        .table_slot        (table_slot[b]),
        .table_orig_row    (table_orig_row[b]),
        .bc_redirect       (bc_redirect_pc[L]),
        .bc_remap_next     (in_remap),
        .bc_local_next     (in_local[L]),
        .bc_bank           (pc_bc_bank),
        .bc_orig_row       (pc_bc_orig_row),
        .bc_old_row        (bc_old_row),
        .bc_new_row        (bc_new_row),
        .bc_slot           (bc_slot),
        .bc_hold_row       (bc_row),
        .mark_any          (mark_any[b]),
        .hold_active       (hold_active[b]),
        .hold_bank         (hold_bank),
        .hold_row          (hold_row),
        .hold_applied      (hold_applied & hold_active[b]),
        .hold_clear        (hold_clear[b]),
        .enter_valid       (enter_valid[b]),
        .enter_onehot      (enter_onehot[b]),
        .enter_bank        (enter_bank[b]),
        .enter_row         (enter_row[b]),
        .replay_pending    (replay_pending[b]),
        .sts_ready_allowed (sts_ready_allowed[b]),
        .poison_pending    (poison_pending[L]),
        .poison_valid      (poison_valid[b]),
        .poison_bank       (poison_bank[b]),
        .poison_row        (poison_row[b]),
        .poison_orig_row   (poison_orig_row[b]),
        .poison_slot_hit   (poison_slot_hit[b]),
        .poison_tslot      (poison_tslot[b]),
        .ue_pulse          (spine_ue_count[L]),
        .ce_pulse          (spine_ce_count[L])
      );
    end
  end

  // ==========================================================================
  // Event uplink
  // ==========================================================================
  ras_event_uplink u_uplink (
    .clk             (core_clk),
    .reset           (reset),
    .reset_pin       (spine_reset),
    .row_pending     (row_pending),
    .row_event       (row_event),
    .row_sent        (row_sent),
    .new_pending     (poison_pending),
    .new_needs_event (needs_event),
    .new_event       (new_event),
    .bypass_grant    (bypass_grant),
    .credit_return   (credit_q),
    .spine_evt_valid (spine_evt_valid),
    .spine_evt_data  (spine_evt_data)
  );

endmodule
