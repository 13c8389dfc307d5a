// ============================================================================
// ras_saturating_counter.sv
// 16-bit saturating counter taking up to two counts a cycle
// ============================================================================

module ras_saturating_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [15:0] count
);

  localparam int NIBBLES = 4;

  // Nibble k is all ones while nibble_full[k] is set. The flags carry the count
  // across the upper nibbles in a few levels, where one 16-bit sum took a long chain.
  logic [NIBBLES-1:1] nibble_full;
  logic [1:0]         step;
  logic [4:0]         low_sum;
  logic [NIBBLES-1:1] carry;
  logic [15:0]        sum;
  logic [NIBBLES-1:1] sum_full;
  logic               saturate;

  assign step    = 2'(increment[0]) + 2'(increment[1]);
  assign low_sum = 5'(count[3:0]) + 5'(step);

  assign carry[1] = low_sum[4];
  assign carry[2] = low_sum[4] & nibble_full[1];
  assign carry[3] = low_sum[4] & nibble_full[1] & nibble_full[2];

  always_comb begin
    sum[3:0] = low_sum[3:0];
    for (int k = 1; k < NIBBLES; k++) begin
      sum[4*k +: 4] = count[4*k +: 4] + 4'(carry[k]);
      sum_full[k]   = carry[k] ? (count[4*k +: 4] == 4'hE) : nibble_full[k];
    end
  end

  // The count can only pass 16'hFFFF from 16'hFFFE or 16'hFFFF
  assign saturate = (&nibble_full) & (&count[3:1]) & (step != 2'd0);

  // A clear written in the same cycle as a count wins
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count       <= '0;
      nibble_full <= '0;
    end else if (saturate) begin
      count       <= '1;
      nibble_full <= '1;
    end else begin
      count       <= sum;
      nibble_full <= sum_full;
    end
  end

endmodule
