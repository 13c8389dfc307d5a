// ============================================================================
// ras_ingress.sv
// NoC request register, format check and row redirect
// ============================================================================

module ras_ingress
  import ras_pkg::*;
#(
  localparam int D       = QUEUE_DEPTH,
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1),
  localparam int SLOTS_W = $clog2(CPL_SLOTS + 1)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_pin,
  input  logic                 traffic_enable,

  input  logic                 noc_req_valid,
  output logic                 noc_req_ready,
  input  logic [REQ_W-1:0]     noc_req_data,

  // Retired-row table lookup
  output logic [BANK_W-1:0]    lookup_bank,
  output logic [ROW_W-1:0]     lookup_row,
  input  logic                 lookup_hit,
  input  logic [TSLOT_W-1:0]   lookup_slot,
  input  logic [SPARE_W-1:0]   lookup_spare,

  // Broadcast in the group's input register
  input  logic                 bc_redirect,
  input  logic [BANK_W-1:0]    bc_bank,
  input  logic [ROW_W-1:0]     bc_orig_row,
  input  logic [ROW_W-1:0]     bc_new_row,
  input  logic [TSLOT_W-1:0]   bc_slot,

  // Entries and completion slots freed one cycle earlier
  input  logic [1:0]           entry_release,
  input  logic                 slot_release,

  // Request in its lookup cycle
  output logic                 accept_valid,
  output logic                 accept_ok,
  output logic                 accept_op,
  output logic [BANK_W-1:0]    accept_bank,
  output logic [ROW_W-1:0]     accept_row,
  output logic                 accept_tslot_hit,
  output logic [TSLOT_W-1:0]   accept_tslot,
  output logic                 accept_by_broadcast,
  output logic [63:0]          payload_word,
  output logic [63:0]          order_word
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic              req_valid_q;
  logic [REQ_W-1:0]  req_q;
  logic              ready_q;
  logic              format_ok;
  logic [BANK_W-1:0] lookup_bank_q;
  logic [ROW_W-1:0]  lookup_row_q;

  assign noc_req_ready = ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= noc_req_valid & ready_q;
    end
  end

  // The format check is registered with the request, and the table and
  // broadcast compares have their own copy of bank and row, both to keep the
  // request register's fan-out off the ready and redirect paths
  always_ff @(posedge clk) begin
    if (noc_req_valid && ready_q) begin
      req_q         <= noc_req_data;
      format_ok     <= (noc_req_data[REQ_W-1:REQ_RSVD_LSB] == '0)
                     & (noc_req_data[REQ_ROW_LSB +: ROW_W] < SPARE_BASE);
      lookup_bank_q <= noc_req_data[REQ_BANK_LSB +: BANK_W];
      lookup_row_q  <= noc_req_data[REQ_ROW_LSB +: ROW_W];
    end
  end

  // ==========================================================================
  // Fields and format check
  // ==========================================================================
  logic [BANK_W-1:0] req_bank;
  logic [ROW_W-1:0]  req_row;
  logic [COL_W-1:0]  req_col;
  logic [LEN_W-1:0]  req_len;
  logic [RID_W-1:0]  req_rid;
  logic [TAG_W-1:0]  req_tag;

  assign req_bank  = req_q[REQ_BANK_LSB +: BANK_W];
  assign req_row   = req_q[REQ_ROW_LSB +: ROW_W];
  assign req_col   = req_q[REQ_COL_LSB +: COL_W];
  assign req_len   = req_q[REQ_LEN_LSB +: LEN_W];
  assign req_rid   = req_q[REQ_RID_LSB +: RID_W];
  assign req_tag   = req_q[REQ_TAG_LSB +: TAG_W];

  // ==========================================================================
  // Redirect, the broadcast in flight ahead of the table
  // ==========================================================================
  logic bc_match;

  assign lookup_bank = lookup_bank_q;
  assign lookup_row  = lookup_row_q;
  assign bc_match    = bc_redirect & (lookup_bank_q == bc_bank) & (lookup_row_q == bc_orig_row);

  always_comb begin
    if (bc_match) begin
      accept_row       = bc_new_row;
      accept_tslot_hit = 1'b1;
      accept_tslot     = bc_slot;
    end else if (lookup_hit) begin
      accept_row       = {SPARE_BASE[ROW_W-1:SPARE_W], lookup_spare};
      accept_tslot_hit = 1'b1;
      accept_tslot     = lookup_slot;
    end else begin
      accept_row       = req_row;
      accept_tslot_hit = 1'b0;
      accept_tslot     = '0;
    end
  end

  assign accept_valid        = req_valid_q;
  assign accept_ok           = format_ok;
  assign accept_op           = req_q[REQ_OP];
  assign accept_bank         = req_bank;
  assign accept_by_broadcast = bc_match;

  always_comb begin
    payload_word                          = '0;
    payload_word[PAY_COL_LSB +: COL_W]    = req_col;
    payload_word[PAY_LEN_LSB +: LEN_W]    = req_len;
    payload_word[PAY_RID_LSB +: RID_W]    = req_rid;
    payload_word[PAY_TAG_LSB +: TAG_W]    = req_tag;

    order_word                            = '0;
    order_word[ORD_RID_LSB +: RID_W]      = req_rid;
    order_word[ORD_TAG_LSB +: TAG_W]      = req_tag;
    order_word[ORD_WRITE]                 = req_q[REQ_OP];
    order_word[ORD_ERROR]                 = ~format_ok;
  end

  // ==========================================================================
  // Free entries and completion slots
  // ==========================================================================
  // Ready is registered, so it leaves room for the request that may be
  // accepted in the current cycle before raising it again.
  logic [COUNT_W-1:0] entry_count_q;
  logic [COUNT_W-1:0] entry_count_next;
  logic [SLOTS_W-1:0] slot_count_q;
  logic [SLOTS_W-1:0] slot_count_next;
  logic               room;

  assign entry_count_next = entry_count_q - COUNT_W'(req_valid_q & format_ok) + COUNT_W'(entry_release);
  assign slot_count_next  = slot_count_q - SLOTS_W'(req_valid_q) + SLOTS_W'(slot_release);
  assign room             = (entry_count_next > COUNT_W'(ready_q)) & (slot_count_next > SLOTS_W'(ready_q));

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_count_q <= COUNT_W'(D);
      slot_count_q  <= SLOTS_W'(CPL_SLOTS);
    end else begin
      entry_count_q <= entry_count_next;
      slot_count_q  <= slot_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pin || reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= traffic_enable & room;
    end
  end

endmodule
