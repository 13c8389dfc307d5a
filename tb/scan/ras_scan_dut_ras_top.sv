// ============================================================================
// ras_scan_dut_ras_top.sv
// Block netlist with its partitions in the shift mode
// ============================================================================

module ras_scan_dut (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,
  output int          chain_count
);

  assign chain_count = 40;

  ras_top u_top (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (rst_n),
    .apb_rst_n     (rst_n),
    .noc_req_valid ('0),
    .noc_req_ready (),
    .noc_req_data  ('0),
    .noc_cpl_valid (),
    .noc_cpl_ready ('0),
    .noc_cpl_data  (),
    .sch_cmd_valid (),
    .sch_cmd_ready ('0),
    .sch_cmd_data  (),
    .sch_sts_valid ('0),
    .sch_sts_ready (),
    .sch_sts_data  ('0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_pstrb     ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .ras_irq       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
