// ============================================================================
// ras_retired_table.sv
// Retired-row table of one channel
// ============================================================================

module ras_retired_table
  import ras_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Lookup by original row, one port per pseudo-channel
  input  logic [1:0][BANK_W-1:0]        lookup_bank,
  input  logic [1:0][ROW_W-1:0]         lookup_row,
  output logic [1:0]                    lookup_hit,
  output logic [1:0][TSLOT_W-1:0]       lookup_slot,
  output logic [1:0][SPARE_W-1:0]       lookup_spare,

  // Original row of a slot, for events
  input  logic [1:0][TSLOT_W-1:0]       read_slot,
  output logic [1:0][ROW_W-1:0]         read_orig_row,

  // Remap or repeat broadcast owned by this channel
  input  logic                          write_valid,
  input  logic [TSLOT_W-1:0]            write_slot,
  input  logic                          write_pc,
  input  logic [BANK_W-1:0]             write_bank,
  input  logic [ROW_W-1:0]              write_orig_row,
  input  logic [SPARE_W-1:0]            write_spare
);

  logic [TABLE_SLOTS-1:0]              valid_q;
  logic [TABLE_SLOTS-1:0]              pc_q;
  logic [TABLE_SLOTS-1:0][BANK_W-1:0]  bank_q;
  logic [TABLE_SLOTS-1:0][ROW_W-1:0]   orig_q;
  logic [TABLE_SLOTS-1:0][SPARE_W-1:0] spare_q;

  logic [TABLE_SLOTS-1:0]              write_slot_enable;

  always_comb begin
    for (int k = 0; k < TABLE_SLOTS; k++) begin
      write_slot_enable[k] = write_valid & (write_slot == TSLOT_W'(k));
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_q | write_slot_enable;
    end
  end

  for (genvar k = 0; k < TABLE_SLOTS; k++) begin : g_slot
    logic slot_clk;

    ras_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_slot_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic               pc_r;
    logic [BANK_W-1:0]  bank_r;
    logic [ROW_W-1:0]   orig_r;
    logic [SPARE_W-1:0] spare_r;

    always_ff @(posedge slot_clk) begin
      pc_r    <= write_pc;
      bank_r  <= write_bank;
      orig_r  <= write_orig_row;
      spare_r <= write_spare;
    end

    assign pc_q[k]    = pc_r;
    assign bank_q[k]  = bank_r;
    assign orig_q[k]  = orig_r;
    assign spare_q[k] = spare_r;
  end

  // ==========================================================================
  // Lookup ports
  // ==========================================================================
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lookup_hit[p]   = 1'b0;
      lookup_slot[p]  = '0;
      lookup_spare[p] = '0;
      for (int k = 0; k < TABLE_SLOTS; k++) begin
        if (valid_q[k] && pc_q[k] == p[0] && bank_q[k] == lookup_bank[p] && orig_q[k] == lookup_row[p]) begin
          lookup_hit[p]   = 1'b1;
          lookup_slot[p]  = lookup_slot[p] | TSLOT_W'(k);
          lookup_spare[p] = lookup_spare[p] | spare_q[k];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_orig_row[p] = orig_q[read_slot[p]];
    end
  end

endmodule
