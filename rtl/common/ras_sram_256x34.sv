// ============================================================================
// ras_sram_256x34.sv
// Wrapper of the 256x34 single-port SRAM
// ============================================================================

module ras_sram_256x34 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata,
  input  logic        test_mode
);

  // Macro held idle in test mode
  logic chip_enable;
  logic write_enable;

  assign chip_enable  = ce & ~test_mode;
  assign write_enable = we & ~test_mode;

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
