// ============================================================================
// ras_pkg.sv
// Sizes and field positions of Srirangam-RAS
// ============================================================================

package ras_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int NUM_GROUPS    = 4;
  localparam int PC_PER_GROUP  = 8;
  localparam int NUM_PC        = 32;
  localparam int NUM_CHANNELS  = 16;
  localparam int QUEUE_DEPTH   = 18;
  localparam int ENTRY_W       = 6;
  localparam int GEN_W         = 2;
  localparam int CPL_SLOTS     = 128;
  localparam int SLOT_W        = 7;
  localparam int HOLD_ROWS     = 4;
  localparam int TABLE_SLOTS   = 16;
  localparam int SPARES        = 32;
  localparam int EVT_CREDITS   = 4;

  localparam int ROW_W         = 15;
  localparam int BANK_W        = 4;
  localparam int COL_W         = 6;
  localparam int LEN_W         = 4;
  localparam int RID_W         = 12;
  localparam int TAG_W         = 16;
  localparam int PC_W          = 5;
  localparam int SPARE_W       = 5;
  localparam int TSLOT_W       = 4;

  localparam logic [ROW_W-1:0] SPARE_BASE = 15'h7FE0;

  // --------------------------------------------------------------------------
  // Port widths
  // --------------------------------------------------------------------------
  localparam int REQ_W         = 80;
  localparam int CPL_W         = 32;
  localparam int CMD_W         = 72;
  localparam int STS_W         = 24;
  localparam int EVT_W         = 44;
  localparam int BCAST_W       = 60;

  // --------------------------------------------------------------------------
  // NoC request
  // --------------------------------------------------------------------------
  localparam int REQ_OP        = 0;
  localparam int REQ_BANK_LSB  = 1;
  localparam int REQ_ROW_LSB   = 5;
  localparam int REQ_COL_LSB   = 20;
  localparam int REQ_LEN_LSB   = 26;
  localparam int REQ_RID_LSB   = 30;
  localparam int REQ_TAG_LSB   = 42;
  localparam int REQ_RSVD_LSB  = 58;

  // --------------------------------------------------------------------------
  // NoC completion
  // --------------------------------------------------------------------------
  localparam int CPL_RID_LSB   = 0;
  localparam int CPL_TAG_LSB   = 12;
  localparam int CPL_POISON    = 28;
  localparam int CPL_ERROR     = 29;
  localparam int CPL_WRITE     = 30;

  // --------------------------------------------------------------------------
  // Scheduler command
  // --------------------------------------------------------------------------
  localparam int CMD_OP        = 0;
  localparam int CMD_BANK_LSB  = 1;
  localparam int CMD_ROW_LSB   = 5;
  localparam int CMD_COL_LSB   = 20;
  localparam int CMD_LEN_LSB   = 26;
  localparam int CMD_RID_LSB   = 30;
  localparam int CMD_TAG_LSB   = 42;
  localparam int CMD_ENTRY_LSB = 58;
  localparam int CMD_GEN_LSB   = 64;

  // --------------------------------------------------------------------------
  // Scheduler read status
  // --------------------------------------------------------------------------
  localparam int STS_ENTRY_LSB = 0;
  localparam int STS_GEN_LSB   = 6;
  localparam int STS_UE        = 8;
  localparam int STS_CE        = 9;

  // --------------------------------------------------------------------------
  // Payload and completion-order words
  // --------------------------------------------------------------------------
  localparam int PAY_COL_LSB   = 0;
  localparam int PAY_LEN_LSB   = 6;
  localparam int PAY_RID_LSB   = 10;
  localparam int PAY_TAG_LSB   = 22;

  localparam int ORD_RID_LSB   = 0;
  localparam int ORD_TAG_LSB   = 12;
  localparam int ORD_WRITE     = 28;
  localparam int ORD_ERROR     = 29;

  // --------------------------------------------------------------------------
  // Spine event
  // --------------------------------------------------------------------------
  localparam int EVT_PC_LSB    = 0;
  localparam int EVT_BANK_LSB  = 5;
  localparam int EVT_ROW_LSB   = 9;
  localparam int EVT_ORIG_LSB  = 24;
  localparam int EVT_SLOT_LSB  = 39;
  localparam int EVT_SLOT_HIT  = 43;

  // --------------------------------------------------------------------------
  // Spine broadcast
  // --------------------------------------------------------------------------
  localparam int BC_KIND_LSB   = 0;
  localparam int BC_PC_LSB     = 2;
  localparam int BC_BANK_LSB   = 7;
  localparam int BC_SLOT_LSB   = 11;
  localparam int BC_ORIG_LSB   = 15;
  localparam int BC_OLD_LSB    = 30;
  localparam int BC_NEW_LSB    = 45;

  localparam logic [1:0] BC_NONE    = 2'd0;
  localparam logic [1:0] BC_REMAP   = 2'd1;
  localparam logic [1:0] BC_REPEAT  = 2'd2;
  localparam logic [1:0] BC_REFUSAL = 2'd3;

  // --------------------------------------------------------------------------
  // Stack tables
  // --------------------------------------------------------------------------
  localparam logic [1:0] TABLE_REMAP     = 2'd0;
  localparam logic [1:0] TABLE_EVENT_LOG = 2'd1;
  localparam logic [1:0] TABLE_ERROR_MAP = 2'd2;
  localparam logic [1:0] TABLE_FREE_MASK = 2'd3;

  localparam int RMP_VALID     = 0;
  localparam int RMP_PC        = 1;
  localparam int RMP_BANK_LSB  = 2;
  localparam int RMP_ORIG_LSB  = 6;
  localparam int RMP_SPARE_LSB = 21;
  localparam int RMP_USED_LSB  = 26;

  localparam int LOG_PC_LSB    = 0;
  localparam int LOG_BANK_LSB  = 5;
  localparam int LOG_ROW_LSB   = 9;
  localparam int LOG_NEW_LSB   = 24;
  localparam int LOG_KIND_LSB  = 39;
  localparam int LOG_SLOT_LSB  = 41;
  localparam int LOG_SLOT_HIT  = 45;
  localparam int LOG_SEQ_LSB   = 48;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h008;
  localparam logic [11:0] REG_CTRL           = 12'h100;
  localparam logic [11:0] REG_STATUS         = 12'h104;
  localparam logic [11:0] REG_EVENT_LOG_PTR  = 12'h108;
  localparam logic [11:0] REG_TABLE_INDEX    = 12'h110;
  localparam logic [11:0] REG_TABLE_WDATA_LO = 12'h114;
  localparam logic [11:0] REG_TABLE_WDATA_HI = 12'h118;
  localparam logic [11:0] REG_TABLE_CMD      = 12'h11C;
  localparam logic [11:0] REG_TABLE_RDATA_LO = 12'h120;
  localparam logic [11:0] REG_TABLE_RDATA_HI = 12'h124;
  localparam logic [11:0] REG_REMAP_COUNT    = 12'h140;
  localparam logic [11:0] REG_REFUSAL_COUNT  = 12'h144;
  localparam logic [11:0] REG_REPEAT_COUNT   = 12'h148;
  localparam logic [11:0] REG_UE_LIMIT       = 12'h150;
  localparam logic [11:0] REG_UE_LIMIT_HIT   = 12'h154;
  localparam logic [11:0] REG_UE_COUNT       = 12'h200;
  localparam logic [11:0] REG_CE_COUNT       = 12'h240;

  localparam logic [31:0] RAS_ID_VALUE       = 32'h5241_5301;

endpackage
