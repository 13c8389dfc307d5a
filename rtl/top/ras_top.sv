// ============================================================================
// ras_top.sv
// Srirangam-RAS block top: partitions, spine, registers
// ============================================================================

module ras_top
  import ras_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    apb_clk,
  input  logic                    core_rst_n,
  input  logic                    apb_rst_n,

  input  logic [NUM_PC-1:0]       noc_req_valid,
  output logic [NUM_PC-1:0]       noc_req_ready,
  input  logic [NUM_PC*REQ_W-1:0] noc_req_data,
  output logic [NUM_PC-1:0]       noc_cpl_valid,
  input  logic [NUM_PC-1:0]       noc_cpl_ready,
  output logic [NUM_PC*CPL_W-1:0] noc_cpl_data,

  output logic [NUM_PC-1:0]       sch_cmd_valid,
  input  logic [NUM_PC-1:0]       sch_cmd_ready,
  output logic [NUM_PC*CMD_W-1:0] sch_cmd_data,
  input  logic [NUM_PC-1:0]       sch_sts_valid,
  output logic [NUM_PC-1:0]       sch_sts_ready,
  input  logic [NUM_PC*STS_W-1:0] sch_sts_data,

  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  input  logic [3:0]              apb_pstrb,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  output logic                    ras_irq,

  input  logic                    scan_en,
  input  logic                    test_mode,
  // The top's own chains 36 to 39 are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]             scan_out
);

  localparam int GROUP_PC = PC_PER_GROUP;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       core_reset_sync;
  logic [1:0] core_reset_pipe;
  logic       spine_reset;
  logic       core_reset;
  logic       apb_reset;

  ras_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset_sync)
  );

  ras_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // Two pipeline stages carry the core reset along the spine, and the top's
  // own registers take one more stage so they leave reset with the partitions.
  always_ff @(posedge core_clk) begin
    if (core_reset_sync) begin
      core_reset_pipe <= 2'b11;
    end else begin
      core_reset_pipe <= {core_reset_pipe[0], 1'b0};
    end
  end

  always_ff @(posedge core_clk) begin
    core_reset <= spine_reset;
  end

  assign spine_reset = core_reset_pipe[1];

  // ==========================================================================
  // Spine
  // ==========================================================================
  logic                        spine_enable;
  logic                        spine_discard;
  logic [NUM_GROUPS-1:0]       spine_evt_valid;
  logic [NUM_GROUPS*EVT_W-1:0] spine_evt_data;
  logic [NUM_GROUPS-1:0]       spine_evt_credit;
  logic                        spine_bcast_valid;
  logic [BCAST_W-1:0]          spine_bcast_data;
  logic [NUM_PC-1:0]           spine_ue_count;
  logic [NUM_PC-1:0]           spine_ce_count;
  logic                        spine_reg_valid;
  logic                        spine_reg_write;
  logic [1:0]                  spine_reg_table;
  logic [9:0]                  spine_reg_index;
  logic [63:0]                 spine_reg_wdata;
  logic                        spine_reg_ready;
  logic                        spine_reg_done;
  logic [63:0]                 spine_reg_rdata;
  logic                        spine_init_done;
  logic [7:0]                  spine_log_ptr;

  // ==========================================================================
  // Channel groups
  // ==========================================================================
  ras_channel_group u_group0 (
    .core_clk          (core_clk),
    .spine_reset       (spine_reset),
    .spine_group_id    (2'd0),
    .spine_enable      (spine_enable),
    .spine_discard     (spine_discard),
    .noc_req_valid     (noc_req_valid[0*GROUP_PC +: GROUP_PC]),
    .noc_req_ready     (noc_req_ready[0*GROUP_PC +: GROUP_PC]),
    .noc_req_data      (noc_req_data[0*GROUP_PC*REQ_W +: GROUP_PC*REQ_W]),
    .noc_cpl_valid     (noc_cpl_valid[0*GROUP_PC +: GROUP_PC]),
    .noc_cpl_ready     (noc_cpl_ready[0*GROUP_PC +: GROUP_PC]),
    .noc_cpl_data      (noc_cpl_data[0*GROUP_PC*CPL_W +: GROUP_PC*CPL_W]),
    .sch_cmd_valid     (sch_cmd_valid[0*GROUP_PC +: GROUP_PC]),
    .sch_cmd_ready     (sch_cmd_ready[0*GROUP_PC +: GROUP_PC]),
    .sch_cmd_data      (sch_cmd_data[0*GROUP_PC*CMD_W +: GROUP_PC*CMD_W]),
    .sch_sts_valid     (sch_sts_valid[0*GROUP_PC +: GROUP_PC]),
    .sch_sts_ready     (sch_sts_ready[0*GROUP_PC +: GROUP_PC]),
    .sch_sts_data      (sch_sts_data[0*GROUP_PC*STS_W +: GROUP_PC*STS_W]),
    .spine_evt_valid   (spine_evt_valid[0]),
    .spine_evt_data    (spine_evt_data[0*EVT_W +: EVT_W]),
    .spine_evt_credit  (spine_evt_credit[0]),
    .spine_bcast_valid (spine_bcast_valid),
    .spine_bcast_data  (spine_bcast_data),
    .spine_ue_count    (spine_ue_count[0*GROUP_PC +: GROUP_PC]),
    .spine_ce_count    (spine_ce_count[0*GROUP_PC +: GROUP_PC]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  ras_channel_group u_group1 (
    .core_clk          (core_clk),
    .spine_reset       (spine_reset),
    .spine_group_id    (2'd1),
    .spine_enable      (spine_enable),
    .spine_discard     (spine_discard),
    .noc_req_valid     (noc_req_valid[1*GROUP_PC +: GROUP_PC]),
    .noc_req_ready     (noc_req_ready[1*GROUP_PC +: GROUP_PC]),
    .noc_req_data      (noc_req_data[1*GROUP_PC*REQ_W +: GROUP_PC*REQ_W]),
    .noc_cpl_valid     (noc_cpl_valid[1*GROUP_PC +: GROUP_PC]),
    .noc_cpl_ready     (noc_cpl_ready[1*GROUP_PC +: GROUP_PC]),
    .noc_cpl_data      (noc_cpl_data[1*GROUP_PC*CPL_W +: GROUP_PC*CPL_W]),
    .sch_cmd_valid     (sch_cmd_valid[1*GROUP_PC +: GROUP_PC]),
    .sch_cmd_ready     (sch_cmd_ready[1*GROUP_PC +: GROUP_PC]),
    .sch_cmd_data      (sch_cmd_data[1*GROUP_PC*CMD_W +: GROUP_PC*CMD_W]),
    .sch_sts_valid     (sch_sts_valid[1*GROUP_PC +: GROUP_PC]),
    .sch_sts_ready     (sch_sts_ready[1*GROUP_PC +: GROUP_PC]),
    .sch_sts_data      (sch_sts_data[1*GROUP_PC*STS_W +: GROUP_PC*STS_W]),
    .spine_evt_valid   (spine_evt_valid[1]),
    .spine_evt_data    (spine_evt_data[1*EVT_W +: EVT_W]),
    .spine_evt_credit  (spine_evt_credit[1]),
    .spine_bcast_valid (spine_bcast_valid),
    .spine_bcast_data  (spine_bcast_data),
    .spine_ue_count    (spine_ue_count[1*GROUP_PC +: GROUP_PC]),
    .spine_ce_count    (spine_ce_count[1*GROUP_PC +: GROUP_PC]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  ras_channel_group u_group2 (
    .core_clk          (core_clk),
    .spine_reset       (spine_reset),
    .spine_group_id    (2'd2),
    .spine_enable      (spine_enable),
    .spine_discard     (spine_discard),
    .noc_req_valid     (noc_req_valid[2*GROUP_PC +: GROUP_PC]),
    .noc_req_ready     (noc_req_ready[2*GROUP_PC +: GROUP_PC]),
    .noc_req_data      (noc_req_data[2*GROUP_PC*REQ_W +: GROUP_PC*REQ_W]),
    .noc_cpl_valid     (noc_cpl_valid[2*GROUP_PC +: GROUP_PC]),
    .noc_cpl_ready     (noc_cpl_ready[2*GROUP_PC +: GROUP_PC]),
    .noc_cpl_data      (noc_cpl_data[2*GROUP_PC*CPL_W +: GROUP_PC*CPL_W]),
    .sch_cmd_valid     (sch_cmd_valid[2*GROUP_PC +: GROUP_PC]),
    .sch_cmd_ready     (sch_cmd_ready[2*GROUP_PC +: GROUP_PC]),
    .sch_cmd_data      (sch_cmd_data[2*GROUP_PC*CMD_W +: GROUP_PC*CMD_W]),
    .sch_sts_valid     (sch_sts_valid[2*GROUP_PC +: GROUP_PC]),
    .sch_sts_ready     (sch_sts_ready[2*GROUP_PC +: GROUP_PC]),
    .sch_sts_data      (sch_sts_data[2*GROUP_PC*STS_W +: GROUP_PC*STS_W]),
    .spine_evt_valid   (spine_evt_valid[2]),
    .spine_evt_data    (spine_evt_data[2*EVT_W +: EVT_W]),
    .spine_evt_credit  (spine_evt_credit[2]),
    .spine_bcast_valid (spine_bcast_valid),
    .spine_bcast_data  (spine_bcast_data),
    .spine_ue_count    (spine_ue_count[2*GROUP_PC +: GROUP_PC]),
    .spine_ce_count    (spine_ce_count[2*GROUP_PC +: GROUP_PC]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[27:20]),
    .scan_out          (scan_out[27:20])
  );

  ras_channel_group u_group3 (
    .core_clk          (core_clk),
    .spine_reset       (spine_reset),
    .spine_group_id    (2'd3),
    .spine_enable      (spine_enable),
    .spine_discard     (spine_discard),
    .noc_req_valid     (noc_req_valid[3*GROUP_PC +: GROUP_PC]),
    .noc_req_ready     (noc_req_ready[3*GROUP_PC +: GROUP_PC]),
    .noc_req_data      (noc_req_data[3*GROUP_PC*REQ_W +: GROUP_PC*REQ_W]),
    .noc_cpl_valid     (noc_cpl_valid[3*GROUP_PC +: GROUP_PC]),
    .noc_cpl_ready     (noc_cpl_ready[3*GROUP_PC +: GROUP_PC]),
    .noc_cpl_data      (noc_cpl_data[3*GROUP_PC*CPL_W +: GROUP_PC*CPL_W]),
    .sch_cmd_valid     (sch_cmd_valid[3*GROUP_PC +: GROUP_PC]),
    .sch_cmd_ready     (sch_cmd_ready[3*GROUP_PC +: GROUP_PC]),
    .sch_cmd_data      (sch_cmd_data[3*GROUP_PC*CMD_W +: GROUP_PC*CMD_W]),
    .sch_sts_valid     (sch_sts_valid[3*GROUP_PC +: GROUP_PC]),
    .sch_sts_ready     (sch_sts_ready[3*GROUP_PC +: GROUP_PC]),
    .sch_sts_data      (sch_sts_data[3*GROUP_PC*STS_W +: GROUP_PC*STS_W]),
    .spine_evt_valid   (spine_evt_valid[3]),
    .spine_evt_data    (spine_evt_data[3*EVT_W +: EVT_W]),
    .spine_evt_credit  (spine_evt_credit[3]),
    .spine_bcast_valid (spine_bcast_valid),
    .spine_bcast_data  (spine_bcast_data),
    .spine_ue_count    (spine_ue_count[3*GROUP_PC +: GROUP_PC]),
    .spine_ce_count    (spine_ce_count[3*GROUP_PC +: GROUP_PC]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[35:28]),
    .scan_out          (scan_out[35:28])
  );

  // ==========================================================================
  // Stack
  // ==========================================================================
  ras_stack u_stack (
    .core_clk          (core_clk),
    .spine_reset       (spine_reset),
    .spine_evt_valid   (spine_evt_valid),
    .spine_evt_data    (spine_evt_data),
    .spine_evt_credit  (spine_evt_credit),
    .spine_bcast_valid (spine_bcast_valid),
    .spine_bcast_data  (spine_bcast_data),
    .spine_reg_valid   (spine_reg_valid),
    .spine_reg_write   (spine_reg_write),
    .spine_reg_table   (spine_reg_table),
    .spine_reg_index   (spine_reg_index),
    .spine_reg_wdata   (spine_reg_wdata),
    .spine_reg_ready   (spine_reg_ready),
    .spine_reg_done    (spine_reg_done),
    .spine_reg_rdata   (spine_reg_rdata),
    .spine_init_done   (spine_init_done),
    .spine_log_ptr     (spine_log_ptr),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  assign scan_out[39:36] = '0;

  // ==========================================================================
  // Register bridge
  // ==========================================================================
  logic        local_write;
  logic [31:0] local_rdata;
  logic        bridge_request;
  logic        bridge_request_write;
  logic [11:0] bridge_request_address;
  logic [31:0] bridge_request_wdata;
  logic        bridge_busy;
  logic        bridge_acknowledge;
  logic [31:0] bridge_acknowledge_rdata;
  logic        bridge_acknowledge_error;
  logic        bridge_reset_state;
  logic        access_start;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  ras_bridge_apb u_bridge_apb (
    .clk              (apb_clk),
    .reset            (apb_reset),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .pstrb            (apb_pstrb),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .local_write      (local_write),
    .local_rdata      (local_rdata),
    .request          (bridge_request),
    .request_write    (bridge_request_write),
    .request_address  (bridge_request_address),
    .request_wdata    (bridge_request_wdata),
    .core_busy        (bridge_busy),
    .core_acknowledge (bridge_acknowledge),
    .core_rdata       (bridge_acknowledge_rdata),
    .core_error       (bridge_acknowledge_error),
    .core_reset_state (bridge_reset_state)
  );

  ras_bridge_core u_bridge_core (
    .clk               (core_clk),
    .reset             (core_reset),
    .request           (bridge_request),
    .request_write     (bridge_request_write),
    .request_address   (bridge_request_address),
    .request_wdata     (bridge_request_wdata),
    .busy              (bridge_busy),
    .acknowledge       (bridge_acknowledge),
    .acknowledge_rdata (bridge_acknowledge_rdata),
    .acknowledge_error (bridge_acknowledge_error),
    .reset_state       (bridge_reset_state),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error)
  );

  // ==========================================================================
  // Registers and counters
  // ==========================================================================
  logic [15:0]             ue_count [NUM_CHANNELS];
  logic [15:0]             ce_count [NUM_CHANNELS];
  logic [15:0]             remap_count;
  logic [15:0]             refusal_count;
  logic [15:0]             repeat_count;
  logic [NUM_PC-1:0]       ue_step;
  logic [NUM_CHANNELS-1:0] ue_clear;
  logic [NUM_CHANNELS-1:0] ce_clear;
  logic                    remap_event;
  logic                    refusal_event;
  logic                    apb_remap_event;
  logic                    apb_refusal_event;
  logic [31:0]             regs_rdata;
  logic [31:0]             limit_rdata;
  logic                    limit_event;
  logic                    apb_limit_event;

  ras_core_regs u_core_regs (
    .clk             (core_clk),
    .reset           (core_reset),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (regs_rdata),
    .access_error    (access_error),
    .spine_enable    (spine_enable),
    .spine_discard   (spine_discard),
    .spine_reg_valid (spine_reg_valid),
    .spine_reg_write (spine_reg_write),
    .spine_reg_table (spine_reg_table),
    .spine_reg_index (spine_reg_index),
    .spine_reg_wdata (spine_reg_wdata),
    .spine_reg_ready (spine_reg_ready),
    .spine_reg_done  (spine_reg_done),
    .spine_reg_rdata (spine_reg_rdata),
    .spine_init_done (spine_init_done),
    .spine_log_ptr   (spine_log_ptr),
    .ue_count        (ue_count),
    .ce_count        (ce_count),
    .remap_count     (remap_count),
    .refusal_count   (refusal_count),
    .repeat_count    (repeat_count),
    .ue_clear        (ue_clear),
    .ce_clear        (ce_clear)
  );

  ras_error_counters u_error_counters (
    .clk           (core_clk),
    .reset         (core_reset),
    .ue_pulse      (spine_ue_count),
    .ce_pulse      (spine_ce_count),
    .bcast_valid   (spine_bcast_valid),
    .bcast_kind    (spine_bcast_data[BC_KIND_LSB +: 2]),
    .ue_clear      (ue_clear),
    .ce_clear      (ce_clear),
    .ue_count      (ue_count),
    .ue_step       (ue_step),
    .ce_count      (ce_count),
    .remap_count   (remap_count),
    .refusal_count (refusal_count),
    .repeat_count  (repeat_count),
    .remap_event   (remap_event),
    .refusal_event (refusal_event)
  );

  // Uncorrectable-count limit; its registers are read beside the others
  ras_ue_limit u_ue_limit (
    .clk            (core_clk),
    .reset          (core_reset),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .ue_count       (ue_count),
    .ue_step        (ue_step),
    .ue_clear       (ue_clear),
    .access_rdata   (limit_rdata),
    .hit_event      (limit_event)
  );

  assign access_rdata = regs_rdata | limit_rdata;

  ras_event_handshake u_limit_crossing (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .core_event (limit_event),
    .apb_clk    (apb_clk),
    .apb_reset  (apb_reset),
    .apb_event  (apb_limit_event)
  );

  ras_event_handshake u_refusal_crossing (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .core_event (refusal_event),
    .apb_clk    (apb_clk),
    .apb_reset  (apb_reset),
    .apb_event  (apb_refusal_event)
  );

  ras_event_handshake u_remap_crossing (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .core_event (remap_event),
    .apb_clk    (apb_clk),
    .apb_reset  (apb_reset),
    .apb_event  (apb_remap_event)
  );

  ras_apb_regs u_apb_regs (
    .clk           (apb_clk),
    .reset         (apb_reset),
    .write         (local_write),
    .address       (apb_paddr),
    .wdata         (apb_pwdata[2:0]),
    .rdata         (local_rdata),
    .refusal_event (apb_refusal_event),
    .remap_event   (apb_remap_event),
    .limit_event   (apb_limit_event),
    .irq           (ras_irq)
  );

endmodule
