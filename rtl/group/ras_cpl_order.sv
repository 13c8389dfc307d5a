// ============================================================================
// ras_cpl_order.sv
// Completion ring in acceptance order
// ============================================================================

module ras_cpl_order
  import ras_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               reset_pin,
  input  logic               test_mode,

  // Accepted request, written at the tail
  input  logic               accept_valid,
  input  logic               accept_error,
  input  logic [63:0]        order_word,
  output logic [SLOT_W-1:0]  tail_slot,

  // Completion events
  input  logic               read_done,
  input  logic [SLOT_W-1:0]  read_slot,
  input  logic               read_poison,
  input  logic               write_done,
  input  logic [SLOT_W-1:0]  write_slot,

  output logic               noc_cpl_valid,
  input  logic               noc_cpl_ready,
  output logic [CPL_W-1:0]   noc_cpl_data,

  output logic               slot_release
);

  logic [CPL_SLOTS-1:0] done_q;
  logic [CPL_SLOTS-1:0] poison_q;
  logic [SLOT_W-1:0]    head_q;
  logic [SLOT_W-1:0]    tail_q;

  logic                 read_valid_q;
  logic                 read_poison_q;
  logic                 out_valid_q;
  logic [CPL_W-1:0]     out_q;
  logic [63:0]          macro_word;

  logic                 out_free;
  logic                 read_advance;
  logic                 head_done;
  logic                 issue;

  // A read completion is written into its slot one cycle late, which keeps
  // the late status decode off the 256 slot flops. The head sees it through
  // a compare made one cycle ahead.
  logic                 late_valid_q;
  logic [SLOT_W-1:0]    late_slot_q;
  logic                 late_poison_q;
  logic                 late_head_q;
  logic [SLOT_W-1:0]    head_next;

  assign tail_slot     = tail_q;
  assign noc_cpl_valid = out_valid_q;
  assign noc_cpl_data  = out_q;

  assign head_done    = done_q[head_q] | late_head_q;
  assign out_free     = ~out_valid_q | noc_cpl_ready;
  assign read_advance = ~read_valid_q | out_free;
  assign issue        = head_done & read_advance;

  // ==========================================================================
  // Order macro
  // ==========================================================================
  ras_rf_128x64 u_order (
    .wclk      (clk),
    .wen       (accept_valid),
    .waddr     (tail_q),
    .wdata     (order_word),
    .rclk      (clk),
    .ren       (issue),
    .raddr     (head_q),
    .rdata     (macro_word),
    .test_mode (test_mode)
  );

  // ==========================================================================
  // Ring pointers
  // ==========================================================================
  assign head_next = issue ? head_q + 1'b1 : head_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_valid_q <= 1'b0;
      late_head_q  <= 1'b0;
    end else begin
      late_valid_q <= read_done;
      late_head_q  <= read_done & (read_slot == head_next);
    end
  end

  always_ff @(posedge clk) begin
    late_slot_q   <= read_slot;
    late_poison_q <= read_poison;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q       <= '0;
      tail_q       <= '0;
      slot_release <= 1'b0;
    end else begin
      if (accept_valid) begin
        tail_q <= tail_q + 1'b1;
      end
      if (issue) begin
        head_q <= head_q + 1'b1;
      end
      slot_release <= issue;
    end
  end

  // ==========================================================================
  // Done and poison bits
  // ==========================================================================
  // The done bit of a slot that was read is cleared one cycle later, which
  // keeps the late completion ready off its 128 flops. The slot is not
  // allocated again before then.
  logic              clear_valid_q;
  logic [SLOT_W-1:0] clear_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    clear_slot_q <= head_q;
  end

  // Slot decode in two levels
  localparam int LOW_W  = 4;
  localparam int HIGH_W = SLOT_W - LOW_W;

  logic [2**HIGH_W-1:0] read_high;
  logic [2**LOW_W-1:0]  read_low;
  logic [2**HIGH_W-1:0] error_high;
  logic [2**LOW_W-1:0]  error_low;
  logic [2**HIGH_W-1:0] write_high;
  logic [2**LOW_W-1:0]  write_low;
  logic [CPL_SLOTS-1:0] read_set;
  logic [CPL_SLOTS-1:0] other_set;

  always_comb begin
    for (int k = 0; k < 2**HIGH_W; k++) begin
      read_high[k]  = late_valid_q & (late_slot_q[SLOT_W-1:LOW_W] == HIGH_W'(k));
      error_high[k] = accept_valid & accept_error & (tail_q[SLOT_W-1:LOW_W] == HIGH_W'(k));
      write_high[k] = write_done & (write_slot[SLOT_W-1:LOW_W] == HIGH_W'(k));
    end
    for (int j = 0; j < 2**LOW_W; j++) begin
      read_low[j]  = (late_slot_q[LOW_W-1:0] == LOW_W'(j));
      error_low[j] = (tail_q[LOW_W-1:0] == LOW_W'(j));
      write_low[j] = (write_slot[LOW_W-1:0] == LOW_W'(j));
    end
    for (int s = 0; s < CPL_SLOTS; s++) begin
      read_set[s]  = read_high[s >> LOW_W] & read_low[s % (2**LOW_W)];
      other_set[s] = (error_high[s >> LOW_W] & error_low[s % (2**LOW_W)])
                   | (write_high[s >> LOW_W] & write_low[s % (2**LOW_W)]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= '0;
    end else begin
      for (int s = 0; s < CPL_SLOTS; s++) begin
        if (read_set[s] || other_set[s]) begin
          done_q[s] <= 1'b1;
        end else if (clear_valid_q && clear_slot_q == SLOT_W'(s)) begin
          done_q[s] <= 1'b0;
        end
      end
    end
  end

  // Poison is written with every done bit, so it needs no reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < CPL_SLOTS; s++) begin
      if (read_set[s]) begin
        poison_q[s] <= late_poison_q;
      end else if (other_set[s]) begin
        poison_q[s] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read stage and completion register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end else if (read_advance) begin
      read_valid_q <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_poison_q <= late_head_q ? late_poison_q : poison_q[head_q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pin || reset) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= read_valid_q;
    end
  end

  logic [CPL_W-1:0] completion;

  always_comb begin
    completion                         = '0;
    completion[CPL_RID_LSB +: RID_W]   = macro_word[ORD_RID_LSB +: RID_W];
    completion[CPL_TAG_LSB +: TAG_W]   = macro_word[ORD_TAG_LSB +: TAG_W];
    completion[CPL_POISON]             = read_poison_q;
    completion[CPL_ERROR]              = macro_word[ORD_ERROR];
    completion[CPL_WRITE]              = macro_word[ORD_WRITE];
  end

  always_ff @(posedge clk) begin
    if (out_free && read_valid_q) begin
      out_q <= completion;
    end
  end

endmodule
