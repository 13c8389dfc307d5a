// ============================================================================
// ras_stack.sv
// Stack partition: event intake and retirement pipeline
// ============================================================================

module ras_stack
  import ras_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        spine_reset,

  input  logic [NUM_GROUPS-1:0]       spine_evt_valid,
  input  logic [NUM_GROUPS*EVT_W-1:0] spine_evt_data,
  output logic [NUM_GROUPS-1:0]       spine_evt_credit,

  output logic                        spine_bcast_valid,
  output logic [BCAST_W-1:0]          spine_bcast_data,

  input  logic                        spine_reg_valid,
  input  logic                        spine_reg_write,
  input  logic [1:0]                  spine_reg_table,
  input  logic [9:0]                  spine_reg_index,
  input  logic [63:0]                 spine_reg_wdata,
  output logic                        spine_reg_ready,
  output logic                        spine_reg_done,
  output logic [63:0]                 spine_reg_rdata,

  output logic                        spine_init_done,
  output logic [7:0]                  spine_log_ptr,

  // Scan inputs are connected by the flow when the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        test_mode,
  output logic [3:0]                  scan_out
);

  // Word widths follow the macros, field widths follow the package positions
  localparam int SOURCES = NUM_GROUPS + 1;
  localparam int REG_SRC = NUM_GROUPS;
  localparam int CHAN_W  = PC_W - 1;
  localparam int RMP_W   = 34;
  localparam int MASK_W  = SPARES;
  localparam int MAP_W   = 64;
  localparam int LOG_W   = 64;
  localparam int USED_W  = RMP_W - RMP_USED_LSB;
  localparam int SEQ_W   = LOG_W - LOG_SEQ_LSB;

  // ==========================================================================
  // Reset and scan
  // ==========================================================================
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= spine_reset;
  end

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Initialization sequencer
  // ==========================================================================
  logic       init_active;
  logic [7:0] init_address;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      init_active  <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 1'b1;
      if (init_address == 8'hFF) begin
        init_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      spine_init_done <= 1'b0;
    end else begin
      spine_init_done <= ~init_active;
    end
  end

  // ==========================================================================
  // Admitted access: an event, a table access or a remap restore
  // ==========================================================================
  typedef struct packed {
    logic               is_reg;
    logic               restore;
    logic               reg_write;
    logic [1:0]         table_id;
    logic [7:0]         index;
    logic [PC_W-1:0]    pc;
    logic [BANK_W-1:0]  bank;
    logic [ROW_W-1:0]   row;
    logic [ROW_W-1:0]   orig;
    logic [TSLOT_W-1:0] slot;
    logic               slot_hit;
    logic               map_read;
    logic [1:0]         map_macro;
    logic [7:0]         map_address;
    logic               mask_read;
    logic               mask_macro;
    logic [7:0]         mask_address;
    logic               remap_read;
    logic [7:0]         remap_address;
    logic               log_read;
  } access_t;

  function automatic access_t event_access(logic [EVT_W-1:0] event_word);
    access_t access;
    access               = '0;
    access.pc            = event_word[EVT_PC_LSB +: PC_W];
    access.bank          = event_word[EVT_BANK_LSB +: BANK_W];
    access.row           = event_word[EVT_ROW_LSB +: ROW_W];
    access.orig          = event_word[EVT_ORIG_LSB +: ROW_W];
    access.slot          = event_word[EVT_SLOT_LSB +: TSLOT_W];
    access.slot_hit      = event_word[EVT_SLOT_HIT];
    access.map_read      = 1'b1;
    access.map_macro     = access.pc[PC_W-1 -: 2];
    access.map_address   = {access.pc[PC_W-3:0], access.bank, access.row[ROW_W-1]};
    access.mask_read     = 1'b1;
    access.mask_macro    = access.pc[PC_W-1];
    access.mask_address  = {access.pc[PC_W-2:0], access.bank};
    access.remap_read    = 1'b1;
    access.remap_address = {access.pc[PC_W-1:1], access.slot};
    return access;
  endfunction

  // A remap write with valid set becomes a pseudo-event on its original row
  function automatic access_t table_request(logic write, logic [1:0] table_id, logic [9:0] index,
                                            logic [63:0] wdata);
    access_t access;
    logic    read;
    access           = '0;
    read             = ~write;
    access.is_reg    = 1'b1;
    access.restore   = write & (table_id == TABLE_REMAP) & wdata[RMP_VALID];
    access.reg_write = write;
    access.table_id  = table_id;
    access.index     = index[7:0];
    access.pc        = {index[TSLOT_W +: CHAN_W], wdata[RMP_PC]};
    access.bank      = wdata[RMP_BANK_LSB +: BANK_W];
    access.row       = wdata[RMP_ORIG_LSB +: ROW_W];
    access.orig      = wdata[RMP_ORIG_LSB +: ROW_W];
    access.slot      = index[TSLOT_W-1:0];
    access.slot_hit  = 1'b1;
    if (access.restore) begin
      access.map_read     = 1'b1;
      access.map_macro    = access.pc[PC_W-1 -: 2];
      access.map_address  = {access.pc[PC_W-3:0], access.bank, access.row[ROW_W-1]};
      access.mask_read    = 1'b1;
      access.mask_macro   = access.pc[PC_W-1];
      access.mask_address = {access.pc[PC_W-2:0], access.bank};
    end else begin
      access.map_read     = read & (table_id == TABLE_ERROR_MAP);
      access.map_macro    = index[9:8];
      access.map_address  = index[7:0];
      access.mask_read    = read & (table_id == TABLE_FREE_MASK);
      access.mask_macro   = index[8];
      access.mask_address = index[7:0];
    end
    access.remap_read    = read & (table_id == TABLE_REMAP);
    access.remap_address = index[7:0];
    access.log_read      = read & (table_id == TABLE_EVENT_LOG);
    return access;
  endfunction

  // ==========================================================================
  // Event intake
  // ==========================================================================
  logic [NUM_GROUPS-1:0] fifo_valid;
  logic [EVT_W-1:0]      fifo_head [NUM_GROUPS];
  logic [SOURCES-1:0]    grant;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_intake
    ras_event_fifo u_fifo (
      .clk        (core_clk),
      .reset      (reset),
      .push       (spine_evt_valid[g]),
      .push_data  (spine_evt_data[g*EVT_W +: EVT_W]),
      .pop        (spine_evt_credit[g]),
      .head_valid (fifo_valid[g]),
      .head_data  (fifo_head[g])
    );
  end

  // The head leaves its queue one cycle after the grant, with the credit, which
  // the admission holdoff allows and which keeps the grant off the queue's shift.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      spine_evt_credit <= '0;
    end else begin
      spine_evt_credit <= grant[NUM_GROUPS-1:0];
    end
  end

  // ==========================================================================
  // Table access request buffer
  // ==========================================================================
  logic        reg_pending;
  logic        reg_write;
  logic [1:0]  reg_table;
  logic [9:0]  reg_index;
  logic [63:0] reg_wdata;
  access_t     reg_access;
  logic        reg_accept;
  logic        reg_pending_next;

  assign reg_accept       = spine_reg_valid & spine_reg_ready;
  assign reg_pending_next = (reg_pending & ~grant[REG_SRC]) | reg_accept;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      reg_pending     <= 1'b0;
      spine_reg_ready <= 1'b0;
    end else begin
      reg_pending     <= reg_pending_next;
      spine_reg_ready <= ~reg_pending_next;
    end
  end

  // The request is sampled in every cycle in which ready is high, so valid drives
  // no enable. The copy is frozen from the accept until the grant.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      reg_write <= 1'b0;
      reg_table <= '0;
      reg_index <= '0;
      reg_wdata <= '0;
    end else if (spine_reg_ready) begin
      reg_write <= spine_reg_write;
      reg_table <= spine_reg_table;
      reg_index <= spine_reg_index;
      reg_wdata <= spine_reg_wdata;
    end
  end

  // Decoded in the grant cycle, in parallel with the arbiter
  assign reg_access = table_request(reg_write, reg_table, reg_index, reg_wdata);

  // ==========================================================================
  // Admission, one every three cycles, round robin over groups and register
  // ==========================================================================
  typedef logic [SOURCES-1:0] order_t [SOURCES];

  logic [SOURCES-1:0] requests;
  order_t             ahead;
  order_t             ahead_next;
  logic [SOURCES-1:0] choice;
  logic [1:0]         holdoff;
  logic               admit;

  // Sources above the last grant come first, then the others, each in index order.
  // Row i of the order holds the sources that go ahead of source i.
  function automatic order_t source_order(logic [SOURCES-1:0] mask);
    order_t order;
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        order[i][j] = (mask[j] & ~mask[i]) | ((mask[j] == mask[i]) & (j < i));
      end
    end
    return order;
  endfunction

  assign requests = {reg_pending, fifo_valid};

  // The order is kept in flops, so a request meets one AND-OR on its way to the grant
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      choice[i] = requests[i] & ~|(requests & ahead[i]);
    end
  end

  // The read addresses follow the choice before admission, which only the enables need
  assign grant = admit ? choice : '0;

  // After a grant the sources above the granted one come first. The order for each
  // possible grant is a constant, so the choice meets one AND-OR.
  always_comb begin
    order_t after;
    ahead_next = '{default: '0};
    for (int g = 0; g < SOURCES; g++) begin
      after = source_order(~SOURCES'((2 << g) - 1));
      for (int i = 0; i < SOURCES; i++) begin
        ahead_next[i] = ahead_next[i] | ({SOURCES{choice[g]}} & after[i]);
      end
    end
  end

  // Admission is open while initialization is done and the holdoff is zero. It is
  // decided a cycle ahead, so that the grant sees it in a flop.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      admit <= 1'b0;
    end else begin
      admit <= (grant == '0) & ~holdoff[1] & ~(init_active & (init_address != 8'hFF));
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ahead   <= source_order('1);
      holdoff <= '0;
    end else if (grant != '0) begin
      ahead   <= ahead_next;
      holdoff <= 2'd2;
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 1'b1;
    end
  end

  // ==========================================================================
  // Cycle 3: selected access and macro read addresses
  // ==========================================================================
  logic                  select_valid;
  access_t               select;
  // The reads take only the address and enable fields
  // verilator lint_off UNUSEDSIGNAL
  access_t               select_read;
  // verilator lint_on UNUSEDSIGNAL
  logic [NUM_GROUPS-1:0] read_map_enable;
  logic [1:0]            read_mask_enable;
  logic                  read_remap_enable;
  logic                  read_log_enable;
  logic [7:0]            read_map_address;
  logic [7:0]            read_mask_address;
  logic [7:0]            read_remap_address;

  // Each source carries its read addresses ready-made, so the choice drives one
  // AND-OR. The macro reads take the choice and the cycle 4 copy takes the grant,
  // which splits the load of the arbiter between two nets.
  access_t source [SOURCES];
  access_t source_read [SOURCES];

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      source[g]      = {$bits(access_t){grant[g]}} & event_access(fifo_head[g]);
      source_read[g] = {$bits(access_t){choice[g]}} & event_access(fifo_head[g]);
    end
    source[REG_SRC]      = {$bits(access_t){grant[REG_SRC]}} & reg_access;
    source_read[REG_SRC] = {$bits(access_t){choice[REG_SRC]}} & reg_access;
  end

  assign select      = (source[0] | source[1]) | (source[2] | source[3]) | source[REG_SRC];
  assign select_read = (source_read[0] | source_read[1]) | (source_read[2] | source_read[3])
                     | source_read[REG_SRC];

  assign select_valid       = grant != '0;
  assign read_map_address   = select_read.map_address;
  assign read_mask_address  = select_read.mask_address;
  assign read_remap_address = select_read.remap_address;
  assign read_remap_enable  = admit & select_read.remap_read;
  assign read_log_enable    = admit & select_read.log_read;

  always_comb begin
    for (int m = 0; m < NUM_GROUPS; m++) begin
      read_map_enable[m] = admit & select_read.map_read & (select_read.map_macro == 2'(m));
    end
    read_mask_enable[0] = admit & select_read.mask_read & ~select_read.mask_macro;
    read_mask_enable[1] = admit & select_read.mask_read & select_read.mask_macro;
  end

  // ==========================================================================
  // Cycle 4 registers
  // ==========================================================================
  logic                    decide_valid;
  logic [63:0]             decide_wdata;
  logic [NUM_CHANNELS-1:0] decide_channel;
  // The read enables of the copy are not used after cycle 3
  // verilator lint_off UNUSEDSIGNAL
  access_t     decide;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge core_clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      decide         <= '0;
      decide_wdata   <= '0;
      decide_channel <= '0;
    end else if (select_valid) begin
      decide         <= select;
      decide_wdata   <= reg_wdata;
      decide_channel <= NUM_CHANNELS'(1) << select.pc[PC_W-1:1];
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  logic [NUM_GROUPS-1:0] map_ce;
  logic [NUM_GROUPS-1:0] map_we;
  logic [7:0]            map_address [NUM_GROUPS];
  logic [MAP_W-1:0]      map_wdata;
  logic [MAP_W-1:0]      map_rdata [NUM_GROUPS];
  logic [1:0]            mask_ce;
  logic [1:0]            mask_we;
  logic [7:0]            mask_address;
  logic [MASK_W-1:0]     mask_wdata;
  logic [MASK_W-1:0]     mask_rdata [2];
  logic                  remap_ce;
  logic                  remap_we;
  logic [7:0]            remap_address;
  logic [RMP_W-1:0]      remap_wdata;
  logic [RMP_W-1:0]      remap_rdata;
  logic                  log_ce;
  logic                  log_we;
  logic [7:0]            log_address;
  logic [LOG_W-1:0]      log_wdata;
  logic [LOG_W-1:0]      log_rdata;

  for (genvar m = 0; m < NUM_GROUPS; m++) begin : g_error_map
    ras_sram_256x64 u_error_map (
      .clk       (core_clk),
      .ce        (map_ce[m]),
      .we        (map_we[m]),
      .addr      (map_address[m]),
      .wdata     (map_wdata),
      .rdata     (map_rdata[m]),
      .test_mode (test_mode)
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_free_mask
    ras_sram_256x32 u_free_mask (
      .clk       (core_clk),
      .ce        (mask_ce[m]),
      .we        (mask_we[m]),
      .addr      (mask_address),
      .wdata     (mask_wdata),
      .rdata     (mask_rdata[m]),
      .test_mode (test_mode)
    );
  end

  ras_sram_256x34 u_remap_table (
    .clk       (core_clk),
    .ce        (remap_ce),
    .we        (remap_we),
    .addr      (remap_address),
    .wdata     (remap_wdata),
    .rdata     (remap_rdata),
    .test_mode (test_mode)
  );

  ras_sram_256x64 u_event_log (
    .clk       (core_clk),
    .ce        (log_ce),
    .we        (log_we),
    .addr      (log_address),
    .wdata     (log_wdata),
    .rdata     (log_rdata),
    .test_mode (test_mode)
  );

  // ==========================================================================
  // Cycle 4: decide
  // ==========================================================================
  logic [MAP_W-1:0]     map_word;
  logic [MASK_W-1:0]    mask_word;
  logic [SPARE_W-1:0]   free_spare;
  logic                 spare_free;
  logic [ROW_W-1:0]     current_spare_row;
  logic                 spare_failure;
  logic [TSLOT_W-1:0]   free_slot;
  logic                 slot_free;
  logic [TABLE_SLOTS-1:0] slot_used [NUM_CHANNELS];
  logic [TABLE_SLOTS-1:0] channel_slots;
  logic [SPARE_W:0]     first_clear [2];
  logic [SPARE_W:0]     slot_search;

  // Lowest clear bit as {found, index}, searched as a binary tree
  function automatic logic [SPARE_W:0] lowest_clear(logic [SPARES-1:0] word);
    logic                 found [SPARES];
    logic [SPARE_W-1:0]   index [SPARES];
    for (int i = 0; i < SPARES; i++) begin
      found[i] = ~word[i];
      index[i] = '0;
    end
    for (int level = 0; level < SPARE_W; level++) begin
      for (int i = 0; i < (SPARES >> (level + 1)); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | (SPARE_W'(1) << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  assign map_word  = map_rdata[decide.map_macro];
  assign mask_word = mask_rdata[decide.mask_macro];

  // First free spare of the bank, searched in both macros' words before the select
  assign first_clear[0] = lowest_clear(mask_rdata[0]);
  assign first_clear[1] = lowest_clear(mask_rdata[1]);
  assign {spare_free, free_spare} = first_clear[decide.mask_macro];

  // First free slot of the channel
  always_comb begin
    channel_slots = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      channel_slots = channel_slots | ({TABLE_SLOTS{decide_channel[c]}} & slot_used[c]);
    end
  end

  assign slot_search = lowest_clear({{(SPARES - TABLE_SLOTS){1'b1}}, channel_slots});
  assign slot_free   = slot_search[SPARE_W];
  assign free_slot   = slot_search[TSLOT_W-1:0];

  assign current_spare_row = SPARE_BASE + ROW_W'(remap_rdata[RMP_SPARE_LSB +: SPARE_W]);
  assign spare_failure     = decide.row == current_spare_row;

  // Error-map write, made ready here so that the macro pins are driven by flops
  logic             decide_plain;
  logic             decide_map_write;
  logic [MAP_W-1:0] decide_map_data;

  assign decide_plain     = decide.is_reg & decide.reg_write & ~decide.restore;
  assign decide_map_write = ~decide.is_reg | decide.restore | (decide_plain & (decide.table_id == TABLE_ERROR_MAP));
  assign decide_map_data  = decide_plain ? decide_wdata : (map_word | (MAP_W'(1) << decide.row[ROW_W-2 -: 6]));

  // ==========================================================================
  // Cycle 5 registers
  // ==========================================================================
  logic                 write_valid;
  logic                 write_is_reg;
  logic                 write_restore;
  logic [1:0]           write_table;
  logic [7:0]           write_index;
  logic [63:0]          write_wdata;
  logic [PC_W-1:0]      write_pc;
  logic [BANK_W-1:0]    write_bank;
  logic [ROW_W-1:0]     write_row;
  logic [ROW_W-1:0]     write_orig;
  logic [TSLOT_W-1:0]   write_event_slot;
  logic                 write_slot_hit;
  logic [TSLOT_W-1:0]   write_free_slot;
  logic                 write_slot_free;
  logic [SPARE_W-1:0]   write_free_spare;
  logic                 write_spare_free;
  logic                 write_spare_failure;
  logic                 write_remap_valid;
  logic [SPARE_W-1:0]   write_remap_spare;
  logic [USED_W-1:0]    write_remap_used;
  logic [MASK_W-1:0]    write_mask_word;
  logic                 write_mask_macro;
  logic [7:0]           write_mask_address;
  logic [7:0]           write_event_remap_address;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decide_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_is_reg              <= 1'b0;
      write_restore             <= 1'b0;
      write_table               <= '0;
      write_index               <= '0;
      write_wdata               <= '0;
      write_pc                  <= '0;
      write_bank                <= '0;
      write_row                 <= '0;
      write_orig                <= '0;
      write_event_slot          <= '0;
      write_slot_hit            <= 1'b0;
      write_free_slot           <= '0;
      write_slot_free           <= 1'b0;
      write_free_spare          <= '0;
      write_spare_free          <= 1'b0;
      write_spare_failure       <= 1'b0;
      write_remap_valid         <= 1'b0;
      write_remap_spare         <= '0;
      write_remap_used          <= '0;
      write_mask_word           <= '0;
      write_mask_macro          <= 1'b0;
      write_mask_address        <= '0;
      write_event_remap_address <= '0;
    end else if (decide_valid) begin
      write_is_reg              <= decide.is_reg;
      write_restore             <= decide.restore;
      write_table               <= decide.table_id;
      write_index               <= decide.index;
      write_wdata               <= decide_wdata;
      write_pc                  <= decide.pc;
      write_bank                <= decide.bank;
      write_row                 <= decide.row;
      write_orig                <= decide.slot_hit ? decide.orig : decide.row;
      write_event_slot          <= decide.slot;
      write_slot_hit            <= decide.slot_hit;
      write_free_slot           <= free_slot;
      write_slot_free           <= slot_free;
      write_free_spare          <= free_spare;
      write_spare_free          <= spare_free;
      write_spare_failure       <= spare_failure;
      write_remap_valid         <= remap_rdata[RMP_VALID];
      write_remap_spare         <= remap_rdata[RMP_SPARE_LSB +: SPARE_W];
      write_remap_used          <= remap_rdata[RMP_USED_LSB +: USED_W];
      write_mask_word           <= mask_word;
      write_mask_macro          <= decide.mask_macro;
      write_mask_address        <= decide.mask_address;
      write_event_remap_address <= decide.remap_address;
    end
  end

  // Error-map port of the write stage. The enables are zero outside the write cycle,
  // and the data stays zero from reset through initialization, because nothing is
  // admitted before initialization ends. The data pins then need no mux. Each macro
  // has its own copy of the address, so that the late read address drives one pin.
  logic                  plain_write;
  logic [NUM_GROUPS-1:0] write_map_enable;
  logic [7:0]            write_map_address [NUM_GROUPS];
  logic [MAP_W-1:0]      write_map_data;

  // A plain table write selects the data of three ports, so it is decoded here
  always_ff @(posedge core_clk) begin
    if (reset) begin
      plain_write      <= 1'b0;
      write_map_enable <= '0;
    end else begin
      plain_write <= decide_valid & decide_plain;
      for (int m = 0; m < NUM_GROUPS; m++) begin
        write_map_enable[m] <= decide_valid & decide_map_write & (decide.map_macro == 2'(m));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_map_address <= '{default: '0};
      write_map_data    <= '0;
    end else if (decide_valid) begin
      write_map_address <= '{default: decide.map_address};
      write_map_data    <= decide_map_data;
    end
  end

  // Table read data
  always_ff @(posedge core_clk) begin
    if (reset) begin
      spine_reg_rdata <= '0;
    end else if (decide_valid && decide.is_reg && !decide.reg_write) begin
      case (decide.table_id)
        TABLE_REMAP:     spine_reg_rdata <= 64'(remap_rdata);
        TABLE_EVENT_LOG: spine_reg_rdata <= log_rdata;
        TABLE_ERROR_MAP: spine_reg_rdata <= map_word;
        default:         spine_reg_rdata <= 64'(mask_word);
      endcase
    end
  end

  // ==========================================================================
  // Cycle 5: writes and broadcast
  // ==========================================================================
  // Outcome: remap, repeat or refusal
  logic [1:0]         write_kind;
  logic               write_new_slot;
  logic               write_new_spare;
  logic [TSLOT_W-1:0] write_slot;
  logic [SPARE_W-1:0] write_spare;
  logic [USED_W-1:0]  write_used;
  logic [7:0]         write_remap_address;

  always_comb begin
    write_kind      = BC_NONE;
    write_new_slot  = 1'b0;
    write_new_spare = 1'b0;
    if (!write_valid) begin
      write_kind = BC_NONE;
    end else if (write_restore) begin
      write_kind = BC_REMAP;
    end else if (write_is_reg) begin
      write_kind = BC_NONE;
    end else if (!write_slot_hit) begin
      if (write_slot_free && write_spare_free) begin
        write_kind      = BC_REMAP;
        write_new_slot  = 1'b1;
        write_new_spare = 1'b1;
      end else begin
        write_kind = BC_REFUSAL;
      end
    end else if (!write_remap_valid) begin
      // A slot hit on an empty remap entry has no spare to name, so the row is refused
      write_kind = BC_REFUSAL;
    end else if (write_spare_failure) begin
      if (write_spare_free) begin
        write_kind      = BC_REMAP;
        write_new_spare = 1'b1;
      end else begin
        write_kind = BC_REFUSAL;
      end
    end else begin
      write_kind = BC_REPEAT;
    end
  end

  always_comb begin
    write_slot          = write_new_slot ? write_free_slot : write_event_slot;
    write_remap_address = write_new_slot ? {write_pc[PC_W-1:1], write_free_slot} : write_event_remap_address;
    if (write_restore) begin
      write_spare = write_wdata[RMP_SPARE_LSB +: SPARE_W];
      write_used  = write_wdata[RMP_USED_LSB +: USED_W];
    end else if (write_new_spare && !write_slot_hit) begin
      write_spare = write_free_spare;
      write_used  = USED_W'(1);
    end else if (write_new_spare) begin
      write_spare = write_free_spare;
      write_used  = (write_remap_used == '1) ? write_remap_used : write_remap_used + 1'b1;
    end else begin
      write_spare = write_remap_spare;
      write_used  = write_remap_used;
    end
  end

  // Slot-used flags
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset) begin
        slot_used[c] <= '0;
      end else if (write_valid && (write_new_slot || write_restore) && write_pc[PC_W-1:1] == CHAN_W'(c)) begin
        slot_used[c][write_slot] <= 1'b1;
      end
    end
  end

  logic               write_event;
  logic [ROW_W-1:0]   write_new_row;
  logic [MASK_W-1:0]  spare_bit;
  logic [7:0]         log_pointer;
  logic [SEQ_W-9:0]   sequence_high;
  logic [SEQ_W-1:0]   sequence_number;
  logic               mask_write;
  logic               remap_write;
  logic               log_write;
  logic               restore_write;

  assign write_event   = write_valid & ~write_is_reg;
  assign restore_write = write_valid & write_restore;
  assign spare_bit     = (write_new_spare | restore_write) ? (MASK_W'(1) << write_spare) : '0;

  always_comb begin
    case (write_kind)
      BC_REMAP, BC_REPEAT: write_new_row = SPARE_BASE + ROW_W'(write_spare);
      default:             write_new_row = write_row;
    endcase
  end

  assign mask_write  = (write_event & write_new_spare) | restore_write | (plain_write & (write_table == TABLE_FREE_MASK));
  assign remap_write = (write_event & write_new_spare) | restore_write;
  assign log_write   = write_event | (plain_write & (write_table == TABLE_EVENT_LOG));

  // The address muxes of all ports pass the read address while neither the
  // sequencer nor the write stage owns the ports, a flag that is set a cycle ahead
  logic port_busy;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      port_busy <= 1'b1;
    end else begin
      port_busy <= (init_active & (init_address != 8'hFF)) | decide_valid;
    end
  end

  // Error-map port: the sequencer, the write stage and the read stage never
  // overlap, and each holds its enables low while idle
  assign map_ce      = {NUM_GROUPS{init_active}} | write_map_enable | read_map_enable;
  assign map_we      = {NUM_GROUPS{init_active}} | write_map_enable;
  always_comb begin
    for (int m = 0; m < NUM_GROUPS; m++) begin
      map_address[m] = port_busy ? (init_address | write_map_address[m]) : read_map_address;
    end
  end
  assign map_wdata   = write_map_data;

  // Other ports. The write stage presents zero addresses and data from reset until
  // initialization ends, because nothing is admitted before, and the sequencer's
  // address is zero after it. The sequencer and the write stage then share one leg
  // of each address mux and need no mux on the data.
  assign mask_ce[0]    = init_active | (mask_write & ~write_mask_macro) | read_mask_enable[0];
  assign mask_ce[1]    = init_active | (mask_write & write_mask_macro) | read_mask_enable[1];
  assign mask_we[0]    = init_active | (mask_write & ~write_mask_macro);
  assign mask_we[1]    = init_active | (mask_write & write_mask_macro);
  assign mask_address  = port_busy ? (init_address | write_mask_address) : read_mask_address;
  assign mask_wdata    = plain_write ? write_wdata[MASK_W-1:0] : (write_mask_word | spare_bit);

  assign remap_ce      = init_active | remap_write | read_remap_enable;
  assign remap_we      = init_active | remap_write;
  assign remap_address = port_busy ? (init_address | write_remap_address) : read_remap_address;

  always_comb begin
    remap_wdata                           = '0;
    remap_wdata[RMP_VALID]                = write_valid;
    remap_wdata[RMP_PC]                   = write_pc[0];
    remap_wdata[RMP_BANK_LSB +: BANK_W]   = write_bank;
    remap_wdata[RMP_ORIG_LSB +: ROW_W]    = write_orig;
    remap_wdata[RMP_SPARE_LSB +: SPARE_W] = write_spare;
    remap_wdata[RMP_USED_LSB +: USED_W]   = write_used;
  end

  assign log_ce        = init_active | log_write | read_log_enable;
  assign log_we        = init_active | log_write;
  assign log_address   = port_busy ? (init_address | (plain_write ? write_index : log_pointer)) : reg_index[7:0];

  always_comb begin
    if (plain_write) begin
      log_wdata = write_wdata;
    end else begin
      log_wdata                           = '0;
      log_wdata[LOG_PC_LSB +: PC_W]       = write_pc;
      log_wdata[LOG_BANK_LSB +: BANK_W]   = write_bank;
      log_wdata[LOG_ROW_LSB +: ROW_W]     = write_row;
      log_wdata[LOG_NEW_LSB +: ROW_W]     = write_new_row;
      log_wdata[LOG_KIND_LSB +: 2]        = write_kind;
      log_wdata[LOG_SLOT_LSB +: TSLOT_W]  = write_slot;
      log_wdata[LOG_SLOT_HIT]             = write_slot_hit;
      log_wdata[LOG_SEQ_LSB +: SEQ_W]     = sequence_number;
    end
  end

  // Event log ring. The pointer and the sequence number start together and step
  // together, so the pointer is the low byte of the sequence number and the high
  // byte steps when the pointer wraps.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      log_pointer   <= '0;
      sequence_high <= '0;
    end else if (write_event) begin
      log_pointer <= log_pointer + 1'b1;
      if (log_pointer == 8'hFF) begin
        sequence_high <= sequence_high + 1'b1;
      end
    end
  end

  assign sequence_number = {sequence_high, log_pointer};
  assign spine_log_ptr = log_pointer;

  // Broadcast and completion of table accesses
  always_ff @(posedge core_clk) begin
    if (reset) begin
      spine_bcast_valid <= 1'b0;
      spine_bcast_data  <= '0;
      spine_reg_done    <= 1'b0;
    end else begin
      spine_bcast_valid <= write_valid & (write_kind != BC_NONE);
      spine_bcast_data  <= '0;
      if (write_valid && write_kind != BC_NONE) begin
        spine_bcast_data[BC_KIND_LSB +: 2]       <= write_kind;
        spine_bcast_data[BC_PC_LSB +: PC_W]      <= write_pc;
        spine_bcast_data[BC_BANK_LSB +: BANK_W]  <= write_bank;
        spine_bcast_data[BC_SLOT_LSB +: TSLOT_W] <= write_slot;
        spine_bcast_data[BC_ORIG_LSB +: ROW_W]   <= write_orig;
        spine_bcast_data[BC_OLD_LSB +: ROW_W]    <= write_row;
        spine_bcast_data[BC_NEW_LSB +: ROW_W]    <= write_new_row;
      end
      spine_reg_done <= write_valid & write_is_reg;
    end
  end

endmodule
