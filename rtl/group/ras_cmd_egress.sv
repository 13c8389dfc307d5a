// ============================================================================
// ras_cmd_egress.sv
// Scheduler command register and write completion
// ============================================================================

module ras_cmd_egress
  import ras_pkg::*;
#(
  localparam int IDX_W = $clog2(QUEUE_DEPTH)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               reset_pin,

  // Select stage, payload word read in the previous cycle
  input  logic               load_valid,
  input  logic               load_op,
  input  logic [BANK_W-1:0]  load_bank,
  input  logic [ROW_W-1:0]   load_row,
  input  logic [IDX_W-1:0]   load_index,
  input  logic [GEN_W-1:0]   load_gen,
  input  logic [SLOT_W-1:0]  load_slot,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]        payload_word,
  // verilator lint_on UNUSEDSIGNAL
  output logic               cmd_free,

  output logic               sch_cmd_valid,
  input  logic               sch_cmd_ready,
  output logic [CMD_W-1:0]   sch_cmd_data,

  // Write handshake, one cycle later
  output logic               write_done,
  output logic [IDX_W-1:0]   write_done_index,
  output logic [SLOT_W-1:0]  write_done_slot
);

  logic              cmd_valid_q;
  logic [CMD_W-1:0]  cmd_q;
  logic              cmd_write_q;
  logic [IDX_W-1:0]  cmd_index_q;
  logic [SLOT_W-1:0] cmd_slot_q;
  logic [CMD_W-1:0]  command;

  assign cmd_free      = ~cmd_valid_q | sch_cmd_ready;
  assign sch_cmd_valid = cmd_valid_q;
  assign sch_cmd_data  = cmd_q;

  // ==========================================================================
  // Command assembly
  // ==========================================================================
  always_comb begin
    command                                  = '0;
    command[CMD_OP]                          = load_op;
    command[CMD_BANK_LSB +: BANK_W]          = load_bank;
    command[CMD_ROW_LSB +: ROW_W]            = load_row;
    command[CMD_COL_LSB +: COL_W]            = payload_word[PAY_COL_LSB +: COL_W];
    command[CMD_LEN_LSB +: LEN_W]            = payload_word[PAY_LEN_LSB +: LEN_W];
    command[CMD_RID_LSB +: RID_W]            = payload_word[PAY_RID_LSB +: RID_W];
    command[CMD_TAG_LSB +: TAG_W]            = payload_word[PAY_TAG_LSB +: TAG_W];
    command[CMD_ENTRY_LSB +: ENTRY_W]        = ENTRY_W'(load_index);
    command[CMD_GEN_LSB +: GEN_W]            = load_gen;
  end

  // ==========================================================================
  // Output register, held until the handshake
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset_pin || reset) begin
      cmd_valid_q <= 1'b0;
    end else if (cmd_free) begin
      cmd_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      cmd_q       <= command;
      cmd_write_q <= load_op;
      cmd_index_q <= load_index;
      cmd_slot_q  <= load_slot;
    end
  end

  // ==========================================================================
  // Write handshake
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      write_done <= 1'b0;
    end else begin
      write_done <= cmd_valid_q & sch_cmd_ready & cmd_write_q & ~reset_pin;
    end
  end

  always_ff @(posedge clk) begin
    write_done_index <= cmd_index_q;
    write_done_slot  <= cmd_slot_q;
  end

endmodule
