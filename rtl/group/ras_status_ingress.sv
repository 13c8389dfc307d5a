// ============================================================================
// ras_status_ingress.sv
// Read status register, tag decode and poison handling
// ============================================================================

module ras_status_ingress
  import ras_pkg::*;
#(
  localparam int D = QUEUE_DEPTH
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                reset_pin,
  input  logic                discard,
  input  logic                ready_allowed,

  input  logic                sch_sts_valid,
  output logic                sch_sts_ready,
  input  logic [STS_W-1:0]    sch_sts_data,

  // Entry named by the status, decoded by the queue
  output logic [D-1:0]        sts_onehot,
  output logic [D-1:0]        sts_ctl_onehot,
  output logic [1:0]          sts_valid,
  output logic [1:0][GEN_W-1:0] sts_gen,
  input  logic                sts_current,
  input  logic [BANK_W-1:0]   entry_bank,
  input  logic [ROW_W-1:0]    entry_row,
  input  logic                entry_tslot_hit,
  input  logic [TSLOT_W-1:0]  entry_tslot,
  input  logic [SLOT_W-1:0]   entry_slot,

  // Original row of the entry's table slot
  output logic [TSLOT_W-1:0]  table_slot,
  input  logic [ROW_W-1:0]    table_orig_row,

  output logic                sts_poison,
  output logic [SLOT_W-1:0]   sts_slot,

  // Uncorrectable row for the hold and the uplink
  output logic                poison_pending,
  output logic                poison_valid,
  output logic [BANK_W-1:0]   poison_bank,
  output logic [ROW_W-1:0]    poison_row,
  output logic [ROW_W-1:0]    poison_orig_row,
  output logic                poison_slot_hit,
  output logic [TSLOT_W-1:0]  poison_tslot,

  output logic                ue_pulse,
  output logic                ce_pulse
);

  // ==========================================================================
  // Input register, entry decoded ahead of the register
  // ==========================================================================
  // A second copy of the one-hot entry serves the status decode alone, apart
  // from the wide field lookup, with valid and generation once for each half
  // of the queue.
  logic [1:0]            valid_copy_q;
  logic [1:0][GEN_W-1:0] gen_copy_q;
  logic                valid_q;
  logic                ue_q;
  logic                ce_q;
  logic                ready_q;
  logic [ENTRY_W-1:0]  entry_in;

  assign sch_sts_ready = ready_q;
  assign entry_in      = sch_sts_data[STS_ENTRY_LSB +: ENTRY_W];

  always_ff @(posedge clk) begin
    if (reset_pin || reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= discard | ready_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q        <= 1'b0;
      valid_copy_q   <= '0;
      poison_pending <= 1'b0;
    end else begin
      valid_q        <= sch_sts_valid & ready_q;
      valid_copy_q   <= {2{sch_sts_valid & ready_q}};
      poison_pending <= sch_sts_valid & ready_q & sch_sts_data[STS_UE] & ~discard;
    end
  end

  always_ff @(posedge clk) begin
    if (sch_sts_valid && ready_q) begin
      for (int i = 0; i < D; i++) begin
        sts_onehot[i]     <= (entry_in == ENTRY_W'(i));
        sts_ctl_onehot[i] <= (entry_in == ENTRY_W'(i));
      end
      gen_copy_q <= {2{sch_sts_data[STS_GEN_LSB +: GEN_W]}};
      ue_q       <= sch_sts_data[STS_UE];
      ce_q       <= sch_sts_data[STS_CE];
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  // An entry index beyond the queue depth gives an all-zero one-hot, so the
  // entry reads as free and the status is discarded as stray.
  assign sts_valid   = valid_copy_q & ~{2{discard}};
  assign sts_gen     = gen_copy_q;
  assign sts_poison  = ue_q;
  assign sts_slot    = entry_slot;

  assign table_slot      = entry_tslot;
  assign poison_valid    = sts_current & ue_q;
  assign poison_bank     = entry_bank;
  assign poison_row      = entry_row;
  assign poison_orig_row = entry_tslot_hit ? table_orig_row : entry_row;
  assign poison_slot_hit = entry_tslot_hit;
  assign poison_tslot    = entry_tslot;

  // ==========================================================================
  // Error counter pulses
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      ue_pulse <= 1'b0;
      ce_pulse <= 1'b0;
    end else begin
      ue_pulse <= valid_q & ~discard & ue_q;
      ce_pulse <= valid_q & ~discard & ce_q;
    end
  end

endmodule
