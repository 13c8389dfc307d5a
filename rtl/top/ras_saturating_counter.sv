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

  logic [1:0]  step;
  logic [16:0] sum;

  assign step = 2'(increment[0]) + 2'(increment[1]);
  assign sum  = 17'(count) + 17'(step);

  // A clear written in the same cycle as a count wins
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
