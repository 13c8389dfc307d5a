// ============================================================================
// ras_scan_dut_ras_stack.sv
// Stack netlist in the shift mode
// ============================================================================

module ras_scan_dut (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,
  output int          chain_count
);

  assign chain_count     = 4;
  assign scan_out[39:4]  = 'z;

  ras_stack u_stack (
    .core_clk          (core_clk),
    .spine_reset       (~rst_n),
    .spine_evt_valid   ('0),
    .spine_evt_data    ('0),
    .spine_evt_credit  (),
    .spine_bcast_valid (),
    .spine_bcast_data  (),
    .spine_reg_valid   (1'b0),
    .spine_reg_write   (1'b0),
    .spine_reg_table   ('0),
    .spine_reg_index   ('0),
    .spine_reg_wdata   ('0),
    .spine_reg_ready   (),
    .spine_reg_done    (),
    .spine_reg_rdata   (),
    .spine_init_done   (),
    .spine_log_ptr     (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

endmodule
