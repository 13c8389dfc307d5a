// ============================================================================
// ras_reset_sync.sv
// Reset synchronizer, asserted at once, released after two edges
// ============================================================================

module ras_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  // In test mode the pin drives the reset directly and the flops stay out of reset
  logic clear_n;
  logic stage1;
  logic stage2;

  assign clear_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset = test_mode ? ~rst_n : ~stage2;

endmodule
