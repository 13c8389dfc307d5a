// ============================================================================
// ras_pc_slice.sv
// One pseudo-channel of a channel group
// ============================================================================

module ras_pc_slice
  import ras_pkg::*;
#(
  localparam int D     = QUEUE_DEPTH,
  localparam int IDX_W = $clog2(QUEUE_DEPTH)
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             reset_pin,
  input  logic                             traffic_enable,
  input  logic                             discard,
  input  logic                             scan_en,
  input  logic                             test_mode,

  input  logic                             noc_req_valid,
  output logic                             noc_req_ready,
  input  logic [REQ_W-1:0]                 noc_req_data,
  output logic                             noc_cpl_valid,
  input  logic                             noc_cpl_ready,
  output logic [CPL_W-1:0]                 noc_cpl_data,
  output logic                             sch_cmd_valid,
  input  logic                             sch_cmd_ready,
  output logic [CMD_W-1:0]                 sch_cmd_data,
  input  logic                             sch_sts_valid,
  output logic                             sch_sts_ready,
  input  logic [STS_W-1:0]                 sch_sts_data,

  // Retired-row table
  output logic [BANK_W-1:0]                lookup_bank,
  output logic [ROW_W-1:0]                 lookup_row,
  input  logic                             lookup_hit,
  input  logic [TSLOT_W-1:0]               lookup_slot,
  input  logic [SPARE_W-1:0]               lookup_spare,
  output logic [TSLOT_W-1:0]               table_slot,
  input  logic [ROW_W-1:0]                 table_orig_row,

  // Broadcast
  input  logic                             bc_redirect,
  input  logic                             bc_remap_next,
  input  logic                             bc_local_next,
  input  logic [BANK_W-1:0]                bc_bank,
  input  logic [ROW_W-1:0]                 bc_orig_row,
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
  input  logic                             sts_ready_allowed,

  output logic                             poison_pending,
  output logic                             poison_valid,
  output logic [BANK_W-1:0]                poison_bank,
  output logic [ROW_W-1:0]                 poison_row,
  output logic [ROW_W-1:0]                 poison_orig_row,
  output logic                             poison_slot_hit,
  output logic [TSLOT_W-1:0]               poison_tslot,

  output logic                             ue_pulse,
  output logic                             ce_pulse
);

  // ==========================================================================
  // Ingress
  // ==========================================================================
  logic               accept_valid;
  logic               accept_ok;
  logic               accept_op;
  logic [BANK_W-1:0]  accept_bank;
  logic [ROW_W-1:0]   accept_row;
  logic               accept_tslot_hit;
  logic [TSLOT_W-1:0] accept_tslot;
  logic               accept_by_broadcast;
  logic [63:0]        payload_word;
  logic [63:0]        order_word;
  logic [1:0]         entry_release;
  logic               slot_release;

  ras_ingress u_ingress (
    .clk              (clk),
    .reset            (reset),
    .reset_pin        (reset_pin),
    .traffic_enable   (traffic_enable),
    .noc_req_valid    (noc_req_valid),
    .noc_req_ready    (noc_req_ready),
    .noc_req_data     (noc_req_data),
    .lookup_bank      (lookup_bank),
    .lookup_row       (lookup_row),
    .lookup_hit       (lookup_hit),
    .lookup_slot      (lookup_slot),
    .lookup_spare     (lookup_spare),
    .bc_redirect      (bc_redirect),
    .bc_bank          (bc_bank),
    .bc_orig_row      (bc_orig_row),
    .bc_new_row       (bc_new_row),
    .bc_slot          (bc_slot),
    .entry_release    (entry_release),
    .slot_release     (slot_release),
    .accept_valid     (accept_valid),
    .accept_ok        (accept_ok),
    .accept_op        (accept_op),
    .accept_bank      (accept_bank),
    .accept_row       (accept_row),
    .accept_tslot_hit (accept_tslot_hit),
    .accept_tslot     (accept_tslot),
    .accept_by_broadcast (accept_by_broadcast),
    .payload_word     (payload_word),
    .order_word       (order_word)
  );

  // ==========================================================================
  // Transaction queue and payload
  // ==========================================================================
  logic [IDX_W-1:0]   alloc_index;
  logic [SLOT_W-1:0]  tail_slot;
  logic [D-1:0]       sts_onehot;
  logic [D-1:0]       sts_ctl_onehot;
  logic [1:0]         sts_valid;
  logic [1:0][GEN_W-1:0] sts_gen;
  logic [BANK_W-1:0]  entry_bank;
  logic [ROW_W-1:0]   entry_row;
  logic               entry_tslot_hit;
  logic [TSLOT_W-1:0] entry_tslot;
  logic [SLOT_W-1:0]  entry_slot;
  logic               sts_current;
  logic               sts_poison;
  logic [SLOT_W-1:0]  sts_slot;

  logic               pay_ren;
  logic [IDX_W-1:0]   pay_raddr;
  logic [63:0]        pay_rdata;
  logic               cmd_free;
  logic               load_valid;
  logic               load_op;
  logic [BANK_W-1:0]  load_bank;
  logic [ROW_W-1:0]   load_row;
  logic [IDX_W-1:0]   load_index;
  logic [GEN_W-1:0]   load_gen;
  logic [SLOT_W-1:0]  load_slot;
  logic               write_done;
  logic [IDX_W-1:0]   write_done_index;
  logic [SLOT_W-1:0]  write_done_slot;

  ras_txn_queue u_queue (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .alloc_valid         (accept_valid & accept_ok),
    .alloc_op            (accept_op),
    .alloc_bank          (accept_bank),
    .alloc_row           (accept_row),
    .alloc_tslot_hit     (accept_tslot_hit),
    .alloc_tslot         (accept_tslot),
    .alloc_by_broadcast  (accept_by_broadcast),
    .alloc_slot          (tail_slot),
    .alloc_index         (alloc_index),
    .sts_onehot          (sts_onehot),
    .sts_ctl_onehot      (sts_ctl_onehot),
    .sts_valid           (sts_valid),
    .sts_gen             (sts_gen),
    .sts_entry_bank      (entry_bank),
    .sts_entry_row       (entry_row),
    .sts_entry_tslot_hit (entry_tslot_hit),
    .sts_entry_tslot     (entry_tslot),
    .sts_entry_slot      (entry_slot),
    .sts_current         (sts_current),
    .bc_remap_next       (bc_remap_next),
    .bc_local_next       (bc_local_next),
    .bc_bank             (bc_bank),
    .bc_old_row          (bc_old_row),
    .bc_new_row          (bc_new_row),
    .bc_slot             (bc_slot),
    .bc_hold_row         (bc_hold_row),
    .mark_any            (mark_any),
    .hold_active         (hold_active),
    .hold_bank           (hold_bank),
    .hold_row            (hold_row),
    .hold_applied        (hold_applied),
    .hold_clear          (hold_clear),
    .enter_valid         (enter_valid),
    .enter_onehot        (enter_onehot),
    .enter_bank          (enter_bank),
    .enter_row           (enter_row),
    .replay_pending      (replay_pending),
    .pay_ren             (pay_ren),
    .pay_raddr           (pay_raddr),
    .cmd_free            (cmd_free),
    .load_valid          (load_valid),
    .load_op             (load_op),
    .load_bank           (load_bank),
    .load_row            (load_row),
    .load_index          (load_index),
    .load_gen            (load_gen),
    .load_slot           (load_slot),
    .write_done          (write_done),
    .write_done_index    (write_done_index),
    .release_count       (entry_release)
  );

  ras_rf_64x64 u_payload (
    .wclk      (clk),
    .wen       (accept_valid & accept_ok),
    .waddr     (6'(alloc_index)),
    .wdata     (payload_word),
    .rclk      (clk),
    .ren       (pay_ren),
    .raddr     (6'(pay_raddr)),
    .rdata     (pay_rdata),
    .test_mode (test_mode)
  );

  // ==========================================================================
  // Command egress
  // ==========================================================================
  ras_cmd_egress u_egress (
    .clk              (clk),
    .reset            (reset),
    .reset_pin        (reset_pin),
    .load_valid       (load_valid),
    .load_op          (load_op),
    .load_bank        (load_bank),
    .load_row         (load_row),
    .load_index       (load_index),
    .load_gen         (load_gen),
    .load_slot        (load_slot),
    .payload_word     (pay_rdata),
    .cmd_free         (cmd_free),
    .sch_cmd_valid    (sch_cmd_valid),
    .sch_cmd_ready    (sch_cmd_ready),
    .sch_cmd_data     (sch_cmd_data),
    .write_done       (write_done),
    .write_done_index (write_done_index),
    .write_done_slot  (write_done_slot)
  );

  // ==========================================================================
  // Status ingress
  // ==========================================================================
  ras_status_ingress u_status (
    .clk             (clk),
    .reset           (reset),
    .reset_pin       (reset_pin),
    .discard         (discard),
    .ready_allowed   (sts_ready_allowed),
    .sch_sts_valid   (sch_sts_valid),
    .sch_sts_ready   (sch_sts_ready),
    .sch_sts_data    (sch_sts_data),
    .sts_onehot      (sts_onehot),
    .sts_ctl_onehot  (sts_ctl_onehot),
    .sts_valid       (sts_valid),
    .sts_gen         (sts_gen),
    .sts_current     (sts_current),
    .entry_bank      (entry_bank),
    .entry_row       (entry_row),
    .entry_tslot_hit (entry_tslot_hit),
    .entry_tslot     (entry_tslot),
    .entry_slot      (entry_slot),
    .table_slot      (table_slot),
    .table_orig_row  (table_orig_row),
    .sts_poison      (sts_poison),
    .sts_slot        (sts_slot),
    .poison_pending  (poison_pending),
    .poison_valid    (poison_valid),
    .poison_bank     (poison_bank),
    .poison_row      (poison_row),
    .poison_orig_row (poison_orig_row),
    .poison_slot_hit (poison_slot_hit),
    .poison_tslot    (poison_tslot),
    .ue_pulse        (ue_pulse),
    .ce_pulse        (ce_pulse)
  );

  // ==========================================================================
  // Completion order
  // ==========================================================================
  ras_cpl_order u_order (
    .clk           (clk),
    .reset         (reset),
    .reset_pin     (reset_pin),
    .test_mode     (test_mode),
    .accept_valid  (accept_valid),
    .accept_error  (~accept_ok),
    .order_word    (order_word),
    .tail_slot     (tail_slot),
    .read_done     (sts_current),
    .read_slot     (sts_slot),
    .read_poison   (sts_poison),
    .write_done    (write_done),
    .write_slot    (write_done_slot),
    .noc_cpl_valid (noc_cpl_valid),
    .noc_cpl_ready (noc_cpl_ready),
    .noc_cpl_data  (noc_cpl_data),
    .slot_release  (slot_release)
  );

endmodule
