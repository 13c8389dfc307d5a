// ============================================================================
// ras_core_regs.sv
// Core-domain registers and table access port
// ============================================================================

module ras_core_regs
  import ras_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  output logic        spine_enable,
  output logic        spine_discard,
  output logic        spine_reg_valid,
  output logic        spine_reg_write,
  output logic [1:0]  spine_reg_table,
  output logic [9:0]  spine_reg_index,
  output logic [63:0] spine_reg_wdata,
  input  logic        spine_reg_ready,
  input  logic        spine_reg_done,
  input  logic [63:0] spine_reg_rdata,
  input  logic        spine_init_done,
  input  logic [7:0]  spine_log_ptr,

  input  logic [15:0] ue_count [NUM_CHANNELS],
  input  logic [15:0] ce_count [NUM_CHANNELS],
  input  logic [15:0] remap_count,
  input  logic [15:0] refusal_count,
  input  logic [15:0] repeat_count,
  output logic [NUM_CHANNELS-1:0] ue_clear,
  output logic [NUM_CHANNELS-1:0] ce_clear
);

  logic        write_strobe;
  logic        command_strobe;
  logic        remap_refused;
  logic        table_strobe;
  logic [9:0]  table_index;
  logic [31:0] table_wdata_low;
  logic [31:0] table_wdata_high;
  logic [63:0] table_rdata;
  logic        table_busy;
  logic        table_read;
  logic [3:0]  channel;

  logic        init_done;
  logic [7:0]  log_pointer;

  assign write_strobe   = access_start & access_write;
  assign command_strobe = write_strobe & (access_address == REG_TABLE_CMD);
  assign channel        = access_address[5:2];

  // Remap entries are restored only in discard mode, because a remap written
  // with traffic running can release a hold row before its event is answered
  assign remap_refused  = command_strobe & access_wdata[8] & (access_wdata[1:0] == TABLE_REMAP) & ~spine_discard;
  assign table_strobe   = command_strobe & ~remap_refused;

  // Stack status, taken off the spine into local flops
  always_ff @(posedge clk) begin
    if (reset) begin
      init_done   <= 1'b0;
      log_pointer <= '0;
    end else begin
      init_done   <= spine_init_done;
      log_pointer <= spine_log_ptr;
    end
  end

  // Traffic enable and discard mode
  always_ff @(posedge clk) begin
    if (reset) begin
      spine_enable  <= 1'b0;
      spine_discard <= 1'b1;
    end else if (write_strobe && access_address == REG_CTRL) begin
      spine_enable <= access_wdata[0];
      if (access_wdata[0]) begin
        spine_discard <= 1'b0;
      end
    end
  end

  // Table index and write data
  always_ff @(posedge clk) begin
    if (reset) begin
      table_index      <= '0;
      table_wdata_low  <= '0;
      table_wdata_high <= '0;
    end else if (write_strobe) begin
      if (access_address == REG_TABLE_INDEX) begin
        table_index <= access_wdata[9:0];
      end
      if (access_address == REG_TABLE_WDATA_LO) begin
        table_wdata_low <= access_wdata;
      end
      if (access_address == REG_TABLE_WDATA_HI) begin
        table_wdata_high <= access_wdata;
      end
    end
  end

  // Table command to the stack, finished by its done pulse
  always_ff @(posedge clk) begin
    if (reset) begin
      spine_reg_valid <= 1'b0;
      spine_reg_write <= 1'b0;
      spine_reg_table <= '0;
      spine_reg_index <= '0;
      spine_reg_wdata <= '0;
      table_busy      <= 1'b0;
      table_read      <= 1'b0;
    end else if (table_strobe) begin
      spine_reg_valid <= 1'b1;
      spine_reg_write <= access_wdata[8];
      spine_reg_table <= access_wdata[1:0];
      spine_reg_index <= table_index;
      spine_reg_wdata <= {table_wdata_high, table_wdata_low};
      table_busy      <= 1'b1;
      table_read      <= ~access_wdata[8];
    end else begin
      if (spine_reg_valid && spine_reg_ready) begin
        spine_reg_valid <= 1'b0;
      end
      if (spine_reg_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_rdata <= '0;
    end else if (table_busy && table_read && spine_reg_done) begin
      table_rdata <= spine_reg_rdata;
    end
  end

  // Counter clears
  always_comb begin
    ue_clear = '0;
    ce_clear = '0;
    if (write_strobe && access_address[11:6] == REG_UE_COUNT[11:6]) begin
      ue_clear[channel] = 1'b1;
    end
    if (write_strobe && access_address[11:6] == REG_CE_COUNT[11:6]) begin
      ce_clear[channel] = 1'b1;
    end
  end

  // Completion: a read ends one cycle after its start, a table command with the
  // stack's done pulse, and every other write at once
  logic read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= access_start & ~access_write;
    end
  end

  assign access_done  = (access_start & access_write & ~table_strobe) | read_pending | (table_busy & spine_reg_done);
  assign access_error = remap_refused;

  // Read decode, registered from the held address so that the data mux below has
  // flops on its selects and the wide counter mux needs no address decode
  localparam int SEL_CTRL     = 0;
  localparam int SEL_STATUS   = 1;
  localparam int SEL_LOG_PTR  = 2;
  localparam int SEL_INDEX    = 3;
  localparam int SEL_WDATA_LO = 4;
  localparam int SEL_WDATA_HI = 5;
  localparam int SEL_RDATA_LO = 6;
  localparam int SEL_RDATA_HI = 7;
  localparam int SEL_REMAP    = 8;
  localparam int SEL_REFUSAL  = 9;
  localparam int SEL_REPEAT   = 10;
  localparam int SELECTS      = 11;

  logic [SELECTS-1:0]      read_select;
  logic [NUM_CHANNELS-1:0] read_ue;
  logic [NUM_CHANNELS-1:0] read_ce;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
      read_ue     <= '0;
      read_ce     <= '0;
    end else begin
      read_select[SEL_CTRL]     <= access_address == REG_CTRL;
      read_select[SEL_STATUS]   <= access_address == REG_STATUS;
      read_select[SEL_LOG_PTR]  <= access_address == REG_EVENT_LOG_PTR;
      read_select[SEL_INDEX]    <= access_address == REG_TABLE_INDEX;
      read_select[SEL_WDATA_LO] <= access_address == REG_TABLE_WDATA_LO;
      read_select[SEL_WDATA_HI] <= access_address == REG_TABLE_WDATA_HI;
      read_select[SEL_RDATA_LO] <= access_address == REG_TABLE_RDATA_LO;
      read_select[SEL_RDATA_HI] <= access_address == REG_TABLE_RDATA_HI;
      read_select[SEL_REMAP]    <= access_address == REG_REMAP_COUNT;
      read_select[SEL_REFUSAL]  <= access_address == REG_REFUSAL_COUNT;
      read_select[SEL_REPEAT]   <= access_address == REG_REPEAT_COUNT;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        read_ue[c] <= (access_address[11:6] == REG_UE_COUNT[11:6]) && channel == 4'(c);
        read_ce[c] <= (access_address[11:6] == REG_CE_COUNT[11:6]) && channel == 4'(c);
      end
    end
  end

  // Read data, one select at most is set
  always_comb begin
    access_rdata = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      access_rdata = access_rdata
                   | {16'b0, {16{read_ue[c]}} & ue_count[c]}
                   | {16'b0, {16{read_ce[c]}} & ce_count[c]};
    end
    access_rdata = access_rdata
                 | ({32{read_select[SEL_CTRL]}}     & {31'b0, spine_enable})
                 | ({32{read_select[SEL_STATUS]}}   & {30'b0, spine_discard, init_done})
                 | ({32{read_select[SEL_LOG_PTR]}}  & {24'b0, log_pointer})
                 | ({32{read_select[SEL_INDEX]}}    & {22'b0, table_index})
                 | ({32{read_select[SEL_WDATA_LO]}} & table_wdata_low)
                 | ({32{read_select[SEL_WDATA_HI]}} & table_wdata_high)
                 | ({32{read_select[SEL_RDATA_LO]}} & table_rdata[31:0])
                 | ({32{read_select[SEL_RDATA_HI]}} & table_rdata[63:32])
                 | ({32{read_select[SEL_REMAP]}}    & {16'b0, remap_count})
                 | ({32{read_select[SEL_REFUSAL]}}  & {16'b0, refusal_count})
                 | ({32{read_select[SEL_REPEAT]}}   & {16'b0, repeat_count});
  end

endmodule
