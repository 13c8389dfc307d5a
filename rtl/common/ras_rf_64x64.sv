// ============================================================================
// ras_rf_64x64.sv
// Wrapper of the 64x64 1R1W register file
// ============================================================================

module ras_rf_64x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_mode
);

  // Macro held idle in test mode
  logic write_enable;
  logic read_enable;

  assign write_enable = wen & ~test_mode;
  assign read_enable  = ren & ~test_mode;

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
