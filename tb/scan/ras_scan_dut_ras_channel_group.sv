// ============================================================================
// ras_scan_dut_ras_channel_group.sv
// Channel group netlist in the shift mode
// ============================================================================

module ras_scan_dut (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,
  output int          chain_count
);

  assign chain_count     = 8;
  assign scan_out[39:8]  = 'z;

  ras_channel_group u_group (
    .core_clk          (core_clk),
    .spine_reset       (~rst_n),
    .spine_group_id    (2'd0),
    .spine_enable      (1'b0),
    .spine_discard     (1'b0),
    .noc_req_valid     ('0),
    .noc_req_ready     (),
    .noc_req_data      ('0),
    .noc_cpl_valid     (),
    .noc_cpl_ready     ('0),
    .noc_cpl_data      (),
    .sch_cmd_valid     (),
    .sch_cmd_ready     ('0),
    .sch_cmd_data      (),
    .sch_sts_valid     ('0),
    .sch_sts_ready     (),
    .sch_sts_data      ('0),
    .spine_evt_valid   (),
    .spine_evt_data    (),
    .spine_evt_credit  (1'b0),
    .spine_bcast_valid (1'b0),
    .spine_bcast_data  ('0),
    .spine_ue_count    (),
    .spine_ce_count    (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

endmodule
