// ============================================================================
// ras_reset_tb.sv
// Known control outputs of ras_top after reset
// ============================================================================

`timescale 1ps/1ps

module ras_reset_tb;

  import ras_pkg::*;

  localparam int CORE_PERIOD   = 833;
  localparam int APB_PERIOD    = 10000;
  localparam int CORE_RESET    = 40;      // core cycles with core_rst_n low
  localparam int APB_RESET     = 5;       // apb cycles with apb_rst_n low
  localparam int CHECK_CYCLES  = 600;     // core cycles checked after both resets end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // The APB clock starts off the core edges, as the two are asynchronous
  initial begin : apb_clock
    #1237;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  // ==========================================================================
  // Design under test, inputs idle
  // ==========================================================================
  logic                    core_rst_n    = 1'b0;
  logic                    apb_rst_n     = 1'b0;
  logic [NUM_PC-1:0]       noc_req_valid = '0;
  logic [NUM_PC-1:0]       noc_req_ready;
  logic [NUM_PC*REQ_W-1:0] noc_req_data  = '0;
  logic [NUM_PC-1:0]       noc_cpl_valid;
  logic [NUM_PC-1:0]       noc_cpl_ready = '0;
  logic [NUM_PC*CPL_W-1:0] noc_cpl_data;
  logic [NUM_PC-1:0]       sch_cmd_valid;
  logic [NUM_PC-1:0]       sch_cmd_ready = '0;
  logic [NUM_PC*CMD_W-1:0] sch_cmd_data;
  logic [NUM_PC-1:0]       sch_sts_valid = '0;
  logic [NUM_PC-1:0]       sch_sts_ready;
  logic [NUM_PC*STS_W-1:0] sch_sts_data  = '0;
  logic                    apb_psel      = 1'b0;
  logic                    apb_penable   = 1'b0;
  logic                    apb_pwrite    = 1'b0;
  logic [11:0]             apb_paddr     = '0;
  logic [31:0]             apb_pwdata    = '0;
  logic [3:0]              apb_pstrb     = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    ras_irq;
  logic [39:0]             scan_out;

  ras_top u_dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .noc_req_valid (noc_req_valid),
    .noc_req_ready (noc_req_ready),
    .noc_req_data  (noc_req_data),
    .noc_cpl_valid (noc_cpl_valid),
    .noc_cpl_ready (noc_cpl_ready),
    .noc_cpl_data  (noc_cpl_data),
    .sch_cmd_valid (sch_cmd_valid),
    .sch_cmd_ready (sch_cmd_ready),
    .sch_cmd_data  (sch_cmd_data),
    .sch_sts_valid (sch_sts_valid),
    .sch_sts_ready (sch_sts_ready),
    .sch_sts_data  (sch_sts_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .ras_irq       (ras_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Check
  // ==========================================================================
  bit checking = 1'b0;
  int errors   = 0;
  int samples  = 0;

  task automatic check_outputs(input string edge_name);
    struct {
      string       name;
      logic [31:0] value;
    } outputs [7];
    outputs[0] = '{"noc_req_ready", noc_req_ready};
    outputs[1] = '{"noc_cpl_valid", noc_cpl_valid};
    outputs[2] = '{"sch_cmd_valid", sch_cmd_valid};
    outputs[3] = '{"sch_sts_ready", sch_sts_ready};
    outputs[4] = '{"apb_pready",    {31'd0, apb_pready}};
    outputs[5] = '{"apb_pslverr",   {31'd0, apb_pslverr}};
    outputs[6] = '{"ras_irq",       {31'd0, ras_irq}};
    samples++;
    foreach (outputs[i]) begin
      if ($isunknown(outputs[i].value)) begin
        errors++;
        if (errors <= 20) begin
          $display("RESET FAIL %s = %b at %0t ps (%s edge)", outputs[i].name, outputs[i].value,
                   $time, edge_name);
        end
      end
    end
  endtask

  // Sampled half a period after each edge, away from the inputs' changes
  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs("core");
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      check_outputs("apb");
    end
  end

  // ==========================================================================
  // Resets and run
  // ==========================================================================
  initial begin : run
    // Bad inputs for the failing runs: no reset, or an unknown core reset pin
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1'b1;
      apb_rst_n  = 1'b1;
    end
    if ($test$plusargs("unknown_reset")) begin
      core_rst_n = 1'bx;
    end

    // Both resets low with the clocks running, released apart and off the edges
    repeat (CORE_RESET) @(posedge core_clk);
    #(CORE_PERIOD / 3);
    core_rst_n = 1'b1;
    repeat (APB_RESET) @(posedge apb_clk);
    #(APB_PERIOD / 3);
    apb_rst_n = 1'b1;

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (errors == 0 && samples > 0) begin
      $display("RESET PASS %0d samples of 7 control outputs over %0d core cycles", samples, CHECK_CYCLES);
    end else begin
      $error("RESET FAIL %0d unknown samples in %0d", errors, samples);
    end
    $finish;
  end

endmodule
