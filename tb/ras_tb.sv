// ============================================================================
// ras_tb.sv
// Self-checking top-level testbench of ras_top
// ============================================================================

`timescale 1ps/100fs

module ras_tb;

  import ras_pkg::*;
  import ras_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  APB_PERIOD_PS  = 10000;
  localparam int  RESET_ENTRY    = 8;       // core cycles from core_rst_n low to quiet ports
  localparam int  HOLD_SLACK     = 2;       // last cycle after a poisoned status that may still carry the row
  localparam int  CPL_TIMEOUT    = 6000;
  localparam int  APB_TIMEOUT    = 400;
  localparam int  NOC_TO_CMD_MAX = 7;
  localparam int  POISON_MAX     = 12;
  localparam int  APB_DRIVE_DELAY = 2000;   // inputs change away from the clock edges
  localparam longint NEVER       = 64'h7FFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n  = 1'b0;
  int   core_period_ps = 833;

  initial begin : core_clock
    string text;
    real   period_ns;
    period_ns = 0.833;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    core_period_ps = int'(period_ns * 1000.0);
    forever begin
      #(core_period_ps / 2);
      core_clk = 1'b1;
      #(core_period_ps - core_period_ps / 2);
      core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #3331.5;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_PS / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD_PS / 2);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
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
  logic                    apb_psel    = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite  = 1'b0;
  logic [11:0]             apb_paddr   = '0;
  logic [31:0]             apb_pwdata  = '0;
  logic [3:0]              apb_pstrb   = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    ras_irq;
  logic                    scan_en   = 1'b0;
  logic                    test_mode = 1'b0;
  logic [39:0]             scan_in   = '0;
  logic [39:0]             scan_out;

  ras_top dut (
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string  test_name    = "workload";
  int     seed         = 1;
  rng_t   rng;
  int     errors       = 0;
  int     errors_shown = 40;
  int     forks_active = 0;
  bit     finished     = 1'b0;
  longint cyc          = 0;
  longint apb_cyc      = 0;

  // APB cycles from the start of an access to a reset, one run per phase of the handshake
  int     reset_phases [$] = '{0, 3, 7};

  // Traffic modes
  localparam int MODE_IDLE     = 0;
  localparam int MODE_RANDOM   = 1;
  localparam int MODE_WORKLOAD = 2;
  localparam int MODE_DIRECTED = 3;

  int  mode          [NUM_PC];
  int  req_pct       [NUM_PC];          // offer rate, per thousand
  int  write_pct     = 400;
  int  fmt_pct       = 0;
  int  cpl_ready_pct = 1000;
  int  cmd_ready_pct = 1000;
  int  sts_valid_pct = 1000;
  int  sts_delay_min = 27;
  int  sts_delay_max = 27;
  bit  sts_reorder   = 1'b0;
  bit  sts_hold_all  = 1'b0;
  int  ue_pct        = 0;
  int  ce_pct        = 0;
  int  bank_event_cap = 12;
  int  rand_banks    [NUM_PC][2];
  bit [14:0] rand_rows [NUM_PC][3];
  int  rand_cols     = 4;
  bit  cmd_ready_force_low [NUM_PC];
  bit  cpl_ready_force_low [NUM_PC];

  dreq_t dq [NUM_PC][$];

  // Drivers
  logic [NUM_PC-1:0]       drv_req_valid = '0;
  logic [NUM_PC*REQ_W-1:0] drv_req_data  = '0;
  logic [NUM_PC-1:0]       drv_cpl_ready = '0;
  logic [NUM_PC-1:0]       drv_cmd_ready = '0;
  logic [NUM_PC-1:0]       drv_sts_valid = '0;
  logic [NUM_PC*STS_W-1:0] drv_sts_data  = '0;
  bit             req_valid [NUM_PC];
  bit [REQ_W-1:0] req_cur   [NUM_PC];
  bit             sts_valid [NUM_PC];
  status_t        sts_cur   [NUM_PC];
  status_t        sq        [NUM_PC][$];
  bit             cpl_wait  [NUM_PC];
  bit [CPL_W-1:0] cpl_prev  [NUM_PC];
  bit             cmd_wait  [NUM_PC];
  bit [CMD_W-1:0] cmd_prev  [NUM_PC];
  longint         last_stall [NUM_PC];

  // Reset tracking
  bit     rst_low       = 1'b1;
  bit     reset_applied = 1'b0;
  longint rst_fall_cyc  = 0;
  longint rst_rise_cyc  = 0;
  bit     quiet         = 1'b0;

  // Traffic enable as far as the bench knows: 0 off, 1 changing, 2 on
  int     en_state      = 0;
  bit     discard_mode  = 1'b1;
  bit     init_busy     = 1'b1;

  // Reference model: transactions
  txn_t   txn      [NUM_PC][RING];
  int     next_acc [NUM_PC];
  int     next_cpl [NUM_PC];
  int     entry_owner [NUM_PC][64];
  int     accepts  [NUM_PC];
  int     cpl_count [NUM_PC];

  // Reference model: retirement
  rowstate_t rows        [int];
  int        phys_owner  [int];
  longint    moved_raise [int];
  bit [31:0] spare_used  [NUM_BANKS];
  int        bank_events [NUM_BANKS];
  int        bank_pend   [NUM_BANKS];
  int        slots_used  [NUM_CHANNELS];
  int        slots_pend  [NUM_CHANNELS];
  bit [63:0] errmap      [1024];
  int        pend_keys   [$];
  event_t    evlog       [$];
  int        remap_cnt   = 0;
  int        repeat_cnt  = 0;
  int        refusal_cnt = 0;
  int        ue_cnt      [NUM_CHANNELS];
  int        ce_cnt      [NUM_CHANNELS];
  bit        cnt_unknown [NUM_CHANNELS];
  bit        irq_remap_seen   = 1'b0;
  bit        irq_refusal_seen = 1'b0;

  // Reference model: memory contents (valid, original row, writer sequence)
  bit [47:0] mem       [longint];
  int        last_read [longint];

  // Directed cases: pin records, planned statuses and command stalls
  bit          log_on      [NUM_PC];
  cmd_record_t cmd_log     [NUM_PC][$];
  sts_record_t sts_log     [NUM_PC][$];
  sts_plan_t   sts_plans   [$];
  bit          cmd_low_at  [NUM_PC][longint];
  bit          ready_log   [NUM_PC][longint];
  longint      last_ue_cyc [NUM_CHANNELS];

  // Command port forced low from the cycle after command stall_cmds of transaction stall_seq is taken
  int          stall_seq   [NUM_PC] = '{default: -1};
  int          stall_cmds  [NUM_PC];

  // Request ready as the pins give it (interface, section 4.1): transfers
  // since the core reset, and their running totals at the end of each of the
  // last four cycles
  int              ready_accepts  [NUM_PC];
  int              ready_formed   [NUM_PC];
  int              ready_releases [NUM_PC];
  int              ready_taken    [NUM_PC];
  longint          ready_at_cyc   [NUM_PC][4];
  int              accepts_at     [NUM_PC][4];
  int              formed_at      [NUM_PC][4];
  int              releases_at    [NUM_PC][4];
  bit              ready_prev     [NUM_PC];
  open_release_t   open_releases  [NUM_PC][$];
  deferred_ready_t deferred_ready [NUM_PC][$];
  retiring_row_t   retiring_rows  [NUM_PC][$];
  longint          ready_checked  = 0;
  longint          deferred_total = 0;
  longint          deferred_cut   = 0;
  longint          bound_enable   = 0;
  longint          bound_slots    = 0;

  // Macro words as the pins show them: the payload fields of the last command
  // presented, those last presented for each entry, and each completion slot
  bit [37:0] last_payload  [NUM_PC];
  bit [37:0] entry_payload [NUM_PC][64];
  bit [30:0] order_word    [NUM_PC][CPL_SLOTS];
  bit        order_known   [NUM_PC][CPL_SLOTS];
  int        slot_base     [NUM_PC];

  // Test mode for one macro edge: 1 the payload write edge, 2 the payload read edge
  int        tm_edge        = 0;
  bit        tm_armed       [NUM_PC];
  int        tm_seq         [NUM_PC];
  bit        tm_cmd_check   [NUM_PC];
  bit [37:0] tm_cmd_expect  [NUM_PC];
  bit        tm_fix_on      [NUM_PC];
  bit [37:0] tm_fix         [NUM_PC];
  bit        tm_cpl_check   [NUM_PC];
  bit [30:0] tm_cpl_expect  [NUM_PC];
  longint    tm_hs_cyc      = -1;
  longint    tm_drive_cyc   = -1;
  bit        tm_driving     = 1'b0;
  logic      drv_test_mode  = 1'b0;

  // Figures
  int     trace_pc         = -1;
  int     measure_redirect = 0;
  longint redirect_cycles  = -1;
  int     max_noc_to_cmd   = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string msg);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR %0t ps cycle %0d: %s", $time, cyc, msg);
  endfunction

  final begin
    if (errors != 0 || !finished) begin
      if (!finished)
        $display("ERROR run did not finish");
      $error("%0d checks failed", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

  // ==========================================================================
  // Model: helpers
  // ==========================================================================
  function automatic rowstate_t get_row(int pc, int bank, bit [14:0] orig);
    rowstate_t r;
    int key;
    key = row_key(pc, bank, orig);
    if (rows.exists(key))
      return rows[key];
    r = '{default: 0};
    r.cur = orig;
    return r;
  endfunction

  function automatic bit tx_releasable(ref txn_t t);
    if (!t.live)
      return 1'b1;
    if (t.fmt_err)
      return 1'b1;
    if (t.ncmd == 0 || t.ncmd != t.nhs)
      return 1'b0;
    if (t.op)
      return 1'b1;
    return t.sts_cur_seen && t.nsts == t.nhs && !t.must_reissue;
  endfunction

  function automatic void maybe_retire(int pc, int seq);
    int i;
    i = seq % RING;
    if (!txn[pc][i].live || txn[pc][i].seq != seq)
      return;
    if (txn[pc][i].done && tx_releasable(txn[pc][i]))
      txn[pc][i].live = 1'b0;
  endfunction

  // ==========================================================================
  // Model: request ready
  // ==========================================================================
  // Running totals of one pseudo-channel at the end of the cycle
  function automatic void ready_snapshot(int pc);
    int k;
    k = int'(cyc & 3);
    ready_at_cyc[pc][k] = cyc;
    accepts_at[pc][k]   = ready_accepts[pc];
    formed_at[pc][k]    = ready_formed[pc];
    releases_at[pc][k]  = ready_releases[pc];
    ready_prev[pc]      = noc_req_ready[pc] === 1'b1;
  endfunction

  // Entry release by a transfer in cycle taken, also when it is known only later
  function automatic void add_release(int pc, longint taken);
    ready_releases[pc]++;
    for (int k = 0; k < 4; k++)
      if (ready_at_cyc[pc][k] >= taken)
        releases_at[pc][k]++;
  endfunction

  // A remap or repeat raised on a row can mark the reads issued to it until its
  // broadcast. A poisoned status that the model raises no event for, such as
  // one merged into a retirement already resolved, keeps its row open for a
  // completion time-out, which only defers more cycles.
  function automatic void note_poison(int pc, int bank, bit [14:0] orig, bit [14:0] row);
    rowstate_t r;
    r = get_row(pc, bank, orig);
    if (r.pend && r.pend_row == row) begin
      if (r.pred_kind == KIND_REFUSAL)
        return;
      for (int k = 0; k < retiring_rows[pc].size(); k++)
        if (retiring_rows[pc][k].bank == bank && retiring_rows[pc][k].row == row && retiring_rows[pc][k].settled == NEVER)
          return;
      retiring_rows[pc].push_back('{bank: 4'(bank), row: row, raised: cyc, settled: NEVER});
    end else begin
      retiring_rows[pc].push_back('{bank: 4'(bank), row: row, raised: cyc, settled: cyc + CPL_TIMEOUT});
    end
  endfunction

  function automatic void retiring_done(int pc, int bank, bit [14:0] row);
    for (int k = 0; k < retiring_rows[pc].size(); k++)
      if (retiring_rows[pc][k].bank == bank && retiring_rows[pc][k].row == row && retiring_rows[pc][k].settled == NEVER)
        retiring_rows[pc][k].settled = cyc;
  endfunction

  // A broadcast on the row of the read's last command may have marked it after
  // that command was loaded and its owed status was in, so this status may be stale
  function automatic bit may_be_marked(int pc, int i);
    longint from;
    from = txn[pc][i].cmd_pres_cyc - 1;
    if (txn[pc][i].ncmd > 1 && txn[pc][i].owed_clear_cyc > from)
      from = txn[pc][i].owed_clear_cyc;
    for (int k = 0; k < retiring_rows[pc].size(); k++)
      if (retiring_rows[pc][k].bank == txn[pc][i].bank && retiring_rows[pc][k].row == txn[pc][i].cmd_row
          && retiring_rows[pc][k].raised < cyc && retiring_rows[pc][k].settled >= from)
        return 1'b1;
    return 1'b0;
  endfunction

  // Open releases that a reissue, the completion or a new owner of the entry has decided
  function automatic void settle_releases(int pc);
    int i;
    int seq;
    int shown;
    bit gone;
    bit reissued;
    shown = next_cpl[pc] + ((noc_cpl_valid[pc] === 1'b1) ? 1 : 0);
    for (int k = 0; k < open_releases[pc].size(); k++) begin
      seq      = open_releases[pc][k].seq;
      i        = seq % RING;
      gone     = !txn[pc][i].live || txn[pc][i].seq != seq;
      reissued = !gone && txn[pc][i].ncmd > open_releases[pc][k].ncmd;
      if (reissued || gone || seq < shown || entry_owner[pc][open_releases[pc][k].entry] != seq + 1) begin
        if (!reissued)
          add_release(pc, open_releases[pc][k].taken);
        for (int d = 0; d < deferred_ready[pc].size(); d++)
          if (deferred_ready[pc][d].cyc >= open_releases[pc][k].taken + 3) begin
            deferred_ready[pc][d].open--;
            if (!reissued)
              deferred_ready[pc][d].entries++;
          end
        open_releases[pc].delete(k);
        k--;
      end
    end
  endfunction

  function automatic int open_count(int pc, longint last);
    int n;
    n = 0;
    for (int k = 0; k < open_releases[pc].size(); k++)
      if (open_releases[pc][k].taken <= last)
        n++;
    return n;
  endfunction

  // Behind a completion held in the previous cycle, the next one may already
  // have left the ring with its slot, once its request was done by cycle t - 4
  function automatic int slot_behind(int pc);
    int seq;
    int i;
    longint done_cyc;
    if (!cpl_wait[pc])
      return 0;
    seq = next_cpl[pc] + 1;
    if (seq >= next_acc[pc])
      return 0;
    i = seq % RING;
    if (!txn[pc][i].live || txn[pc][i].seq != seq)
      return 1;
    if (txn[pc][i].fmt_err)
      done_cyc = txn[pc][i].acc_cyc;
    else if (txn[pc][i].op)
      done_cyc = (txn[pc][i].nhs > 0) ? txn[pc][i].cmd_hs_cyc : NEVER;
    else
      done_cyc = txn[pc][i].sts_cur_seen ? txn[pc][i].sts_cur_cyc : NEVER;
    return (done_cyc <= cyc - 4) ? 1 : 0;
  endfunction

  // One cycle's ready against the rule, with the enable and the slots as
  // bounds: high only where the upper counts allow it, low only where the
  // lower counts do not demand it
  function automatic void judge_ready(int pc, deferred_ready_t r, bit later);
    bit    may_high;
    bit    must_high;
    string slots;
    string when;
    may_high  = r.enable_may && r.entries >= r.need && r.slots_may;
    must_high = r.enable_must && r.entries >= r.need && r.slots_must;
    slots     = (r.behind != 0) ? $sformatf("%0d to %0d", r.slots, r.slots + r.behind) : $sformatf("%0d", r.slots);
    when      = later ? $sformatf(" (cycle %0d, judged once its reads were settled)", r.cyc) : "";
    if (r.high && !r.enable_may)
      fail($sformatf("pc %0d: noc_req_ready high while traffic is disabled%s", pc, when));
    else if (r.high && !may_high)
      fail($sformatf("pc %0d: noc_req_ready high with %0d entries and %s completion slots free, %0d needed%s",
                     pc, r.entries, slots, r.need, when));
    else if (!r.high && must_high)
      fail($sformatf("pc %0d: noc_req_ready low with traffic enabled, %0d entries and %s completion slots free, %0d needed%s",
                     pc, r.entries, slots, r.need, when));
  endfunction

  // noc_req_ready(t) = enable(t-1) & E(t) > ready(t-1) & S(t) > ready(t-1)
  function automatic void check_request_ready(int pc);
    int              k2;
    int              k3;
    deferred_ready_t r;
    settle_releases(pc);
    for (int d = 0; d < deferred_ready[pc].size(); d++)
      if (deferred_ready[pc][d].open == 0) begin
        judge_ready(pc, deferred_ready[pc][d], 1'b1);
        deferred_ready[pc].delete(d);
        d--;
      end
    if ($isunknown(noc_req_ready[pc])) begin
      fail($sformatf("pc %0d: noc_req_ready unknown out of core reset", pc));
      return;
    end
    k2 = int'((cyc - 2) & 3);
    k3 = int'((cyc - 3) & 3);
    r.cyc         = cyc;
    r.high        = noc_req_ready[pc];
    r.need        = ready_prev[pc] ? 2 : 1;
    r.entries     = QUEUE_DEPTH - formed_at[pc][k2] + releases_at[pc][k3];
    r.open        = open_count(pc, cyc - 3);
    r.slots       = CPL_SLOTS - accepts_at[pc][k2] + ready_taken[pc] + ((noc_cpl_valid[pc] === 1'b1) ? 1 : 0);
    r.behind      = slot_behind(pc);
    r.slots_may   = r.slots + r.behind >= r.need;
    r.slots_must  = r.slots >= r.need;
    r.enable_may  = en_state != 0;
    r.enable_must = en_state == 2;
    ready_checked++;
    if (r.enable_may != r.enable_must)
      bound_enable++;
    else if (r.enable_must && r.slots_may != r.slots_must)
      bound_slots++;

    // Until the open releases are settled, the entries count bounds ready, and
    // the cycle is judged exactly once they are
    if (r.open != 0 && (r.entries >= r.need) != (r.entries + r.open >= r.need)) begin
      deferred_ready[pc].push_back(r);
      deferred_total++;
      if (r.high) begin
        r.entries = r.entries + r.open;
        judge_ready(pc, r, 1'b0);
      end
    end else begin
      judge_ready(pc, r, 1'b0);
    end
  endfunction

  // ==========================================================================
  // Model: acceptance
  // ==========================================================================
  function automatic void model_accept(int pc, bit [REQ_W-1:0] r);
    int seq;
    int i;
    seq = next_acc[pc];
    i = seq % RING;
    if (txn[pc][i].live)
      fail($sformatf("pc %0d: more than %0d transactions outstanding (seq %0d still open)", pc, RING, txn[pc][i].seq));
    txn[pc][i]          = '{default: 0};
    txn[pc][i].live     = 1'b1;
    txn[pc][i].seq      = seq;
    txn[pc][i].op       = r[REQ_OP];
    txn[pc][i].bank     = r[REQ_BANK_LSB +: BANK_W];
    txn[pc][i].row      = r[REQ_ROW_LSB  +: ROW_W];
    txn[pc][i].col      = r[REQ_COL_LSB  +: COL_W];
    txn[pc][i].len      = r[REQ_LEN_LSB  +: LEN_W];
    txn[pc][i].rid      = r[REQ_RID_LSB  +: RID_W];
    txn[pc][i].tag      = r[REQ_TAG_LSB  +: TAG_W];
    txn[pc][i].fmt_err  = (r[REQ_W-1:REQ_RSVD_LSB] != '0) || (r[REQ_ROW_LSB +: ROW_W] >= SPARE_BASE);
    txn[pc][i].acc_cyc  = cyc;
    txn[pc][i].cmd_pres_cyc = -1;
    if (txn[pc][i].tag != seq[15:0])
      fail($sformatf("bench: pc %0d tag %0h does not follow sequence %0d", pc, txn[pc][i].tag, seq));
    ready_accepts[pc]++;
    if (!txn[pc][i].fmt_err)
      ready_formed[pc]++;
    note_order_word(pc, seq, {r[REQ_OP], txn[pc][i].fmt_err, 1'b0, txn[pc][i].tag, txn[pc][i].rid});
    next_acc[pc]++;
    accepts[pc]++;
  endfunction

  // Completion-order word of an accepted request. With the write edge in test
  // mode the slot keeps its old word, which the completion then carries.
  function automatic void note_order_word(int pc, int seq, bit [30:0] word);
    int slot;
    slot = (seq - slot_base[pc]) % CPL_SLOTS;
    if (tm_armed[pc]) begin
      tm_armed[pc] = 1'b0;
      tm_seq[pc]   = seq;
      if (tm_hs_cyc < 0)
        tm_hs_cyc = cyc;
      else if (tm_hs_cyc != cyc)
        fail($sformatf("bench: test-mode request of pc %0d taken in cycle %0d, the others in %0d", pc, cyc, tm_hs_cyc));
      tm_drive_cyc = tm_hs_cyc + ((tm_edge == 2) ? 1 : 0);
      tm_cmd_check[pc]  = 1'b1;
      tm_cmd_expect[pc] = last_payload[pc];
      if (tm_edge == 1) begin
        if (!order_known[pc][slot])
          fail($sformatf("bench: completion slot %0d of pc %0d never written before the test-mode case", slot, pc));
        tm_cpl_check[pc]  = 1'b1;
        tm_cpl_expect[pc] = order_word[pc][slot];
        return;
      end
    end
    order_word[pc][slot]  = word;
    order_known[pc][slot] = 1'b1;
  endfunction

  // ==========================================================================
  // Model: retirement events
  // ==========================================================================
  function automatic void raise_event(int pc, int bank, bit [14:0] orig, bit [14:0] row);
    rowstate_t r;
    int key;
    int b;
    int ch;
    int spare;
    key = row_key(pc, bank, orig);
    r   = get_row(pc, bank, orig);
    b   = pc * 16 + bank;
    ch  = pc / 2;
    r.pend      = 1'b1;
    r.pend_row  = row;
    r.raise_cyc = cyc;
    r.observed  = 1'b0;
    r.deadline  = cyc + 30 + 12 * pend_keys.size() + (init_busy ? 400 : 0);
    foreach (pend_keys[i])
      rows[pend_keys[i]].deadline += 12;
    spare = lowest_free(spare_used[b]);
    if (!r.slotted) begin
      if (slots_used[ch] + slots_pend[ch] < TABLE_SLOTS && spare >= 0) begin
        r.pred_kind  = KIND_REMAP;
        r.pred_spare = spare;
        slots_pend[ch]++;
      end else begin
        r.pred_kind  = KIND_REFUSAL;
      end
    end else if (row == r.cur) begin
      if (spare >= 0) begin
        r.pred_kind  = KIND_REMAP;
        r.pred_spare = spare;
      end else begin
        r.pred_kind  = KIND_REFUSAL;
      end
    end else begin
      r.pred_kind = KIND_REPEAT;
    end
    rows[key] = r;
    pend_keys.push_back(key);
    bank_pend[b]++;
    bank_events[b]++;
  endfunction

  function automatic void resolve_event(int key);
    rowstate_t r;
    event_t    e;
    int pc;
    int bank;
    int b;
    int ch;
    bit [14:0] orig;
    bit [14:0] new_row;
    pc   = key >> 19;
    bank = (key >> 15) & 15;
    orig = key[14:0];
    b    = pc * 16 + bank;
    ch   = pc / 2;
    r    = rows[key];
    e.pc   = pc;
    e.bank = bank;
    e.row  = r.pend_row;
    e.kind = r.pred_kind;
    e.slot_hit = r.slotted;
    errmap[(pc << 5) | (bank << 1) | r.pend_row[14]][r.pend_row[13:8]] = 1'b1;
    case (r.pred_kind)
      KIND_REMAP: begin
        new_row = SPARE_BASE + 15'(r.pred_spare);
        spare_used[b][r.pred_spare] = 1'b1;
        moved_raise[row_key(pc, bank, r.cur)] = r.raise_cyc;
        phys_owner[row_key(pc, bank, new_row)] = int'(orig);
        if (!r.slotted) begin
          r.slotted = 1'b1;
          slots_used[ch]++;
          slots_pend[ch]--;
        end
        r.cur = new_row;
        if (r.spares_used < 255)
          r.spares_used++;
        e.new_row = new_row;
        remap_cnt++;
        irq_remap_seen = 1'b1;
      end
      KIND_REPEAT: begin
        e.new_row = r.cur;
        repeat_cnt++;
      end
      default: begin
        e.new_row = r.pend_row;
        refusal_cnt++;
        irq_refusal_seen = 1'b1;
      end
    endcase
    r.pend = 1'b0;
    rows[key] = r;
    retiring_done(pc, bank, r.pend_row);
    evlog.push_back(e);
    bank_pend[b]--;
    for (int i = 0; i < pend_keys.size(); i++)
      if (pend_keys[i] == key) begin
        pend_keys.delete(i);
        break;
      end
  endfunction

  // APB remap write with valid set, applied when the access completes
  function automatic void model_apb_remap(int channel, bit [33:0] word);
    rowstate_t r;
    int pc;
    int bank;
    int key;
    bit [14:0] orig;
    bit [14:0] new_row;
    pc      = channel * 2 + word[RMP_PC];
    bank    = word[RMP_BANK_LSB +: 4];
    orig    = word[RMP_ORIG_LSB +: 15];
    new_row = SPARE_BASE + 15'(word[RMP_SPARE_LSB +: 5]);
    key     = row_key(pc, bank, orig);
    r       = get_row(pc, bank, orig);
    if (!r.slotted)
      slots_used[channel]++;
    r.slotted     = 1'b1;
    moved_raise[row_key(pc, bank, r.cur)] = cyc;
    r.cur         = new_row;
    r.spares_used = word[RMP_USED_LSB +: 8];
    rows[key]     = r;
    phys_owner[row_key(pc, bank, new_row)] = int'(orig);
    spare_used[pc * 16 + bank][word[RMP_SPARE_LSB +: 5]] = 1'b1;
    errmap[(pc << 5) | (bank << 1) | orig[14]][orig[13:8]] = 1'b1;
    remap_cnt++;
    irq_remap_seen = 1'b1;
  endfunction

  function automatic void check_deadlines();
    int key;
    for (int i = 0; i < pend_keys.size(); i++) begin
      key = pend_keys[i];
      if (rows[key].deadline <= cyc) begin
        resolve_event(key);
        i--;
      end
    end
  endfunction

  // Everything the model keeps starts cleared, also when a simulator fills variables at random
  function automatic void model_init();
    model_core_reset();
    for (int p = 0; p < NUM_PC; p++) begin
      next_acc[p]   = 0;
      next_cpl[p]   = 0;
      accepts[p]    = 0;
      cpl_count[p]  = 0;
      sts_valid[p]  = 1'b0;
      req_valid[p]  = 1'b0;
      cpl_prev[p]   = '0;
      cmd_prev[p]   = '0;
      slot_base[p]  = 0;
      tm_armed[p]   = 1'b0;
      tm_cmd_check[p] = 1'b0;
      tm_fix_on[p]  = 1'b0;
      tm_cpl_check[p] = 1'b0;
      last_payload[p] = '0;
      for (int s = 0; s < CPL_SLOTS; s++)
        order_known[p][s] = 1'b0;
      sq[p].delete();
    end
  endfunction

  // ==========================================================================
  // Model: core reset
  // ==========================================================================
  function automatic void model_core_reset();
    for (int p = 0; p < NUM_PC; p++) begin
      for (int i = 0; i < RING; i++)
        txn[p][i].live = 1'b0;
      next_cpl[p] = next_acc[p];
      slot_base[p] = next_acc[p];
      ready_accepts[p]  = 0;
      ready_formed[p]   = 0;
      ready_releases[p] = 0;
      ready_taken[p]    = 0;
      for (int k = 0; k < 4; k++) begin
        ready_at_cyc[p][k] = -1;
        accepts_at[p][k]   = 0;
        formed_at[p][k]    = 0;
        releases_at[p][k]  = 0;
      end
      deferred_cut += deferred_ready[p].size();
      open_releases[p].delete();
      deferred_ready[p].delete();
      retiring_rows[p].delete();
      cmd_low_at[p].delete();
      for (int e = 0; e < 64; e++)
        entry_owner[p][e] = 0;
      for (int i = 0; i < sq[p].size(); i++)
        sq[p][i].discard = 1'b1;
      if (sts_valid[p])
        sts_cur[p].discard = 1'b1;
      cpl_wait[p]  = 1'b0;
      cmd_wait[p]  = 1'b0;
      req_valid[p] = 1'b0;
      dq[p].delete();
    end
    // Spares that firmware does not restore are handed out again, so old contents are no longer checked
    mem.delete();
    last_read.delete();
    rows.delete();
    phys_owner.delete();
    moved_raise.delete();
    pend_keys.delete();
    evlog.delete();
    for (int b = 0; b < NUM_BANKS; b++) begin
      spare_used[b]  = '0;
      bank_pend[b]   = 0;
      bank_events[b] = 0;
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      slots_used[c] = 0;
      slots_pend[c] = 0;
      ue_cnt[c] = 0;
      ce_cnt[c] = 0;
      cnt_unknown[c] = 1'b0;
      last_ue_cyc[c] = -1000;
    end
    for (int i = 0; i < 1024; i++)
      errmap[i] = '0;
    remap_cnt    = 0;
    repeat_cnt   = 0;
    refusal_cnt  = 0;
    en_state     = 0;
    discard_mode = 1'b1;
    init_busy    = 1'b1;
  endfunction

  // ==========================================================================
  // Model: scheduler command presented for the first time
  // ==========================================================================
  function automatic void model_cmd_present(int pc, bit [CMD_W-1:0] c);
    int i;
    int key;
    int owner;
    int oi;
    rowstate_t r;
    bit [15:0] tag;
    bit [14:0] row;
    bit [5:0]  entry;
    bit [1:0]  gen;
    bit        allowed;
    tag   = c[CMD_TAG_LSB +: TAG_W];
    row   = c[CMD_ROW_LSB +: ROW_W];
    entry = c[CMD_ENTRY_LSB +: ENTRY_W];
    gen   = c[CMD_GEN_LSB +: GEN_W];
    i     = int'(tag) % RING;
    if (!txn[pc][i].live || txn[pc][i].tag != tag) begin
      fail($sformatf("pc %0d: command for tag %0h that is not outstanding (row %0h entry %0d)", pc, tag, row, entry));
      return;
    end
    if (txn[pc][i].fmt_err)
      fail($sformatf("pc %0d tag %0h: command issued for a request that failed the format check", pc, tag));
    if (txn[pc][i].done)
      fail($sformatf("pc %0d tag %0h: command after the completion", pc, tag));
    if (c[CMD_OP] != txn[pc][i].op || c[CMD_BANK_LSB +: BANK_W] != txn[pc][i].bank
        || c[CMD_COL_LSB +: COL_W] != txn[pc][i].col || c[CMD_LEN_LSB +: LEN_W] != txn[pc][i].len
        || c[CMD_RID_LSB +: RID_W] != txn[pc][i].rid)
      fail($sformatf("pc %0d tag %0h: command fields %h differ from the request (op %0d bank %0d col %0d len %0d rid %0h)",
                     pc, tag, c, txn[pc][i].op, txn[pc][i].bank, txn[pc][i].col, txn[pc][i].len, txn[pc][i].rid));
    if (c[CMD_W-1:66] != '0)
      fail($sformatf("pc %0d tag %0h: command bits [71:66] not zero", pc, tag));
    if (entry >= QUEUE_DEPTH)
      fail($sformatf("pc %0d tag %0h: entry %0d beyond the queue depth", pc, tag, entry));

    // Entry and generation
    if (txn[pc][i].ncmd == 0) begin
      owner = entry_owner[pc][entry];
      if (owner != 0) begin
        oi = (owner - 1) % RING;
        if (txn[pc][oi].live && txn[pc][oi].seq == owner - 1 && !tx_releasable(txn[pc][oi]))
          fail($sformatf("pc %0d: entry %0d given to tag %0h while tag %0h still holds it (%0d of %0d statuses in)",
                         pc, entry, tag, txn[pc][oi].tag, txn[pc][oi].nsts, txn[pc][oi].nhs));
      end
      entry_owner[pc][entry] = txn[pc][i].seq + 1;
    end else begin
      if (entry != txn[pc][i].entry)
        fail($sformatf("pc %0d tag %0h: reissue moved from entry %0d to %0d", pc, tag, txn[pc][i].entry, entry));
      if (gen != txn[pc][i].gen + 2'd1)
        fail($sformatf("pc %0d tag %0h: reissue generation %0d after %0d", pc, tag, gen, txn[pc][i].gen));
      if (txn[pc][i].op)
        fail($sformatf("pc %0d tag %0h: write issued twice", pc, tag));
      if (txn[pc][i].nhs != txn[pc][i].ncmd)
        fail($sformatf("pc %0d tag %0h: reissue before the previous command was taken", pc, tag));
      if (txn[pc][i].nhs - txn[pc][i].nsts > 1)
        fail($sformatf("pc %0d tag %0h: reissued again with %0d statuses owed", pc, tag, txn[pc][i].nhs - txn[pc][i].nsts));
      txn[pc][i].must_reissue = 1'b0;
      txn[pc][i].sts_cur_seen = 1'b0;
    end
    txn[pc][i].entry = entry;
    txn[pc][i].gen   = gen;

    // Row after redirect
    key = row_key(pc, txn[pc][i].bank, txn[pc][i].row);
    r   = get_row(pc, txn[pc][i].bank, txn[pc][i].row);
    if (row == r.cur) begin
      if (r.pend && r.pred_kind != KIND_REFUSAL && r.pend_row == row) begin
        allowed = (cyc <= r.raise_cyc + HOLD_SLACK)
               || (last_stall[pc] >= r.raise_cyc - 4 && cyc <= last_stall[pc] + HOLD_SLACK + 3);
        if (!allowed)
          fail($sformatf("pc %0d tag %0h: command to row %0h bank %0d %0d cycles after its poisoned status, before the broadcast",
                         pc, tag, row, txn[pc][i].bank, cyc - r.raise_cyc));
      end
    end else if (r.pend && r.pred_kind == KIND_REMAP && row == SPARE_BASE + 15'(r.pred_spare)) begin
      if (measure_redirect != 0 && redirect_cycles < 0)
        redirect_cycles = cyc - r.raise_cyc;
      resolve_event(key);
    end else begin
      fail($sformatf("pc %0d tag %0h: command row %0h, expected %0h for row %0h bank %0d%s", pc, tag, row, r.cur,
                     txn[pc][i].row, txn[pc][i].bank, r.pend ? " (retirement pending)" : ""));
    end
    txn[pc][i].cmd_row      = row;
    txn[pc][i].cmd_pres_cyc = cyc;
    txn[pc][i].ncmd++;
    if (log_on[pc])
      cmd_log[pc].push_back('{presented: cyc, taken: -1, seq: txn[pc][i].seq, row: row, gen: gen, op: c[CMD_OP]});
    if (txn[pc][i].ncmd == 1 && cyc - txn[pc][i].acc_cyc > max_noc_to_cmd && measure_redirect == 0)
      max_noc_to_cmd = int'(cyc - txn[pc][i].acc_cyc);
  endfunction

  // ==========================================================================
  // Model: scheduler command taken
  // ==========================================================================
  function automatic void model_cmd_taken(int pc, bit [CMD_W-1:0] c);
    int i;
    longint k;
    bit [47:0] w;
    status_t s;
    i = int'(c[CMD_TAG_LSB +: TAG_W]) % RING;
    if (!txn[pc][i].live || txn[pc][i].tag != c[CMD_TAG_LSB +: TAG_W])
      return;
    txn[pc][i].nhs++;
    txn[pc][i].cmd_hs_cyc = cyc;
    if (log_on[pc] && cmd_log[pc].size() != 0 && cmd_log[pc][$].seq == txn[pc][i].seq)
      cmd_log[pc][$].taken = cyc;
    k = mem_key(pc, txn[pc][i].bank, txn[pc][i].cmd_row, txn[pc][i].col);
    w = mem.exists(k) ? mem[k] : 48'h0;
    if (txn[pc][i].op) begin
      if (w[47] && w[46:32] == txn[pc][i].row && int'(w[31:0]) > txn[pc][i].seq)
        fail($sformatf("pc %0d tag %0h: write performed after the younger write seq %0d at row %0h", pc,
                       txn[pc][i].tag, int'(w[31:0]), txn[pc][i].cmd_row));
      if (last_read.exists(k) && last_read[k] > txn[pc][i].seq)
        fail($sformatf("pc %0d tag %0h: write performed after the younger read seq %0d at row %0h", pc,
                       txn[pc][i].tag, last_read[k], txn[pc][i].cmd_row));
      mem[k] = {1'b1, txn[pc][i].row, 32'(txn[pc][i].seq)};
    end else begin
      txn[pc][i].data_valid = w[47];
      txn[pc][i].data_orig  = w[46:32];
      txn[pc][i].data_seq   = int'(w[31:0]);
      if (w[47] && w[46:32] == txn[pc][i].row && int'(w[31:0]) > txn[pc][i].seq)
        fail($sformatf("pc %0d tag %0h: read sees the data of the younger write seq %0d at row %0h", pc,
                       txn[pc][i].tag, int'(w[31:0]), txn[pc][i].cmd_row));
      if (!last_read.exists(k) || last_read[k] < txn[pc][i].seq)
        last_read[k] = txn[pc][i].seq;
      s = '{default: 0};
      s.entry = c[CMD_ENTRY_LSB +: ENTRY_W];
      s.gen   = c[CMD_GEN_LSB +: GEN_W];
      s.seq   = txn[pc][i].seq;
      s.row   = txn[pc][i].cmd_row;
      s.bank  = txn[pc][i].bank;
      s.held  = sts_hold_all;
      s.due   = cyc + sts_delay_min + rng.below(sts_delay_max - sts_delay_min + 1);
      foreach (sts_plans[k])
        if (sts_plans[k].pc == pc && sts_plans[k].seq == s.seq && sts_plans[k].gen == s.gen) begin
          s.held    = sts_plans[k].relative && sts_plans[k].due < 0;
          s.decided = 1'b1;
          s.ue      = sts_plans[k].ue;
          s.due     = sts_plans[k].relative ? cyc + sts_plans[k].due : sts_plans[k].due;
          sts_plans.delete(k);
          break;
        end
      sq[pc].push_back(s);
    end
  endfunction

  // ==========================================================================
  // Model: read status taken by the design
  // ==========================================================================
  function automatic void model_sts_taken(int pc, status_t s);
    int i;
    int ch;
    bit owed;
    rowstate_t r;
    ch = pc / 2;
    if (s.discard) begin
      if ((s.ue || s.ce) && !discard_mode)
        cnt_unknown[ch] = 1'b1;
      return;
    end
    if (s.ue)
      ue_cnt[ch]++;
    if (s.ce)
      ce_cnt[ch]++;
    if (s.ue)
      last_ue_cyc[ch] = cyc;
    if (s.seq < 0)
      return;
    if (log_on[pc])
      sts_log[pc].push_back('{taken: cyc, seq: s.seq, gen: s.gen, ue: s.ue});
    i = s.seq % RING;
    if (!txn[pc][i].live || txn[pc][i].seq != s.seq) begin
      fail($sformatf("bench: pc %0d status for a transaction no longer tracked (seq %0d)", pc, s.seq));
      return;
    end
    owed = txn[pc][i].ncmd - 1 > txn[pc][i].nsts;
    txn[pc][i].nsts++;
    if (s.gen == txn[pc][i].gen && txn[pc][i].ncmd == txn[pc][i].nhs) begin
      txn[pc][i].sts_cur_seen = 1'b1;
      txn[pc][i].sts_cur_ue   = s.ue;
      txn[pc][i].sts_cur_cyc  = cyc;
      r = get_row(pc, txn[pc][i].bank, txn[pc][i].row);
      if (s.row == r.cur) begin
        if (!r.pend && s.ue)
          raise_event(pc, txn[pc][i].bank, txn[pc][i].row, s.row);
      end else if (moved_raise.exists(row_key(pc, txn[pc][i].bank, s.row))
                   && txn[pc][i].cmd_hs_cyc < moved_raise[row_key(pc, txn[pc][i].bank, s.row)]) begin
        // A read that owes a status at the match is not marked. Between the poisoned status and the
        // match the model cannot tell, so a status that cleared the flag then leaves either outcome.
        if (!owed && (txn[pc][i].ncmd == 1 || txn[pc][i].owed_clear_cyc < moved_raise[row_key(pc, txn[pc][i].bank, s.row)]))
          txn[pc][i].must_reissue = 1'b1;

        // A read that owed a status at the match kept the row of its last command. Its poison
        // there raises an event, which the stack answers with a repeat of the current spare.
        if (owed && s.ue && !r.pend && r.slotted)
          raise_event(pc, txn[pc][i].bank, txn[pc][i].row, s.row);
      end
    end else begin
      txn[pc][i].owed_clear_cyc = cyc;
    end
    if (s.ue && s.gen == txn[pc][i].gen && txn[pc][i].ncmd == txn[pc][i].nhs)
      note_poison(pc, txn[pc][i].bank, txn[pc][i].row, s.row);

    // The entry is released once the read is done and owes nothing, unless a
    // broadcast made this status stale, which a reissue shows later
    if (txn[pc][i].sts_cur_seen && txn[pc][i].nsts == txn[pc][i].nhs && txn[pc][i].ncmd == txn[pc][i].nhs) begin
      if (s.gen == txn[pc][i].gen && may_be_marked(pc, i))
        open_releases[pc].push_back('{seq: s.seq, ncmd: txn[pc][i].ncmd, entry: txn[pc][i].entry, taken: cyc});
      else
        add_release(pc, cyc);
    end
    maybe_retire(pc, s.seq);
  endfunction

  // ==========================================================================
  // Model: NoC completion taken
  // ==========================================================================
  function automatic void model_cpl_taken(int pc, bit [CPL_W-1:0] d);
    int seq;
    int i;
    bit exp_poison;
    seq = next_cpl[pc];
    i   = seq % RING;
    if (seq >= next_acc[pc] || !txn[pc][i].live || txn[pc][i].seq != seq) begin
      fail($sformatf("pc %0d: completion %h with nothing outstanding", pc, d));
      return;
    end
    exp_poison = 1'b0;
    if (txn[pc][i].fmt_err) begin
      if (txn[pc][i].ncmd != 0)
        fail($sformatf("pc %0d tag %0h: format error completed after a command", pc, txn[pc][i].tag));
    end else if (txn[pc][i].op) begin
      if (txn[pc][i].nhs == 0)
        fail($sformatf("pc %0d tag %0h: write completed before its command was taken", pc, txn[pc][i].tag));
    end else begin
      if (!txn[pc][i].sts_cur_seen || txn[pc][i].ncmd != txn[pc][i].nhs)
        fail($sformatf("pc %0d tag %0h: read completed before the status of its last command (gen %0d, %0d commands, %0d statuses)",
                       pc, txn[pc][i].tag, txn[pc][i].gen, txn[pc][i].ncmd, txn[pc][i].nsts));
      if (txn[pc][i].must_reissue)
        fail($sformatf("pc %0d tag %0h: read issued before its row was retired completed without a reissue", pc, txn[pc][i].tag));
      if (txn[pc][i].data_valid && txn[pc][i].data_orig != txn[pc][i].row)
        fail($sformatf("pc %0d tag %0h: read of row %0h returned data written for row %0h", pc, txn[pc][i].tag,
                       txn[pc][i].row, txn[pc][i].data_orig));
      exp_poison = txn[pc][i].sts_cur_ue;
    end
    if (d[CPL_RID_LSB +: RID_W] != txn[pc][i].rid || d[CPL_TAG_LSB +: TAG_W] != txn[pc][i].tag
        || d[CPL_WRITE] != txn[pc][i].op || d[CPL_ERROR] != txn[pc][i].fmt_err
        || d[CPL_POISON] != exp_poison || d[31] != 1'b0)
      fail($sformatf("pc %0d: completion %h, expected rid %0h tag %0h poison %0d error %0d write %0d", pc, d,
                     txn[pc][i].rid, txn[pc][i].tag, exp_poison, txn[pc][i].fmt_err, txn[pc][i].op));
    txn[pc][i].done = 1'b1;
    next_cpl[pc]++;
    cpl_count[pc]++;
    maybe_retire(pc, seq);
  endfunction

  // ==========================================================================
  // Model: commands and completions of the test-mode cases
  // ==========================================================================
  // With the read edge in test mode the payload macro keeps the word of its
  // last read, and with the write edge the entry keeps its earlier word
  function automatic void test_mode_command(int pc, bit [CMD_W-1:0] c);
    bit [37:0] expected;
    int i;
    tm_cmd_check[pc] = 1'b0;
    i = tm_seq[pc] % RING;
    expected = (tm_edge == 2) ? tm_cmd_expect[pc] : entry_payload[pc][c[CMD_ENTRY_LSB +: ENTRY_W]];
    if (c[CMD_COL_LSB +: 38] != expected)
      fail($sformatf("pc %0d: command with the payload %0s in test mode carries %h, expected %h", pc,
                     (tm_edge == 2) ? "read" : "write", c[CMD_COL_LSB +: 38], expected));
    tm_fix[pc]    = {txn[pc][i].tag, txn[pc][i].rid, txn[pc][i].len, txn[pc][i].col};
    tm_fix_on[pc] = 1'b1;
  endfunction

  function automatic bit [CPL_W-1:0] test_mode_completion(int pc, bit [CPL_W-1:0] d);
    int i;
    tm_cpl_check[pc] = 1'b0;
    i = tm_seq[pc] % RING;
    if (d[30:0] != tm_cpl_expect[pc])
      fail($sformatf("pc %0d: completion after the order write in test mode carries %h, expected the slot's old word %h",
                     pc, d, tm_cpl_expect[pc]));
    return {1'b0, txn[pc][i].op, 1'b0, 1'b0, txn[pc][i].tag, txn[pc][i].rid};
  endfunction

  // ==========================================================================
  // Scheduler model: poison decision for random traffic
  // ==========================================================================
  function automatic void decide_status(int pc, int k);
    int i;
    int b;
    rowstate_t r;
    status_t s;
    s = sq[pc][k];
    s.decided = 1'b1;
    s.ce = (ce_pct != 0) && rng.chance(ce_pct);
    s.ue = 1'b0;
    i = s.seq % RING;
    b = pc * 16 + s.bank;
    if (ue_pct != 0 && !s.discard && txn[pc][i].live && txn[pc][i].seq == s.seq) begin
      r = get_row(pc, s.bank, txn[pc][i].row);
      // Only rows whose outcome the model can tell: the current row, one retirement per bank at a time
      if (s.row == r.cur && s.gen == txn[pc][i].gen && txn[pc][i].ncmd == txn[pc][i].nhs
          && (r.pend || (bank_pend[b] == 0 && bank_events[b] < bank_event_cap)))
        s.ue = rng.chance(ue_pct);
    end
    sq[pc][k] = s;
  endfunction

  // ==========================================================================
  // NoC request generation
  // ==========================================================================
  function automatic bit [REQ_W-1:0] random_request(int pc);
    bit        op;
    bit [3:0]  bank;
    bit [14:0] row;
    bit [REQ_W-1:0] r;
    op   = rng.chance(write_pct);
    bank = 4'(rand_banks[pc][rng.below(2)]);
    row  = rand_rows[pc][rng.below(3)];
    r = make_req(op, bank, row, 6'(rng.below(rand_cols)), 4'(rng.below(16)), 12'(rng.next()), 16'(next_acc[pc]));
    if (fmt_pct != 0 && rng.chance(fmt_pct)) begin
      if (rng.below(2) == 0)
        r[REQ_W-1 - rng.below(REQ_W - REQ_RSVD_LSB)] = 1'b1;
      else
        r[REQ_ROW_LSB +: ROW_W] = SPARE_BASE + 15'(rng.below(32));
    end
    return r;
  endfunction

  function automatic bit [REQ_W-1:0] workload_request(int pc);
    int n;
    n = next_acc[pc];
    return make_req(1'b0, 4'(n % 16), 15'(n / 16 % 1024), 6'(n % 64), 4'(n % 16), 12'(pc * 64 + n % 64), 16'(n));
  endfunction

  // ==========================================================================
  // Per-cycle engine
  // ==========================================================================
  task automatic core_cycle();
    bit [CPL_W-1:0] cd;
    bit [CMD_W-1:0] md;
    bit             req_hs;
    bit             sts_hs;
    bit             calm;
    int             best;
    int             n;
    cyc++;

    // Reset tracking
    if (!core_rst_n) begin
      if (!rst_low) begin
        rst_low      = 1'b1;
        rst_fall_cyc = cyc;
      end
      if (!reset_applied && cyc >= rst_fall_cyc + RESET_ENTRY) begin
        model_core_reset();
        reset_applied = 1'b1;
      end
    end else if (rst_low) begin
      rst_low       = 1'b0;
      reset_applied = 1'b0;
      rst_rise_cyc  = cyc;
    end
    quiet = rst_low && reset_applied;

    // Ready and valid outputs are low from the second edge of a core reset
    if (rst_low && cyc >= rst_fall_cyc + 2 && (noc_req_ready !== '0 || noc_cpl_valid !== '0 || sch_cmd_valid !== '0
                                               || sch_sts_ready !== '0))
      fail($sformatf("ready or valid high %0d cycles into a core reset (req_ready %h cpl_valid %h cmd_valid %h sts_ready %h)",
                     cyc - rst_fall_cyc, noc_req_ready, noc_cpl_valid, sch_cmd_valid, sch_sts_ready));

    // Sample the pins as they were before this edge
    for (int p = 0; p < NUM_PC; p++) begin
      req_hs = req_valid[p] && noc_req_ready[p];
      if (quiet && noc_req_ready[p] === 1'b1)
        fail($sformatf("pc %0d: noc_req_ready high during core reset", p));
      if (!rst_low)
        check_request_ready(p);
      if (req_hs && !quiet)
        model_accept(p, req_cur[p]);
      if (p == trace_pc) begin
        if (req_hs)
          $display("TRACE %0d pc %0d accept seq %0d op %0d bank %0d row %0h col %0d", cyc, p, next_acc[p] - 1,
                   req_cur[p][0], req_cur[p][4:1], req_cur[p][19:5], req_cur[p][25:20]);
        if (sch_cmd_valid[p] && !cmd_wait[p])
          $display("TRACE %0d pc %0d command tag %0h op %0d bank %0d row %0h col %0d entry %0d gen %0d", cyc, p,
                   sch_cmd_data[p*CMD_W+42 +: 16], sch_cmd_data[p*CMD_W], sch_cmd_data[p*CMD_W+1 +: 4],
                   sch_cmd_data[p*CMD_W+5 +: 15], sch_cmd_data[p*CMD_W+20 +: 6], sch_cmd_data[p*CMD_W+58 +: 6],
                   sch_cmd_data[p*CMD_W+64 +: 2]);
        if (sch_cmd_valid[p] && sch_cmd_ready[p])
          $display("TRACE %0d pc %0d command taken tag %0h", cyc, p, sch_cmd_data[p*CMD_W+42 +: 16]);
        if (sts_valid[p] && sch_sts_ready[p])
          $display("TRACE %0d pc %0d status entry %0d gen %0d ue %0d seq %0d", cyc, p, sts_cur[p].entry, sts_cur[p].gen,
                   sts_cur[p].ue, sts_cur[p].seq);
        if (noc_cpl_valid[p] && noc_cpl_ready[p])
          $display("TRACE %0d pc %0d completion tag %0h poison %0d error %0d", cyc, p, noc_cpl_data[p*CPL_W+12 +: 16],
                   noc_cpl_data[p*CPL_W+28], noc_cpl_data[p*CPL_W+29]);
      end
      if (req_hs)
        req_valid[p] = 1'b0;

      // A completion or command presented while core_rst_n is low is withdrawn
      // without a transfer, and from power-up the block may present anything
      // until its reset has taken effect (interface, section 6.1)
      cd = noc_cpl_data[p*CPL_W +: CPL_W];
      if (rst_low) begin
        if (quiet && noc_cpl_valid[p] !== 1'b0)
          fail($sformatf("pc %0d: noc_cpl_valid high during core reset", p));
        cpl_wait[p] = 1'b0;
      end else begin
        if (cpl_wait[p] && !rst_low && !(noc_cpl_valid[p] === 1'b1 && cd == cpl_prev[p]))
          fail($sformatf("pc %0d: completion withdrawn or changed before it was taken (%h -> %h)", p, cpl_prev[p], cd));
        if (noc_cpl_valid[p] === 1'b1 && noc_cpl_ready[p]) begin
          if (tm_cpl_check[p] && next_cpl[p] == tm_seq[p])
            cd = test_mode_completion(p, cd);
          model_cpl_taken(p, cd);
          ready_taken[p]++;
        end
        cpl_wait[p] = noc_cpl_valid[p] && !noc_cpl_ready[p];
        cpl_prev[p] = cd;
      end

      md = sch_cmd_data[p*CMD_W +: CMD_W];
      if (rst_low) begin
        if (quiet && sch_cmd_valid[p] !== 1'b0)
          fail($sformatf("pc %0d: sch_cmd_valid high during core reset", p));
        cmd_wait[p] = 1'b0;
      end else begin
        if (cmd_wait[p]) begin
          if (!rst_low && !(sch_cmd_valid[p] === 1'b1 && md == cmd_prev[p]))
            fail($sformatf("pc %0d: command withdrawn or changed before it was taken (%h -> %h)", p, cmd_prev[p], md));
        end else if (sch_cmd_valid[p] === 1'b1) begin
          if (tm_cmd_check[p])
            test_mode_command(p, md);
          last_payload[p] = md[CMD_COL_LSB +: 38];
          entry_payload[p][md[CMD_ENTRY_LSB +: ENTRY_W]] = md[CMD_COL_LSB +: 38];
          if (tm_fix_on[p])
            md[CMD_COL_LSB +: 38] = tm_fix[p];
          model_cmd_present(p, md);
        end
        if (tm_fix_on[p])
          md[CMD_COL_LSB +: 38] = tm_fix[p];
        if (sch_cmd_valid[p] === 1'b1 && sch_cmd_ready[p]) begin
          model_cmd_taken(p, md);
          if (md[CMD_OP])
            add_release(p, cyc);
          tm_fix_on[p] = 1'b0;
        end
        cmd_wait[p] = sch_cmd_valid[p] && !sch_cmd_ready[p];
        cmd_prev[p] = sch_cmd_data[p*CMD_W +: CMD_W];
        if (stall_seq[p] >= 0 && tx_nhs(p, stall_seq[p]) >= stall_cmds[p]) begin
          cmd_ready_force_low[p] = 1'b1;
          stall_seq[p] = -1;
        end
      end
      if (!sch_cmd_ready[p])
        last_stall[p] = cyc;

      // Status ready: high in discard mode, and high in a channel with no retirement for a long time
      calm = !rst_low && ((discard_mode && en_state == 0 && rise_edges >= 6)
             || (!discard_mode && cyc > rst_rise_cyc + 7 && cyc - last_ue_cyc[p / 2] > 300 && !channel_pending(p / 2)));
      if (!rst_low && rise_edges < 6 && sch_sts_ready[p] !== 1'b0)
        fail($sformatf("pc %0d: sch_sts_ready high %0d edges after the core reset, before the sixth", p, rise_edges));
      if (calm && sch_sts_ready[p] !== 1'b1)
        fail($sformatf("pc %0d: sch_sts_ready low with %s", p, discard_mode ? "the block in discard mode"
                       : "no retirement in the channel for 300 cycles"));
      if (log_on[p])
        ready_log[p][cyc] = sch_sts_ready[p];
      sts_hs = sts_valid[p] && sch_sts_ready[p] === 1'b1;
      if (quiet && sch_sts_ready[p] !== 1'b0)
        fail($sformatf("pc %0d: sch_sts_ready high during core reset", p));
      if (sts_hs) begin
        model_sts_taken(p, sts_cur[p]);
        sts_valid[p] = 1'b0;
      end
      ready_snapshot(p);
    end

    if (!quiet)
      check_deadlines();

    // Transactions that never complete
    if (cyc % 64 == 0)
      for (int p = 0; p < NUM_PC; p++) begin
        n = next_cpl[p] % RING;
        if (next_cpl[p] < next_acc[p] && txn[p][n].live && !txn[p][n].timeout_told
            && cyc - txn[p][n].acc_cyc > CPL_TIMEOUT) begin
          txn[p][n].timeout_told = 1'b1;
          fail($sformatf("pc %0d tag %0h: no completion %0d cycles after acceptance (op %0d row %0h, %0d commands, %0d statuses)",
                         p, txn[p][n].tag, CPL_TIMEOUT, txn[p][n].op, txn[p][n].row, txn[p][n].ncmd, txn[p][n].nsts));
        end
      end

    // Drive the next cycle
    for (int p = 0; p < NUM_PC; p++) begin
      if (!req_valid[p] && !rst_low) begin
        case (mode[p])
          MODE_RANDOM:
            if (rng.below(1000) < req_pct[p]) begin
              req_cur[p]   = random_request(p);
              req_valid[p] = 1'b1;
            end
          MODE_WORKLOAD: begin
            req_cur[p]   = workload_request(p);
            req_valid[p] = 1'b1;
          end
          MODE_DIRECTED:
            if (dq[p].size() != 0 && dq[p][0].not_before <= cyc + 1) begin
              req_cur[p] = dq[p][0].data;
              req_cur[p][REQ_TAG_LSB +: TAG_W] = 16'(next_acc[p]);
              req_valid[p] = 1'b1;
              void'(dq[p].pop_front());
            end
          default: ;
        endcase
      end
      drv_req_valid[p] = req_valid[p];
      drv_req_data[p*REQ_W +: REQ_W] = req_cur[p];
      drv_cpl_ready[p] = !cpl_ready_force_low[p] && ((cpl_ready_pct >= 1000) || (rng.below(1000) < cpl_ready_pct));
      drv_cmd_ready[p] = !cmd_ready_force_low[p] && !cmd_low_at[p].exists(cyc + 1)
                         && ((cmd_ready_pct >= 1000) || (rng.below(1000) < cmd_ready_pct));
      if (cmd_low_at[p].exists(cyc))
        cmd_low_at[p].delete(cyc);

      if (!sts_valid[p] && !(rst_low && reset_applied)) begin
        best = -1;
        for (int k = 0; k < sq[p].size(); k++)
          if (!sq[p][k].held && sq[p][k].due <= cyc + 1) begin
            if (best < 0)
              best = k;
            else if (sts_reorder && rng.below(2) == 0)
              best = k;
            else if (!sts_reorder && sq[p][k].due < sq[p][best].due)
              best = k;
          end
        if (best >= 0 && ((sts_valid_pct >= 1000) || rng.below(1000) < sts_valid_pct)) begin
          if (!sq[p][best].decided)
            decide_status(p, best);
          sts_cur[p]   = sq[p][best];
          sts_valid[p] = 1'b1;
          sq[p].delete(best);
        end
      end
      drv_sts_valid[p] = sts_valid[p];
      drv_sts_data[p*STS_W +: STS_W] = {14'(rng.next()), sts_cur[p].ce, sts_cur[p].ue, sts_cur[p].gen, sts_cur[p].entry};
    end
    drv_test_mode = (cyc == tm_drive_cyc);
  endtask

  // Pins are sampled at the falling edge, which shows what the next rising edge takes, and the
  // inputs change a quarter period after the rising edge. Nothing moves on an edge, so gated
  // clocks inside the design cannot race the bench.
  always @(negedge core_clk)
    core_cycle();

  // Rising edges since core_rst_n rose
  int rise_edges = 0;

  always @(posedge core_clk)
    rise_edges = core_rst_n ? rise_edges + 1 : 0;

  always @(posedge core_clk) begin
    #(core_period_ps / 4);
    noc_req_valid = drv_req_valid;
    noc_req_data  = drv_req_data;
    noc_cpl_ready = drv_cpl_ready;
    sch_cmd_ready = drv_cmd_ready;
    sch_sts_valid = drv_sts_valid;
    sch_sts_data  = drv_sts_data;
    if (tm_driving)
      test_mode = drv_test_mode;
  end

  realtime apb_edge_time = 0;
  int      apb_rst_edges = 0;

  always @(posedge apb_clk) begin
    apb_cyc++;
    apb_edge_time = $realtime;
    apb_rst_edges = apb_rst_n ? 0 : apb_rst_edges + 1;
  end

  // The APB domain in reset holds its outputs low, also through the two edges
  // that release it
  int      apb_release_edges = 0;
  bit      reset_applied_apb = 1'b0;

  always @(posedge apb_clk) begin
    apb_release_edges = apb_rst_n ? apb_release_edges + 1 : 0;
    if (!apb_rst_n)
      reset_applied_apb = 1'b1;
  end

  always @(negedge apb_clk) begin
    if (apb_rst_edges >= 1 && !apb_rst_n && (apb_pready !== 1'b0 || ras_irq !== 1'b0))
      fail($sformatf("apb_pready %b or ras_irq %b high during an APB reset", apb_pready, ras_irq));
    if (apb_rst_n && reset_applied_apb && apb_release_edges <= 2 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready high %0d apb_clk edges after the APB reset, which lasts 2", apb_release_edges));
  end


  // ==========================================================================
  // APB master
  // ==========================================================================
  int apb_last_waits = 0;
  int apb_remap_writes = 0;

  task automatic apb_bus_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                          output bit [31:0] rdata, output bit err, output bit aborted);
    int waits;
    bit ready;
    aborted = 1'b0;
    waits   = 0;
    rdata   = '0;
    err     = 1'b0;

    // Back to back: the next setup phase follows the completing edge when the request is already there
    if (!($realtime - apb_edge_time >= APB_DRIVE_DELAY && $realtime - apb_edge_time <= APB_PERIOD_PS / 2)
        || apb_edge_time == 0) begin
      @(posedge apb_clk);
      #(APB_DRIVE_DELAY);
    end
    if (!apb_rst_n) begin
      aborted = 1'b1;
      return;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_pstrb   = write ? strb : 4'h0;
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    if (!apb_rst_n) begin
      aborted  = 1'b1;
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;

    // Sample at the falling edge what the next rising edge completes
    forever begin
      @(negedge apb_clk);
      ready = apb_pready === 1'b1;
      rdata = apb_prdata;
      err   = apb_pslverr === 1'b1;
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (ready)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h not answered in %0d cycles", addr, APB_TIMEOUT));
        aborted = 1'b1;
        break;
      end
    end
    #(APB_DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_last_waits = waits;
  endtask


  // Every access goes through one server process, so the bus sequence exists once
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [3:0]  strb;
  } apb_req_t;

  apb_req_t  apb_queue [$];
  int        apb_issued    = 0;
  int        apb_completed = 0;
  bit [31:0] apb_result_data  [int];
  bit        apb_result_err   [int];
  bit        apb_result_abort [int];
  int        apb_result_waits [int];

  initial begin : apb_server
    apb_req_t  req;
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    forever begin
      wait (apb_queue.size() != 0);
      req = apb_queue.pop_front();
      apb_bus_access(req.write, req.addr, req.wdata, req.strb, rdata, err, aborted);
      apb_result_data[apb_completed]  = rdata;
      apb_result_err[apb_completed]   = err;
      apb_result_abort[apb_completed] = aborted;
      apb_result_waits[apb_completed] = apb_last_waits;
      apb_completed++;
    end
  end

  task automatic apb_xfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                          output bit [31:0] rdata, output bit err, output bit aborted);
    apb_req_t req;
    int ticket;
    req.write = write;
    req.addr  = addr;
    req.wdata = wdata;
    req.strb  = strb;
    ticket = apb_issued;
    apb_issued++;
    apb_queue.push_back(req);
    wait (apb_completed > ticket);
    rdata   = apb_result_data[ticket];
    err     = apb_result_err[ticket];
    aborted = apb_result_abort[ticket];
    apb_last_waits = apb_result_waits[ticket];
    apb_result_data.delete(ticket);
    apb_result_err.delete(ticket);
    apb_result_abort.delete(ticket);
    apb_result_waits.delete(ticket);
  endtask

  task automatic apb_wr(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    bit aborted;
    if (addr == REG_CTRL)
      en_state = 1;
    apb_xfer(1'b1, addr, data, 4'hF, rdata, err, aborted);
    if (err || aborted)
      fail($sformatf("APB write %03h = %08h failed (pslverr %0d)", addr, data, err));
    if (addr == REG_CTRL && !err && !aborted) begin
      en_state = data[0] ? 2 : 0;
      if (data[0])
        discard_mode = 1'b0;
    end
    if (addr >= REG_UE_COUNT && addr < REG_CE_COUNT)
      begin ue_cnt[(addr - REG_UE_COUNT) / 4] = 0; cnt_unknown[(addr - REG_UE_COUNT) / 4] = 1'b0; end
    if (addr >= REG_CE_COUNT && addr < REG_CE_COUNT + 12'h40)
      ce_cnt[(addr - REG_CE_COUNT) / 4] = 0;
  endtask

  task automatic apb_rd(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    bit aborted;
    apb_xfer(1'b0, addr, 32'h0, 4'h0, data, err, aborted);
    if (err || aborted)
      fail($sformatf("APB read %03h failed (pslverr %0d)", addr, err));
  endtask

  task automatic apb_expect(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] data;
    apb_rd(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
  endtask

  task automatic table_read(input int table_id, input int index, output bit [63:0] data);
    bit [31:0] lo;
    bit [31:0] hi;
    apb_wr(REG_TABLE_INDEX, 32'(index));
    apb_wr(REG_TABLE_CMD, 32'(table_id));
    apb_rd(REG_TABLE_RDATA_LO, lo);
    apb_rd(REG_TABLE_RDATA_HI, hi);
    data = {hi, lo};
  endtask

  task automatic table_read_lo(input int table_id, input int index, output bit [63:0] data);
    apb_wr(REG_TABLE_INDEX, 32'(index));
    apb_wr(REG_TABLE_CMD, 32'(table_id));
    data = '0;
    apb_rd(REG_TABLE_RDATA_LO, data[31:0]);
  endtask

  task automatic table_write(input int table_id, input int index, input bit [63:0] data);
    apb_wr(REG_TABLE_INDEX, 32'(index));
    apb_wr(REG_TABLE_WDATA_LO, data[31:0]);
    apb_wr(REG_TABLE_WDATA_HI, data[63:32]);
    apb_wr(REG_TABLE_CMD, 32'(table_id) | 32'h100);
    case (table_id)
      0: if (data[RMP_VALID]) begin
           model_apb_remap(index / 16, data[33:0]);
           apb_remap_writes++;
         end
      2: errmap[index] = data;
      3: spare_used[index] = data[31:0];
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Test helpers in the core domain
  // ==========================================================================
  task automatic tick(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic int dpush(int pc, bit op, int bank, bit [14:0] row, int col, longint not_before);
    dreq_t d;
    int seq;
    seq = next_acc[pc] + dq[pc].size() + (req_valid[pc] ? 1 : 0);
    d.data = make_req(op, 4'(bank), row, 6'(col), 4'(col), 12'(pc * 100 + col), 16'h0);
    d.not_before = not_before;
    dq[pc].push_back(d);
    return seq;
  endfunction

  function automatic int find_status(int pc, int seq);
    for (int k = 0; k < sq[pc].size(); k++)
      if (sq[pc][k].seq == seq)
        return k;
    return -1;
  endfunction

  // Release the oldest held status of a transaction, handshake expected at cycle due
  function automatic bit release_status(int pc, int seq, bit ue, bit ce, longint due);
    int k;
    k = find_status(pc, seq);
    if (k < 0)
      return 1'b0;
    sq[pc][k].held    = 1'b0;
    sq[pc][k].decided = 1'b1;
    sq[pc][k].ue      = ue;
    sq[pc][k].ce      = ce;
    sq[pc][k].due     = due;
    return 1'b1;
  endfunction

  // Release the status of one generation
  function automatic bit release_gen(int pc, int seq, bit [1:0] gen, bit ue, longint due);
    for (int k = 0; k < sq[pc].size(); k++)
      if (sq[pc][k].seq == seq && sq[pc][k].gen == gen) begin
        sq[pc][k].held    = 1'b0;
        sq[pc][k].decided = 1'b1;
        sq[pc][k].ue      = ue;
        sq[pc][k].ce      = 1'b0;
        sq[pc][k].due     = due;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void release_all(int pc);
    for (int k = 0; k < sq[pc].size(); k++)
      if (sq[pc][k].held) begin
        sq[pc][k].held    = 1'b0;
        sq[pc][k].decided = 1'b1;
        sq[pc][k].due     = cyc + 2 + k;
      end
  endfunction

  function automatic int tx_ncmd(int pc, int seq);
    if (txn[pc][seq % RING].seq != seq)
      return 99;
    return txn[pc][seq % RING].ncmd;
  endfunction

  function automatic int tx_nhs(int pc, int seq);
    if (txn[pc][seq % RING].seq != seq)
      return 99;
    return txn[pc][seq % RING].nhs;
  endfunction

  function automatic bit tx_done(int pc, int seq);
    if (seq >= next_acc[pc])
      return 1'b0;
    if (txn[pc][seq % RING].seq != seq)
      return 1'b1;
    return txn[pc][seq % RING].done;
  endfunction

  task automatic wait_cmds(input int pc, input int seq, input int count, input int limit, input string what);
    int n;
    n = 0;
    while (tx_nhs(pc, seq) < count || find_status(pc, seq) < 0 && !txn[pc][seq % RING].op) begin
      tick(1);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: pc %0d seq %0d has %0d commands taken after %0d cycles, expected %0d", what, pc, seq,
                       tx_nhs(pc, seq), limit, count));
        return;
      end
    end
  endtask

  task automatic wait_done(input int pc, input int seq, input int limit, input string what);
    int n;
    n = 0;
    while (!tx_done(pc, seq)) begin
      tick(1);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: pc %0d seq %0d not complete after %0d cycles", what, pc, seq, limit));
        return;
      end
    end
  endtask

  function automatic bit row_pending(int pc, int bank, bit [14:0] orig);
    rowstate_t r;
    r = get_row(pc, bank, orig);
    return r.pend;
  endfunction

  function automatic bit channel_pending(int ch);
    foreach (pend_keys[i])
      if ((pend_keys[i] >> 20) == ch)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit outstanding_done();
    for (int p = 0; p < NUM_PC; p++)
      if (next_cpl[p] != next_acc[p] || sq[p].size() != 0 || sts_valid[p])
        return 1'b0;
    return pend_keys.size() == 0;
  endfunction

  function automatic bit all_quiet();
    for (int p = 0; p < NUM_PC; p++) begin
      if (req_valid[p] || dq[p].size() != 0 || next_cpl[p] != next_acc[p] || sq[p].size() != 0 || sts_valid[p])
        return 1'b0;
    end
    return pend_keys.size() == 0;
  endfunction

  task automatic drain(input int limit, input string what);
    int n;
    for (int p = 0; p < NUM_PC; p++) begin
      if (mode[p] != MODE_DIRECTED)
        mode[p] = MODE_IDLE;
      release_all(p);
    end
    n = 0;
    while (!all_quiet()) begin
      tick(1);
      n++;
      if (n % 500 == 0)
        for (int p = 0; p < NUM_PC; p++)
          release_all(p);
      if (n > limit) begin
        for (int p = 0; p < NUM_PC; p++)
          if (next_cpl[p] != next_acc[p] || sq[p].size() != 0)
            fail($sformatf("%s: pc %0d does not drain: %0d completions and %0d statuses owed", what, p,
                           next_acc[p] - next_cpl[p], sq[p].size()));
        $display("%s: drain stopped at its limit in cycle %0d", what, cyc);
        return;
      end
    end
    tick(20);
  endtask

  task automatic set_mode_all(input int m);
    for (int p = 0; p < NUM_PC; p++)
      mode[p] = m;
  endtask

  // ==========================================================================
  // Checks over APB
  // ==========================================================================
  task automatic check_counters(input string what);
    apb_expect(REG_REMAP_COUNT, 32'(remap_cnt), 32'hFFFF, {what, " REMAP_COUNT"});
    apb_expect(REG_REFUSAL_COUNT, 32'(refusal_cnt), 32'hFFFF, {what, " REFUSAL_COUNT"});
    apb_expect(REG_REPEAT_COUNT, 32'(repeat_cnt), 32'hFFFF, {what, " REPEAT_COUNT"});
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (cnt_unknown[c] || !(c inside {1, 7, 15}))
        continue;
      apb_expect(REG_UE_COUNT + 12'(4 * c), 32'(ue_cnt[c]), 32'hFFFF, $sformatf("%s UE_COUNT[%0d]", what, c));
      apb_expect(REG_CE_COUNT + 12'(4 * c), 32'(ce_cnt[c]), 32'hFFFF, $sformatf("%s CE_COUNT[%0d]", what, c));
    end
  endtask

  // A stride above 1 reads a sample of the slots and skips the check for missing rows
  task automatic check_remap_channel(input int ch, input string what, input int stride);
    bit [63:0] w;
    int pc;
    int key;
    bit seen [int];
    int expected;
    bit empty_seen;
    expected   = 0;
    empty_seen = 1'b0;
    foreach (rows[k])
      if ((k >> 20) == ch && rows[k].slotted)
        expected++;
    for (int slot = 0; slot < TABLE_SLOTS; slot += stride) begin
      if (stride == 1 && seen.size() >= expected && empty_seen)
        break;
      table_read_lo(TABLE_REMAP, ch * 16 + slot, w);
      if (!w[RMP_VALID]) begin
        empty_seen = 1'b1;
        continue;
      end
      pc  = ch * 2 + w[RMP_PC];
      key = row_key(pc, w[RMP_BANK_LSB +: 4], w[RMP_ORIG_LSB +: 15]);
      if (!rows.exists(key) || !rows[key].slotted) begin
        fail($sformatf("%s: remap slot %0d of channel %0d holds row %0h bank %0d pc %0d that the model never retired (%h)",
                       what, slot, ch, w[RMP_ORIG_LSB +: 15], w[RMP_BANK_LSB +: 4], pc, w));
        continue;
      end
      if (seen.exists(key))
        fail($sformatf("%s: row %0h retired in two slots of channel %0d", what, w[RMP_ORIG_LSB +: 15], ch));
      seen[key] = 1'b1;
      if (SPARE_BASE + 15'(w[RMP_SPARE_LSB +: 5]) != rows[key].cur)
        fail($sformatf("%s: remap slot %0d of channel %0d gives spare %0d for row %0h, expected row %0h", what, slot, ch,
                       w[RMP_SPARE_LSB +: 5], w[RMP_ORIG_LSB +: 15], rows[key].cur));
      if (w[31:RMP_USED_LSB] != 6'(rows[key].spares_used))
        fail($sformatf("%s: remap slot %0d of channel %0d counts %0d spares used, expected %0d", what, slot, ch,
                       w[31:RMP_USED_LSB], rows[key].spares_used));
    end
    foreach (rows[k])
      if (stride == 1 && (k >> 20) == ch && rows[k].slotted && !seen.exists(k))
        fail($sformatf("%s: retired row %0h of pc %0d bank %0d missing from the remap table", what, k & 32'h7FFF,
                       k >> 19, (k >> 15) & 15));
  endtask

  task automatic check_free_mask(input int b, input string what);
    bit [63:0] w;
    table_read_lo(TABLE_FREE_MASK, b, w);
    if (w[31:0] != spare_used[b])
      fail($sformatf("%s: free mask of bank %0d (pc %0d bank %0d) reads %08h, expected %08h", what, b, b / 16, b % 16,
                     w[31:0], spare_used[b]));
  endtask

  task automatic check_errmap(input int index, input string what);
    bit [63:0] w;
    table_read(TABLE_ERROR_MAP, index, w);
    if (w != errmap[index])
      fail($sformatf("%s: error map word %0d reads %h, expected %h", what, index, w, errmap[index]));
  endtask

  task automatic check_log(input string what, input int words, input int first = 0);
    bit [31:0] ptr;
    bit [63:0] w;
    bit [15:0] first_seq;
    bit used [$];
    bit hit;
    int n;
    n = evlog.size();
    apb_rd(REG_EVENT_LOG_PTR, ptr);
    if (ptr[7:0] != 8'(n) && ptr[7:0] != 8'(n + apb_remap_writes))
      fail($sformatf("%s: EVENT_LOG_PTR %0d, expected %0d events", what, ptr[7:0], n));
    for (int k = 0; k < n; k++)
      used.push_back(1'b0);
    for (int i = first; i < n && i < 256 && i < words; i++) begin
      table_read(TABLE_EVENT_LOG, i, w);
      if (i == first)
        first_seq = w[LOG_SEQ_LSB +: 16];
      else if (w[LOG_SEQ_LSB +: 16] != first_seq + 16'(i))
        fail($sformatf("%s: event log word %0d has sequence %0d after %0d", what, i, w[LOG_SEQ_LSB +: 16], first_seq));
      hit = 1'b0;
      for (int k = 0; k < n; k++)
        if (!used[k] && evlog[k].pc == int'(w[LOG_PC_LSB +: 5]) && evlog[k].bank == int'(w[LOG_BANK_LSB +: 4])
            && evlog[k].row == w[LOG_ROW_LSB +: 15] && evlog[k].new_row == w[LOG_NEW_LSB +: 15]
            && evlog[k].kind == int'(w[LOG_KIND_LSB +: 2]) && evlog[k].slot_hit == w[LOG_SLOT_HIT]) begin
          used[k] = 1'b1;
          hit = 1'b1;
          break;
        end
      if (!hit)
        fail($sformatf("%s: event log word %0d = %h matches no expected event", what, i, w));
      if (w[47:46] != 2'b00)
        fail($sformatf("%s: event log word %0d has bits 47:46 set", what, i));
    end
  endtask

  task automatic check_irq(input string what);
    bit [31:0] st;
    bit [31:0] en;
    apb_rd(REG_IRQ_STATUS, st);
    apb_rd(REG_IRQ_ENABLE, en);
    if (st[1:0] != {irq_remap_seen, irq_refusal_seen})
      fail($sformatf("%s: IRQ_STATUS %0b, expected remap %0d refusal %0d", what, st[1:0], irq_remap_seen, irq_refusal_seen));
    repeat (3) @(posedge apb_clk);
    if (ras_irq !== |(st[1:0] & en[1:0]))
      fail($sformatf("%s: ras_irq %0b with IRQ_STATUS %0b and IRQ_ENABLE %0b", what, ras_irq, st[1:0], en[1:0]));
  endtask

  task automatic check_counts(input string what, input int c);
    if (cnt_unknown[c])
      return;
    apb_expect(REG_UE_COUNT + 12'(4 * c), 32'(ue_cnt[c]), 32'hFFFF, $sformatf("%s UE_COUNT[%0d]", what, c));
    apb_expect(REG_CE_COUNT + 12'(4 * c), 32'(ce_cnt[c]), 32'hFFFF, $sformatf("%s CE_COUNT[%0d]", what, c));
  endtask

  task automatic check_events(input string what, input int words);
    apb_expect(REG_REMAP_COUNT, 32'(remap_cnt), 32'hFFFF, {what, " REMAP_COUNT"});
    apb_expect(REG_REFUSAL_COUNT, 32'(refusal_cnt), 32'hFFFF, {what, " REFUSAL_COUNT"});
    apb_expect(REG_REPEAT_COUNT, 32'(repeat_cnt), 32'hFFFF, {what, " REPEAT_COUNT"});
    check_log(what, words);
    check_irq(what);
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  task automatic wait_init(input string what);
    bit [31:0] data;
    bit err;
    bit aborted;
    for (int n = 0; n < 200; n++) begin
      apb_xfer(1'b0, REG_STATUS, 32'h0, 4'h0, data, err, aborted);
      if (!err && !aborted && data[0]) begin
        init_busy = 1'b0;
        if (data[1] != discard_mode)
          fail($sformatf("%s: STATUS discard mode %0d, expected %0d", what, data[1], discard_mode));
        return;
      end
    end
    fail($sformatf("%s: initialization not done", what));
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #(25000.0);
    apb_rst_n = 1'b1;
    #(4321.0);
    core_rst_n = 1'b1;
    if (noc_req_ready !== '0 || noc_cpl_valid !== '0 || sch_cmd_valid !== '0 || apb_pready === 1'bx || ras_irq !== 1'b0)
      fail("control outputs not at rest after reset");
    wait_init("start-up");
    if (starts_enabled(test_list[0]))
      apb_wr(REG_CTRL, 32'h1);
  endtask

  task automatic core_reset_pulse(input int cycles);
    #(1234.0);
    core_rst_n = 1'b0;
    tick(cycles);
    #(377.0);
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================
  task automatic test_workload();
    int start [NUM_PC];
    int least;
    sts_delay_min = 27;
    sts_delay_max = 27;
    set_mode_all(MODE_WORKLOAD);
    tick(150);
    for (int p = 0; p < NUM_PC; p++)
      start[p] = accepts[p];
    tick(3600);
    least = 1 << 30;
    for (int p = 0; p < NUM_PC; p++)
      if (accepts[p] - start[p] < least)
        least = accepts[p] - start[p];
    $display("FIGURE queue_depth %0d", QUEUE_DEPTH);
    $display("FIGURE sustained_accepts %0d", least);
    if (least < 100 * QUEUE_DEPTH)
      fail($sformatf("workload: %0d requests accepted in 3,600 cycles by the slowest pseudo-channel, below %0d",
                     least, 100 * QUEUE_DEPTH));
    drain(3000, "workload");
    check_events("workload", 0);
  endtask


  // ==========================================================================
  // Directed replay cases
  // ==========================================================================
  function automatic void plan_status(int pc, int seq, bit [1:0] gen, bit ue, longint due, bit relative);
    sts_plan_t plan;
    plan.pc       = pc;
    plan.seq      = seq;
    plan.gen      = gen;
    plan.ue       = ue;
    plan.due      = due;
    plan.relative = relative;
    sts_plans.push_back(plan);
  endfunction

  function automatic void stall_commands(int pc, longint first, longint last);
    for (longint c = first; c <= last; c++)
      cmd_low_at[pc][c] = 1'b1;
  endfunction

  function automatic void start_record(int pc);
    log_on[pc] = 1'b1;
    cmd_log[pc].delete();
    sts_log[pc].delete();
    ready_log[pc].delete();
  endfunction

  function automatic void show_record(string what, int pc);
    foreach (cmd_log[pc][k])
      $display("%s: pc %0d seq %0d command op %0d row %0h gen %0d presented %0d taken %0d", what, pc,
               cmd_log[pc][k].seq, cmd_log[pc][k].op, cmd_log[pc][k].row, cmd_log[pc][k].gen,
               cmd_log[pc][k].presented, cmd_log[pc][k].taken);
    foreach (sts_log[pc][k])
      $display("%s: pc %0d seq %0d status gen %0d ue %0d taken %0d", what, pc, sts_log[pc][k].seq,
               sts_log[pc][k].gen, sts_log[pc][k].ue, sts_log[pc][k].taken);
    log_on[pc] = 1'b0;
  endfunction

  // Index of the nth command of a transaction in the record
  function automatic int find_cmd(int pc, int seq, int nth);
    int n;
    n = 0;
    foreach (cmd_log[pc][k])
      if (cmd_log[pc][k].seq == seq) begin
        if (n == nth)
          return k;
        n++;
      end
    return -1;
  endfunction

  function automatic longint sts_taken_at(int pc, int seq, bit [1:0] gen);
    foreach (sts_log[pc][k])
      if (sts_log[pc][k].seq == seq && sts_log[pc][k].gen == gen)
        return sts_log[pc][k].taken;
    return -1;
  endfunction

  // A row of 0 expects a spare row
  function automatic void expect_cmd(string what, int pc, int seq, int nth, bit [14:0] row, bit [1:0] gen,
                                     longint presented, longint taken);
    int k;
    k = find_cmd(pc, seq, nth);
    if (k < 0) begin
      fail($sformatf("%s: pc %0d seq %0d has no command %0d", what, pc, seq, nth + 1));
      return;
    end
    if ((row == 0) ? cmd_log[pc][k].row < SPARE_BASE : cmd_log[pc][k].row != row)
      fail($sformatf("%s: pc %0d seq %0d command %0d to row %0h, expected %s", what, pc, seq, nth + 1,
                     cmd_log[pc][k].row, (row == 0) ? "a spare" : $sformatf("%0h", row)));
    if (cmd_log[pc][k].gen != gen)
      fail($sformatf("%s: pc %0d seq %0d command %0d has generation %0d, expected %0d", what, pc, seq, nth + 1,
                     cmd_log[pc][k].gen, gen));
    if (presented >= 0 && cmd_log[pc][k].presented != presented)
      fail($sformatf("%s: pc %0d seq %0d command %0d presented in cycle %0d, expected %0d", what, pc, seq, nth + 1,
                     cmd_log[pc][k].presented, presented));
    if (taken >= 0 && cmd_log[pc][k].taken != taken)
      fail($sformatf("%s: pc %0d seq %0d command %0d taken in cycle %0d, expected %0d", what, pc, seq, nth + 1,
                     cmd_log[pc][k].taken, taken));
  endfunction

  function automatic void expect_status(string what, int pc, int seq, bit [1:0] gen, longint taken);
    if (sts_taken_at(pc, seq, gen) != taken)
      fail($sformatf("%s: pc %0d seq %0d status of generation %0d taken in cycle %0d, expected %0d", what, pc, seq,
                     gen, sts_taken_at(pc, seq, gen), taken));
  endfunction

  // Read presented with command ready low when its row is rewritten. A row is not selected from the
  // cycle after its poisoned status, so B is accepted in cycle 3 to be presented before the hold.
  task automatic case_presented_read(input int pc, input int bank, input bit [14:0] row);
    string  what;
    longint t;
    int     a;
    int     b;
    int     remaps;
    what   = "presented read";
    remaps = remap_cnt;
    start_record(pc);
    t = cyc + 3;
    stall_commands(pc, t + 5, t + 12);
    a = dpush(pc, 1'b0, bank, row, 1, t);
    b = dpush(pc, 1'b0, bank, row, 2, t + 3);
    plan_status(pc, a, 2'd0, 1'b1, t + 5, 1'b0);
    plan_status(pc, b, 2'd0, 1'b1, t + 14, 1'b0);
    plan_status(pc, b, 2'd1, 1'b0, 6, 1'b1);
    wait_done(pc, b, 300, what);
    wait_resolved(pc, bank, row, 300, what);
    show_record(what, pc);
    expect_cmd(what, pc, a, 0, row, 2'd0, t + 4, t + 4);
    expect_cmd(what, pc, b, 0, row, 2'd0, t + 7, t + 13);
    expect_cmd(what, pc, b, 1, 15'd0, 2'd1, -1, -1);
    if (find_cmd(pc, a, 1) >= 0 || find_cmd(pc, b, 2) >= 0)
      fail($sformatf("%s: pc %0d more commands than one reissue", what, pc));
    expect_status(what, pc, a, 2'd0, t + 5);
    expect_status(what, pc, b, 2'd0, t + 14);
    if (remap_cnt != remaps + 1)
      fail($sformatf("%s: %0d remaps, expected 1", what, remap_cnt - remaps));
  endtask

  // Read accepted one cycle before the poisoned status: never presented on the old row, so it leaves
  // once, to the spare, with its first generation
  task automatic case_late_read(input int pc, input int bank, input bit [14:0] row);
    string  what;
    longint t;
    int     a;
    int     b;
    what = "late read";
    start_record(pc);
    t = cyc + 3;
    stall_commands(pc, t + 5, t + 12);
    a = dpush(pc, 1'b0, bank, row, 1, t);
    b = dpush(pc, 1'b0, bank, row, 2, t + 4);
    plan_status(pc, a, 2'd0, 1'b1, t + 5, 1'b0);
    plan_status(pc, b, 2'd0, 1'b0, 6, 1'b1);
    wait_done(pc, b, 300, what);
    wait_resolved(pc, bank, row, 300, what);
    show_record(what, pc);
    expect_cmd(what, pc, b, 0, 15'd0, 2'd0, -1, -1);
    if (find_cmd(pc, b, 1) >= 0)
      fail($sformatf("%s: pc %0d read issued twice", what, pc));
  endtask

  // Write selected behind a read that transfers in the match cycle
  task automatic case_withdrawn_write(input int pc, input int bank, input bit [14:0] row);
    string  what;
    longint t;
    int     a;
    int     b;
    int     w;
    int     kb;
    int     kw;
    what = "withdrawn write";
    start_record(pc);
    t = cyc + 3;
    stall_commands(pc, t + 5, t + 11);
    a = dpush(pc, 1'b0, bank, row, 1, t);
    b = dpush(pc, 1'b0, bank, row, 2, t + 3);
    w = dpush(pc, 1'b1, bank, row, 3, t + 4);
    plan_status(pc, a, 2'd0, 1'b1, t + 5, 1'b0);
    plan_status(pc, b, 2'd0, 1'b0, t + 14, 1'b0);
    plan_status(pc, b, 2'd1, 1'b0, 10, 1'b1);
    wait_done(pc, w, 300, what);
    wait_done(pc, b, 300, what);
    show_record(what, pc);
    expect_cmd(what, pc, a, 0, row, 2'd0, t + 4, t + 4);
    expect_cmd(what, pc, b, 0, row, 2'd0, -1, t + 12);
    expect_cmd(what, pc, b, 1, 15'd0, 2'd1, -1, -1);
    expect_cmd(what, pc, w, 0, 15'd0, 2'd0, -1, -1);
    kb = find_cmd(pc, b, 1);
    kw = find_cmd(pc, w, 0);
    if (kb >= 0 && kw >= 0 && (kw < kb || cmd_log[pc][kw].taken <= cmd_log[pc][kb].taken))
      fail($sformatf("%s: pc %0d write taken in cycle %0d before the reissued read (cycle %0d)", what, pc,
                     cmd_log[pc][kw].taken, cmd_log[pc][kb].taken));
    expect_status(what, pc, b, 2'd0, t + 14);
  endtask

  // Two reads marked in one match are reissued oldest first, the younger one's old status first
  task automatic case_reissue_order(input int pc, input int bank, input bit [14:0] row);
    string  what;
    longint t;
    int     a;
    int     b;
    int     c;
    what = "reissue order";
    start_record(pc);
    t = cyc + 3;
    a = dpush(pc, 1'b0, bank, row, 1, t);
    b = dpush(pc, 1'b0, bank, row, 2, t + 1);
    c = dpush(pc, 1'b0, bank, row, 3, t + 2);
    plan_status(pc, a, 2'd0, 1'b1, t + 7, 1'b0);
    plan_status(pc, c, 2'd0, 1'b0, t + 14, 1'b0);
    plan_status(pc, b, 2'd0, 1'b0, t + 22, 1'b0);
    plan_status(pc, b, 2'd1, 1'b0, 10, 1'b1);
    plan_status(pc, c, 2'd1, 1'b0, 10, 1'b1);
    wait_done(pc, c, 300, what);
    show_record(what, pc);
    expect_cmd(what, pc, b, 0, row, 2'd0, t + 5, t + 5);
    expect_cmd(what, pc, c, 0, row, 2'd0, t + 6, t + 6);
    expect_cmd(what, pc, b, 1, 15'd0, 2'd1, -1, -1);
    expect_cmd(what, pc, c, 1, 15'd0, 2'd1, -1, -1);
    if (find_cmd(pc, c, 1) >= 0 && find_cmd(pc, c, 1) < find_cmd(pc, b, 1))
      fail($sformatf("%s: pc %0d younger read reissued first", what, pc));
    expect_status(what, pc, c, 2'd0, t + 14);
  endtask

  // Five poisoned rows of one channel: the fifth status waits for a free hold row
  task automatic case_five_rows(input int pc0);
    string  what;
    int     rd [5];
    int     pcs [5];
    longint t0;
    longint first;
    what = "five rows";
    start_record(pc0);
    start_record(pc0 + 1);
    for (int i = 0; i < 5; i++) begin
      pcs[i] = pc0 + i % 2;
      rd[i]  = dpush(pcs[i], 1'b0, 3 + i, 15'h0E00 + 15'(i), i, cyc + 1);
    end
    t0 = cyc + 30;
    for (int i = 0; i < 5; i++)
      plan_status(pcs[i], rd[i], 2'd0, 1'b1, t0 + i, 1'b0);
    for (int i = 0; i < 5; i++)
      wait_done(pcs[i], rd[i], 400, what);
    for (int i = 0; i < 5; i++)
      wait_resolved(pcs[i], 3 + i, 15'h0E00 + 15'(i), 400, what);
    show_record(what, pc0);
    show_record(what, pc0 + 1);
    first = sts_taken_at(pcs[0], rd[0], 2'd0);
    if (first != t0)
      fail($sformatf("%s: first status taken in cycle %0d, expected %0d", what, first, t0));
    for (int i = 1; i < 4; i++)
      if (sts_taken_at(pcs[i], rd[i], 2'd0) < 0 || sts_taken_at(pcs[i], rd[i], 2'd0) > sts_taken_at(pcs[4], rd[4], 2'd0))
        fail($sformatf("%s: status %0d taken in cycle %0d, after the fifth", what, i + 1, sts_taken_at(pcs[i], rd[i], 2'd0)));
    if (!ready_log[pcs[4]].exists(t0 + 4) || ready_log[pcs[4]][t0 + 4] !== 1'b0)
      fail($sformatf("%s: sch_sts_ready of pc %0d high in cycle %0d with four rows held", what, pcs[4], t0 + 4));
    if (sts_taken_at(pcs[4], rd[4], 2'd0) < first + 7)
      fail($sformatf("%s: fifth status taken in cycle %0d, before the first broadcast could free a hold row", what,
                     sts_taken_at(pcs[4], rd[4], 2'd0)));
  endtask

  // Four rows in their replay phase while the scheduler withholds the old statuses
  task automatic case_phase_drain(input int pc0);
    string what;
    int    first [4];
    int    second [4];
    int    pc;
    int    n;
    bit    reissued;
    what = "phase drain";
    start_record(pc0);
    start_record(pc0 + 1);
    for (int i = 0; i < 4; i++) begin
      pc = pc0 + i / 2;
      first[i]  = dpush(pc, 1'b0, 5 + i, 15'h0F00 + 15'(i), 1, cyc + 1);
      second[i] = dpush(pc, 1'b0, 5 + i, 15'h0F00 + 15'(i), 2, cyc + 1);
      plan_status(pc, first[i], 2'd0, 1'b1, cyc + 24 + i % 2, 1'b0);
      plan_status(pc, second[i], 2'd0, 1'b0, -1, 1'b1);
      plan_status(pc, second[i], 2'd1, 1'b0, 8, 1'b1);
    end

    // Every reissue must leave while the old statuses are withheld
    n = 0;
    do begin
      tick(1);
      n++;
      reissued = 1'b1;
      for (int i = 0; i < 4; i++)
        if (second[i] >= next_acc[pc0 + i / 2] || tx_nhs(pc0 + i / 2, second[i]) < 2)
          reissued = 1'b0;
    end while (!reissued && n < 400);
    if (!reissued)
      fail($sformatf("%s: reads not reissued while their old statuses were withheld", what));
    for (int i = 0; i < 4; i++)
      void'(release_gen(pc0 + i / 2, second[i], 2'd0, 1'b0, cyc + 2));
    for (int i = 0; i < 4; i++) begin
      wait_done(pc0 + i / 2, first[i], 400, what);
      wait_done(pc0 + i / 2, second[i], 400, what);
    end
    n = 0;
    while ((sq[pc0].size() != 0 || sq[pc0 + 1].size() != 0 || sts_valid[pc0] || sts_valid[pc0 + 1]) && n < 400) begin
      tick(1);
      n++;
    end
    if (n >= 400) begin
      fail($sformatf("%s: withheld statuses of pcs %0d and %0d never taken", what, pc0, pc0 + 1));
      for (int p = pc0; p < pc0 + 2; p++)
        foreach (sq[p][k])
          $display("%s: pc %0d status owed seq %0d gen %0d held %0d due %0d ready %b", what, p, sq[p][k].seq, sq[p][k].gen,
                   sq[p][k].held, sq[p][k].due, sch_sts_ready[p]);
    end
    show_record(what, pc0);
    show_record(what, pc0 + 1);
  endtask

  // ==========================================================================
  // Test: uncontended latencies
  // ==========================================================================
  task automatic test_latency();
    int seq_r;
    int seq_w;
    int pc;
    int worst;
    longint x;
    set_mode_all(MODE_DIRECTED);
    sts_delay_min = 5;
    sts_delay_max = 5;

    // NoC to command, every pseudo-channel, read and write
    for (int p = 0; p < NUM_PC; p++) begin
      seq_r = dpush(p, 1'b0, p % 16, 15'(16 + p), 1, cyc + 4);
      seq_w = dpush(p, 1'b1, (p + 3) % 16, 15'(48 + p), 2, cyc + 30);
    end
    tick(60);
    for (int p = 0; p < NUM_PC; p++)
      wait_done(p, next_acc[p] - 1, 300, "latency");
    $display("FIGURE noc_to_cmd_cycles %0d", max_noc_to_cmd);
    if (max_noc_to_cmd > NOC_TO_CMD_MAX)
      fail($sformatf("latency: NoC to command %0d cycles, limit %0d", max_noc_to_cmd, NOC_TO_CMD_MAX));

    // Poisoned status to the first command on the spare, once in each group
    sts_hold_all = 1'b1;
    worst = -1;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      pc    = g * PC_PER_GROUP + (g * 3 + 1) % PC_PER_GROUP;
      seq_r = dpush(pc, 1'b0, 6, 15'h1234, 3, cyc + 2);
      wait_cmds(pc, seq_r, 1, 200, "poison latency");
      tick(30);
      x = cyc + 4;
      void'(release_status(pc, seq_r, 1'b1, 1'b0, x));
      seq_w = dpush(pc, 1'b1, 6, 15'h1234, 3, x + 2);
      measure_redirect = 1;
      redirect_cycles  = -1;
      for (int n = 0; n < 300 && redirect_cycles < 0; n++)
        tick(1);
      measure_redirect = 0;
      if (redirect_cycles < 0)
        fail($sformatf("latency: no command to the spare row in pc %0d", pc));
      else if (redirect_cycles > worst)
        worst = int'(redirect_cycles);
      $display("poison to redirect in group %0d (pc %0d): %0d cycles", g, pc, redirect_cycles);
      wait_done(pc, seq_w, 300, "poison latency");
      release_all(pc);
      wait_done(pc, seq_r, 300, "poison latency");
    end
    $display("FIGURE poison_to_redirect_cycles %0d", worst);
    if (worst > POISON_MAX)
      fail($sformatf("latency: poison to redirect %0d cycles, limit %0d", worst, POISON_MAX));
    sts_hold_all = 1'b0;

    // Replay cases with the stack idle, one at a time
    case_presented_read(5, 9, 15'h0A51);
    case_late_read(4, 9, 15'h0A50);
    case_withdrawn_write(6, 9, 15'h0A52);
    case_reissue_order(7, 9, 15'h0A53);
    case_five_rows(8);
    case_phase_drain(10);
    drain(2000, "latency");
    check_events("latency", 2);
  endtask

  // ==========================================================================
  // Test: random traffic with reordering, stalls and poison
  // ==========================================================================
  task automatic setup_random(input int variant);
    for (int p = 0; p < NUM_PC; p++) begin
      mode[p]    = MODE_RANDOM;
      req_pct[p] = 250 + rng.below(600);
      rand_banks[p][0] = rng.below(16);
      rand_banks[p][1] = (variant == 0) ? rand_banks[p][0] : (rand_banks[p][0] + 1 + rng.below(15)) % 16;
      rand_rows[p][0] = 15'h0010;
      rand_rows[p][1] = 15'h4321 + 15'(variant);
      rand_rows[p][2] = SPARE_BASE - 15'd1;
    end
    write_pct     = 400;
    fmt_pct       = 20;
    cpl_ready_pct = (variant == 0) ? 700 : 900;
    cmd_ready_pct = (variant == 0) ? 600 : 850;
    sts_valid_pct = 850;
    sts_delay_min = 1;
    sts_delay_max = (variant == 0) ? 60 : 30;
    sts_reorder   = 1'b1;
    ue_pct        = (variant == 0) ? 8 : 25;
    ce_pct        = 30;
    rand_cols     = 3;
  endtask

  task automatic test_random();
    int ch;
    setup_random(seed % 2);
    tick(1000);
    ue_pct = 0;
    drain(6000, "random");
    $display("random: drained at cycle %0d", cyc);
    ch = (seed * 7) % NUM_CHANNELS;
    $display("random: %0d remaps, %0d refusals, %0d repeats, %0d events", remap_cnt, refusal_cnt, repeat_cnt, evlog.size());
    check_events("random", 2);

    // Both counters of every channel
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (!cnt_unknown[c]) begin
        apb_expect(REG_UE_COUNT + 12'(4 * c), 32'(ue_cnt[c]), 32'hFFFF_FFFF, $sformatf("random UE_COUNT[%0d]", c));
        apb_expect(REG_CE_COUNT + 12'(4 * c), 32'(ce_cnt[c]), 32'hFFFF_FFFF, $sformatf("random CE_COUNT[%0d]", c));
      end
    foreach (rows[k])
      if ((k >> 20) == ch && rows[k].slotted) begin
        check_free_mask(k >> 15, "random");
        check_errmap(((k >> 15) << 1) | ((k >> 14) & 1), "random");
        break;
      end
  endtask

  // ==========================================================================
  // Directed retirement helpers
  // ==========================================================================
  function automatic bit [1:0] cur_gen(int pc, int seq);
    return txn[pc][seq % RING].gen;
  endfunction

  task automatic wait_resolved(input int pc, input int bank, input bit [14:0] orig, input int limit, input string what);
    int n;
    n = 0;
    while (row_pending(pc, bank, orig) && n < limit) begin
      tick(1);
      n++;
    end
    if (row_pending(pc, bank, orig))
      fail($sformatf("%s: retirement of pc %0d bank %0d row %0h not resolved", what, pc, bank, orig));
  endtask

  // One read that returns poison, a write queued behind it that shows the redirect
  task automatic retire_once(input int pc, input int bank, input bit [14:0] orig, input string what);
    int r;
    int w;
    longint x;
    r = dpush(pc, 1'b0, bank, orig, 1, cyc + 1);
    wait_cmds(pc, r, 1, 300, what);
    x = cyc + 3;
    void'(release_status(pc, r, 1'b1, 1'b0, x));
    w = dpush(pc, 1'b1, bank, orig, 2, x + 2);
    wait_done(pc, w, 600, what);
    wait_done(pc, r, 600, what);
    wait_resolved(pc, bank, orig, 600, what);
  endtask

  task automatic wait_until_done_releasing(input int pc, input int seq, input int limit, input string what);
    int n;
    n = 0;
    while (!tx_done(pc, seq) && n < limit) begin
      release_all(pc);
      tick(1);
      n++;
    end
    if (!tx_done(pc, seq))
      fail($sformatf("%s: pc %0d seq %0d not complete", what, pc, seq));
  endtask

  // ==========================================================================
  // Directed retirement cases, one pseudo-channel each
  // ==========================================================================
  // Request to the retiring row at offset k from the poisoned status
  task automatic sweep_one(input int pc, input int k);
    int r1;
    int w;
    int q;
    longint x;
    int bank;
    bit [14:0] orig;
    bank = (k + 3) % 16;
    orig = 15'h0200 + 15'(k + 3);
    r1 = dpush(pc, 1'b0, bank, orig, 1, cyc + 1);
    wait_cmds(pc, r1, 1, 300, "sweep");
    x = cyc + 8;
    void'(release_status(pc, r1, 1'b1, 1'b0, x));
    if (k <= 1) begin
      q = dpush(pc, k[0], bank, orig, 3, x + k);
      w = dpush(pc, 1'b1, bank, orig, 2, x + 2);
    end else begin
      w = dpush(pc, 1'b1, bank, orig, 2, x + 1);
      q = dpush(pc, k[0], bank, orig, 3, x + k);
    end
    tick(40);
    wait_until_done_releasing(pc, w, 600, "sweep");
    wait_until_done_releasing(pc, q, 600, "sweep");
    wait_done(pc, r1, 600, "sweep");
  endtask

  // Second poisoned status j cycles after the first, on a fresh row and then on its spare
  task automatic match_one(input int pc, input int j);
    int r1;
    int r2;
    int w;
    longint x;
    int bank;
    bit [14:0] orig;
    bank = j % 16;
    orig = 15'h0300 + 15'(j);
    for (int pass = 0; pass < 2; pass++) begin
      r1 = dpush(pc, 1'b0, bank, orig, 1, cyc + 1);
      r2 = dpush(pc, 1'b0, bank, orig, 2, cyc + 2);
      wait_cmds(pc, r1, 1, 300, "match cycle");
      wait_cmds(pc, r2, 1, 300, "match cycle");
      x = cyc + 4;
      void'(release_status(pc, r1, 1'b1, 1'b0, x));
      void'(release_status(pc, r2, 1'b1, 1'b0, x + j));
      w = dpush(pc, 1'b1, bank, orig, 3, x + 2);
      tick(j + 30);
      wait_until_done_releasing(pc, w, 600, "match cycle");
      wait_done(pc, r1, 600, "match cycle");
      wait_until_done_releasing(pc, r2, 600, "match cycle");
      wait_resolved(pc, bank, orig, 600, "match cycle");
    end
  endtask

  // Writes at every stage of a stalled egress across a retirement
  task automatic stall_one(input int pc, input int u);
    int r1;
    int r2;
    int ws [$];
    longint x;
    int bank;
    bit [14:0] orig;
    bank = 3;
    orig = 15'h0500 + 15'(u);
    r1 = dpush(pc, 1'b0, bank, orig, 1, cyc + 1);
    wait_cmds(pc, r1, 1, 300, "stalled egress");
    cmd_ready_force_low[pc] = 1'b1;
    x = cyc + 2;
    for (int i = 0; i < 5; i++)
      ws.push_back(dpush(pc, 1'b1, bank, orig, 8 + i, x + i));
    void'(release_status(pc, r1, 1'b1, 1'b0, x + 2 + u));
    tick(140);
    cmd_ready_force_low[pc] = 1'b0;
    foreach (ws[i])
      wait_done(pc, ws[i], 600, "stalled egress");
    wait_done(pc, r1, 600, "stalled egress");
    r2 = dpush(pc, 1'b0, bank, orig, 9, cyc + 1);
    wait_until_done_releasing(pc, r2, 600, "stalled egress");
  endtask

  // Reissue answered before the original, then spares that fail with reads outstanding
  task automatic reissue_case(input int pc);
    int r1;
    int r2;
    int r3;
    int w;
    int rs [$];
    longint x;
    int bank;
    bit [14:0] orig;
    bank = 7;
    orig = 15'h0600;
    r1 = dpush(pc, 1'b0, bank, orig, 1, cyc + 1);
    r2 = dpush(pc, 1'b0, bank, orig, 2, cyc + 2);
    wait_cmds(pc, r2, 1, 300, "early reissue answer");
    x = cyc + 4;
    void'(release_status(pc, r1, 1'b1, 1'b0, x));
    w = dpush(pc, 1'b1, bank, orig, 3, x + 2);
    wait_cmds(pc, r2, 2, 300, "early reissue answer");
    void'(release_gen(pc, r2, cur_gen(pc, r2), 1'b0, cyc + 3));
    tick(40);
    void'(release_gen(pc, r2, cur_gen(pc, r2) - 2'd1, 1'b1, cyc + 3));
    wait_done(pc, r2, 300, "early reissue answer");
    wait_done(pc, w, 300, "early reissue answer");

    for (int i = 0; i < 4; i++)
      rs.push_back(dpush(pc, 1'b0, bank, orig, 4 + i, cyc + 1 + i));
    foreach (rs[i])
      wait_cmds(pc, rs[i], 1, 300, "spare failure");
    x = cyc + 4;
    void'(release_status(pc, rs[0], 1'b1, 1'b0, x));
    for (int i = 1; i < 4; i++)
      wait_cmds(pc, rs[i], 2, 300, "spare failure");

    // rs[1] answers its reissue with poison while rs[2] and rs[3] still owe a status
    x = cyc + 3;
    void'(release_gen(pc, rs[1], cur_gen(pc, rs[1]), 1'b1, x));
    r3 = dpush(pc, 1'b1, bank, orig, 12, x + 30);
    tick(60);
    if (tx_ncmd(pc, rs[2]) > 2 || tx_ncmd(pc, rs[3]) > 2)
      fail("spare failure: read reissued again while a status was still owed");
    void'(release_gen(pc, rs[2], cur_gen(pc, rs[2]) - 2'd1, 1'b0, cyc + 2));
    void'(release_gen(pc, rs[3], cur_gen(pc, rs[3]) - 2'd1, 1'b1, cyc + 9));
    tick(40);
    wait_until_done_releasing(pc, rs[2], 800, "spare failure");
    wait_until_done_releasing(pc, rs[3], 800, "spare failure");
    wait_until_done_releasing(pc, rs[1], 800, "spare failure");
    wait_done(pc, r3, 800, "spare failure");
  endtask

  // ==========================================================================
  // Test: request sweep across a broadcast, statuses in the match cycle,
  // stalled egress, early answers to reissues, replay order, uplink turns
  // ==========================================================================
  task automatic test_retire_a();
    set_mode_all(MODE_DIRECTED);
    sts_hold_all = 1'b1;

    // Offsets are staggered so that the events do not queue at the stack
    for (int k = -3; k <= 24; k++) begin
      automatic int kk = k;
      forks_active++;
      fork
        begin
          tick(5 * (kk + 3));
          sweep_one(kk + 3, kk);
          forks_active--;
        end
      join_none
    end
    wait (forks_active == 0);

    for (int j = 1; j <= 18; j++) begin
      automatic int jj = j;
      forks_active++;
      fork
        begin
          tick(5 * jj);
          match_one(jj - 1, jj);
          forks_active--;
        end
      join_none
    end
    for (int u = 0; u <= 6; u++) begin
      automatic int uu = u;
      forks_active++;
      fork
        begin
          tick(3 * uu + 2);
          stall_one(20 + uu, uu);
          forks_active--;
        end
      join_none
    end
    forks_active++;
    fork
      begin
        reissue_case(28);
        forks_active--;
      end
    join_none
    wait (forks_active == 0);
    sts_hold_all = 1'b0;
    drain(3000, "retire_a");
    check_events("retire_a", 2);
    check_remap_channel(14, "retire_a", 1);
    check_free_mask(28 * 16 + 7, "retire_a");
    check_errmap(28 * 32 + 7 * 2 + 1, "retire_a");

    // On fresh tables, the uplink's turns in every group
    $display("retire_a: uplink turns from cycle %0d", cyc);
    sts_hold_all = 1'b1;
    core_reset_enable("retire_a");
    for (int g = 0; g < NUM_GROUPS; g++) begin
      automatic int gg = g;
      forks_active++;
      fork
        begin
          tick(1 + 2 * gg);
          uplink_turns(gg);
          forks_active--;
        end
      join_none
    end
    wait (forks_active == 0);
    sts_hold_all = 1'b0;
    drain(3000, "retire_a");
    check_events("retire_a", 0);
  endtask

  // Poisoned reads of some pseudo-channels of a group, their statuses taken in one cycle, each
  // with a write to its row queued behind it. Each write goes to its spare when the broadcast
  // of its row arrives, and the broadcasts of one group follow the order in which its uplink
  // sent the events, so the cycles in which the writes are presented give that order. The
  // first pseudo-channel reads the same row every time, which fails its spare again and keeps
  // it to one slot. A pseudo-channel named as behind poisons a row of another bank a cycle
  // earlier, so that its row of the burst is the second that it holds.
  task automatic uplink_burst(input int group, input int locals [$], input int behind, input bit [14:0] row,
                              output longint presented [$]);
    string     what;
    int        pc     [$];
    int        banks  [$];
    bit [14:0] rows   [$];
    int        reads  [$];
    int        writes [$];
    int        i;
    longint    x;
    what = $sformatf("uplink turn of group %0d", group);
    presented.delete();
    foreach (locals[k]) begin
      pc.push_back(group * PC_PER_GROUP + locals[k]);
      banks.push_back(9);
      rows.push_back((k == 0) ? 15'h0A00 : row);
    end
    if (behind >= 0) begin
      pc.push_back(group * PC_PER_GROUP + behind);
      banks.push_back(10);
      rows.push_back(row);
    end
    foreach (pc[k])
      reads.push_back(dpush(pc[k], 1'b0, banks[k], rows[k], 1, cyc + 1));
    foreach (pc[k])
      wait_cmds(pc[k], reads[k], 1, 300, what);
    x = cyc + 4;
    foreach (pc[k]) begin
      void'(release_status(pc[k], reads[k], 1'b1, 1'b0, (k == locals.size()) ? x - 1 : x));
      writes.push_back(dpush(pc[k], 1'b1, banks[k], rows[k], 2, x + 2));
    end
    foreach (pc[k]) begin
      wait_done(pc[k], writes[k], 600, what);
      wait_done(pc[k], reads[k], 600, what);
      wait_resolved(pc[k], banks[k], rows[k], 600, what);
      i = writes[k] % RING;
      if (txn[pc[k]][reads[k] % RING].sts_cur_cyc != ((k == locals.size()) ? x - 1 : x))
        fail($sformatf("bench: %s, status of pc %0d taken in cycle %0d, not as placed", what, pc[k],
                       txn[pc[k]][reads[k] % RING].sts_cur_cyc));
      if (txn[pc[k]][i].seq != writes[k] || txn[pc[k]][i].cmd_row < SPARE_BASE)
        fail($sformatf("%s: write of pc %0d not sent to a spare", what, pc[k]));
      if (k < locals.size())
        presented.push_back(txn[pc[k]][i].cmd_pres_cyc);
    end
    tick(20);
  endtask

  // The uplink takes the hold rows with an unsent event round robin. A burst of local
  // pseudo-channel 0 and a pseudo-channel a leaves the turn after the row of a, because 0
  // takes the straight path, which does not move the turn. A burst of 0, b and c then shows
  // which of the rows of b and c follows that of a. The same is done from the row of b.
  // Whatever the order of the rows in the turn, the row of b follows that of a before the row
  // of c exactly when the row of c follows that of b before the row of a. This takes a
  // pseudo-channel to enter the same hold row each time that it meets the same rows in use.
  task automatic uplink_triple(input int group, input int a, input int b, input int c, input int behind,
                               input bit [14:0] row);
    longint set_cycles [$];
    longint from_a     [$];
    longint from_b     [$];
    bit     b_after_a;
    bit     c_after_b;
    uplink_burst(group, '{0, a}, -1, row, set_cycles);
    uplink_burst(group, '{0, b, c}, behind, row + 15'h0010, from_a);
    uplink_burst(group, '{0, b}, -1, row + 15'h0020, set_cycles);
    uplink_burst(group, '{0, a, c}, behind, row + 15'h0030, from_b);
    if (from_a.size() != 3 || from_b.size() != 3)
      return;
    if (from_a[1] == from_a[2] || from_b[1] == from_b[2])
      fail($sformatf("uplink turn of group %0d: two writes presented in one cycle", group));
    b_after_a = from_a[1] < from_a[2];
    c_after_b = from_b[2] < from_b[1];
    $display("uplink turn of group %0d: after the row of %0d that of %0d goes first, after the row of %0d that of %0d",
             group, a, b_after_a ? b : c, b, c_after_b ? c : a);
    if (b_after_a != c_after_b)
      fail($sformatf("uplink turn of group %0d: after the row of %0d the row of %0d goes first, after the row of %0d the row of %0d, which no round robin gives",
                     group, a, b_after_a ? b : c, b, c_after_b ? c : a));
  endtask

  // Rows of three channels, and then with the second row that a pseudo-channel holds
  task automatic uplink_turns(input int group);
    uplink_triple(group, 5, 3, 6, -1, 15'h0A10);
    uplink_triple(group, 6, 2, 5, 5, 15'h0A50);
  endtask

  // ==========================================================================
  // Test: event burst, full hold, full channel, restored remap, full bank
  // ==========================================================================
  task automatic full_channel_case(input int pc);
    int rr [$];
    int q;
    longint x;
    for (int i = 0; slots_used[pc / 2] < TABLE_SLOTS; i++)
      retire_once(pc, 9, 15'h0900 + 15'(i), "full channel");
    retire_once(pc, 9, 15'h0905, "full channel spare failure");

    // A late second poison on a row whose spare just failed
    rr.push_back(dpush(pc, 1'b0, 9, 15'h0907, 1, cyc + 1));
    rr.push_back(dpush(pc, 1'b0, 9, 15'h0907, 2, cyc + 2));
    wait_cmds(pc, rr[1], 1, 300, "late poison");
    x = cyc + 4;
    void'(release_status(pc, rr[0], 1'b1, 1'b0, x));
    void'(release_status(pc, rr[1], 1'b1, 1'b0, x + 40));
    q = dpush(pc, 1'b1, 9, 15'h0907, 3, x + 2);
    tick(60);
    wait_until_done_releasing(pc, q, 600, "late poison");
    wait_until_done_releasing(pc, rr[1], 600, "late poison");
    if (refusal_cnt != 0)
      fail("full channel: refusal before the channel was full");

    // A new row in the same channel is refused and keeps its own row
    retire_once(pc + 1, 2, 15'h0A00, "channel refusal");
    q = dpush(pc + 1, 1'b1, 2, 15'h0A00, 4, cyc + 1);
    wait_done(pc + 1, q, 600, "channel refusal");
  endtask

  task automatic full_bank_case(input int pc);
    int q;
    for (int i = 0; i < 33; i++)
      retire_once(pc, 15, 15'h0777, "full bank");
    q = dpush(pc, 1'b0, 15, 15'h0777, 5, cyc + 1);
    wait_until_done_releasing(pc, q, 600, "full bank");
  endtask

  // Restored in discard mode before traffic is enabled
  task automatic restore_remap(input int pc);
    bit [63:0] word;
    word = '0;
    word[RMP_VALID] = 1'b1;
    word[RMP_PC] = pc[0];
    word[RMP_BANK_LSB +: 4] = 4'd2;
    word[RMP_ORIG_LSB +: 15] = 15'h0555;
    word[RMP_SPARE_LSB +: 5] = 5'd0;
    word[RMP_USED_LSB +: 8] = 8'd1;
    table_write(TABLE_REMAP, (pc / 2) * 16 + 3, word);
  endtask

  task automatic restore_case(input int pc);
    int q;
    q = dpush(pc, 1'b1, 2, 15'h0555, 1, cyc + 1);
    wait_done(pc, q, 600, "restore");
    retire_once(pc, 2, 15'h0666, "restore");
    retire_once(pc, 2, 15'h0555, "restore");
  endtask

  task automatic hold_case(input int pc0);
    int rr [$];
    int q;
    longint x;
    for (int i = 0; i < 6; i++)
      rr.push_back(dpush(pc0 + i / 3, 1'b0, i % 3, 15'h0800, 1, cyc + 1));
    for (int i = 0; i < 6; i++)
      wait_cmds(pc0 + i / 3, rr[i], 1, 300, "full hold");
    x = cyc + 4;
    for (int i = 0; i < 6; i++)
      void'(release_status(pc0 + i / 3, rr[i], 1'b1, 1'b0, x));
    for (int i = 0; i < 6; i++)
      q = dpush(pc0 + i / 3, 1'b1, i % 3, 15'h0800, 2, x + 2);
    for (int i = 0; i < 6; i++) begin
      wait_done(pc0 + i / 3, rr[i], 1500, "full hold");
      wait_resolved(pc0 + i / 3, i % 3, 15'h0800, 1500, "full hold");
    end
  endtask

  task automatic test_retire_b();
    int r [NUM_PC];
    int w [NUM_PC];
    longint x;
    set_mode_all(MODE_DIRECTED);
    sts_hold_all = 1'b1;
    apb_wr(REG_IRQ_ENABLE, 32'h1);
    restore_remap(9);
    apb_wr(REG_CTRL, 32'h1);

    // Events from every pseudo-channel in one cycle, twice
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < NUM_PC; p++)
        r[p] = dpush(p, 1'b0, 5, 15'h0700, 1, cyc + 1);
      for (int p = 0; p < NUM_PC; p++)
        wait_cmds(p, r[p], 1, 300, "burst");
      x = cyc + 4;
      for (int p = 0; p < NUM_PC; p++) begin
        void'(release_status(p, r[p], 1'b1, 1'b0, x));
        w[p] = dpush(p, 1'b1, 5, 15'h0700, 2, x + 2);
      end
      for (int p = 0; p < NUM_PC; p++) begin
        wait_done(p, w[p], 1500, "burst");
        wait_done(p, r[p], 1500, "burst");
        wait_resolved(p, 5, 15'h0700, 1500, "burst");
      end
    end

    fork
      hold_case(16);
      full_channel_case(18);
      full_bank_case(30);
      restore_case(9);
      retire_once(24, 3, 15'h0A0A, "fresh row after retirements in its channel");
    join
    sts_hold_all = 1'b0;
    drain(3000, "retire_b");
    if (ras_irq !== 1'b1)
      fail("retire_b: ras_irq low after refusals with the refusal interrupt enabled");
    check_events("retire_b", 2);
    check_remap_channel(9, "retire_b", 5);
    check_free_mask(30 * 16 + 15, "retire_b");
    check_free_mask(9 * 16 + 2, "retire_b");
    check_errmap(30 * 32 + 15 * 2 + 1, "retire_b");
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================
  // Core reset while an APB write to CTRL is in flight, the reset starting k APB cycles into it
  task automatic core_reset_during_access(input int k);
    bit [31:0] data;
    bit err;
    bit aborted;
    bit ok_after;
    en_state = 1;
    fork
      begin
        apb_xfer(1'b1, REG_CTRL, 32'h1, 4'hF, data, err, aborted);
        if (aborted)
          fail($sformatf("core reset at APB cycle %0d: access not answered", k));
      end
      begin
        repeat (k) @(posedge apb_clk);
        #(2111.0);
        core_rst_n = 1'b0;
      end
    join
    en_state = 0;
    wait (!core_rst_n);
    tick(24);
    #(313.0);
    core_rst_n = 1'b1;

    // First APB cycle after the reset ends
    apb_xfer(1'b1, REG_TABLE_INDEX, 32'h3C5, 4'hF, data, err, aborted);
    ok_after = !err && !aborted;
    apb_expect(REG_CTRL, 32'h0, 32'h1, $sformatf("CTRL after a core reset %0d APB cycles into its write", k));
    apb_rd(REG_TABLE_INDEX, data);
    if (ok_after && data[9:0] != 10'h3C5)
      fail($sformatf("core reset %0d: write in the first cycle after reset answered without PSLVERR but not performed (%03h)", k, data[9:0]));
    if (!ok_after && data[9:0] == 10'h3C5)
      fail($sformatf("core reset %0d: write answered with PSLVERR was performed", k));
  endtask

  // APB reset while an APB write is in flight, then an access in its first cycle after
  task automatic apb_reset_during_access(input int k);
    bit [31:0] data;
    bit err;
    bit aborted;
    fork
      begin
        apb_xfer(1'b1, REG_TABLE_INDEX, 32'h100 + 32'(k), 4'hF, data, err, aborted);
      end
      begin
        repeat (k) @(posedge apb_clk);
        #(1777.0);
        apb_rst_n = 1'b0;
      end
    join
    wait (!apb_rst_n);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    repeat (3) @(posedge apb_clk);
    #(2222.0);
    apb_rst_n = 1'b1;
    irq_remap_seen   = 1'b0;
    irq_refusal_seen = 1'b0;
    apb_xfer(1'b1, REG_TABLE_INDEX, 32'h200 + 32'(k), 4'hF, data, err, aborted);
    if (err || aborted)
      fail($sformatf("APB reset %0d: access in the first cycle after the reset failed", k));
    repeat (6) @(posedge apb_clk);
    apb_expect(REG_TABLE_INDEX, 32'h200 + 32'(k), 32'h3FF, $sformatf("TABLE_INDEX after APB reset %0d", k));
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================
  task automatic test_reset_core();
    bit [63:0] word;
    bit [63:0] back;
    bit [31:0] data;
    bit err;
    bit aborted;
    int tally;
    int q;
    int ch;

    // Core reset in mid-traffic with statuses owed, registers away from their reset values
    setup_random(1);
    ue_pct = 10;
    tick(240);
    ue_pct = 0;
    table_read(TABLE_EVENT_LOG, 1, word);
    apb_wr(REG_TABLE_WDATA_LO, 32'hC0DE_0001);
    apb_wr(REG_TABLE_WDATA_HI, 32'h0000_8001);
    apb_wr(REG_TABLE_INDEX, 32'd200);
    apb_wr(REG_TABLE_CMD, 32'(TABLE_EVENT_LOG) | 32'h100);
    apb_wr(REG_TABLE_CMD, 32'(TABLE_EVENT_LOG));
    apb_expect(REG_TABLE_RDATA_LO, 32'hC0DE_0001, 32'hFFFF_FFFF, "event-log word written over APB");
    apb_expect(REG_TABLE_RDATA_HI, 32'h0000_8001, 32'hFFFF_FFFF, "event-log word written over APB");
    sts_hold_all = 1'b1;
    tick(40);
    $display("reset_core: %0d remaps, %0d refusals, %0d repeats before the reset", remap_cnt, refusal_cnt, repeat_cnt);
    core_rst_n = 1'b0;
    tick(10);
    apb_xfer(1'b0, REG_STATUS, 32'h0, 4'h0, data, err, aborted);
    if (!err)
      fail("reset_core: STATUS read during core reset answered without PSLVERR");
    apb_xfer(1'b1, REG_CTRL, 32'h1, 4'hF, data, err, aborted);
    if (!err)
      fail("reset_core: CTRL write during core reset answered without PSLVERR");
    tick(5);
    #(377.0);
    core_rst_n = 1'b1;
    en_state = 0;
    apb_xfer(1'b0, REG_STATUS, 32'h0, 4'h0, data, err, aborted);
    if (!err && data[1] != 1'b1)
      fail("reset_core: STATUS in the first cycle after reset shows no discard mode");
    sts_hold_all = 1'b0;
    set_mode_all(MODE_IDLE);
    for (int p = 0; p < NUM_PC; p++)
      release_all(p);
    wait_init("reset_core");
    for (int p = 0; p < NUM_PC; p++)
      if (sq[p].size() != 0 || sts_valid[p])
        fail($sformatf("reset_core: pc %0d statuses owed from before the reset not taken in discard mode", p));
    apb_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after core reset");
    apb_expect(REG_REMAP_COUNT, 32'h0, 32'hFFFF_FFFF, "REMAP_COUNT after core reset");
    apb_expect(REG_EVENT_LOG_PTR, 32'h0, 32'hFFFF_FFFF, "EVENT_LOG_PTR after core reset");
    apb_expect(REG_TABLE_INDEX, 32'h0, 32'hFFFF_FFFF, "TABLE_INDEX after core reset");
    apb_expect(REG_TABLE_WDATA_LO, 32'h0, 32'hFFFF_FFFF, "TABLE_WDATA_LO after core reset");
    apb_expect(REG_TABLE_WDATA_HI, 32'h0, 32'hFFFF_FFFF, "TABLE_WDATA_HI after core reset");
    apb_expect(REG_TABLE_RDATA_LO, 32'h0, 32'hFFFF_FFFF, "TABLE_RDATA_LO after core reset");
    apb_expect(REG_TABLE_RDATA_HI, 32'h0, 32'hFFFF_FFFF, "TABLE_RDATA_HI after core reset");
    ch = 6;
    apb_expect(REG_UE_COUNT + 12'(4 * ch), 32'h0, 32'hFFFF_FFFF, "UE_COUNT after core reset");
    apb_expect(REG_CE_COUNT + 12'(4 * ch), 32'h0, 32'hFFFF_FFFF, "CE_COUNT after core reset");
    table_read(TABLE_EVENT_LOG, 200, word);
    if (word != '0)
      fail($sformatf("reset_core: event-log word 200 reads %h after the initialization", word));
    apb_wr(REG_CTRL, 32'h1);
    apb_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after enable");
    $display("reset_core: enabled again at cycle %0d", cyc);
    setup_random(1);
    ue_pct = 10;
    tick(150);
    ue_pct = 0;

    // Clearing the enable lets outstanding reads complete
    sts_delay_min = 40;
    sts_delay_max = 80;
    tick(40);
    apb_wr(REG_CTRL, 32'h0);
    set_mode_all(MODE_IDLE);
    tally = 0;
    for (int p = 0; p < NUM_PC; p++)
      tally += next_acc[p] - next_cpl[p];
    if (tally == 0)
      fail("reset_core: nothing outstanding when traffic was disabled");
    for (int p = 0; p < NUM_PC; p++)
      release_all(p);
    for (int n = 0; !outstanding_done(); n++) begin
      tick(1);
      if (n > 1500) begin
        fail("reset_core: reads outstanding when traffic was disabled did not complete");
        break;
      end
    end
    $display("reset_core: drained at cycle %0d", cyc);
    check_events("reset_core", 0);
    check_counts("reset_core", ch);

    // Core reset at every phase of an APB access, and an access right after it
    $display("reset_core: reset sweep from cycle %0d", cyc);
    foreach (reset_phases[i])
      core_reset_during_access(reset_phases[i]);
    wait_init("reset sweep");
    $display("reset_core: initialized at cycle %0d", cyc);
    apb_wr(REG_CTRL, 32'h1);
    set_mode_all(MODE_DIRECTED);
    q = dpush(3, 1'b0, 1, 15'h0123, 1, cyc + 1);
    wait_done(3, q, 300, "after reset sweep");
    drain(1000, "reset_core");
  endtask

  // ==========================================================================
  // Test: APB reset alone
  // ==========================================================================
  task automatic test_reset_apb();
    bit [63:0] word;
    bit [63:0] back;
    int tally;
    int q;
    int bank_index;

    // Case S2: a row retired to spare 0, whose spare then fails, so that it moves to spare 1
    set_mode_all(MODE_DIRECTED);
    sts_hold_all = 1'b1;
    retire_once(20, 11, 15'h0C0C, "S2 retirement");
    retire_once(20, 11, 15'h0C0C, "S2 spare failure");
    sts_hold_all = 1'b0;
    if (rows[row_key(20, 11, 15'h0C0C)].cur != SPARE_BASE + 15'd1)
      fail($sformatf("S2: row on %0h before the reset, expected spare 1", rows[row_key(20, 11, 15'h0C0C)].cur));

    apb_wr(REG_IRQ_ENABLE, 32'h3);
    setup_random(0);
    mode[20] = MODE_IDLE;
    ue_pct = 10;
    tick(300);
    ue_pct = 0;
    tick(100);

    // APB reset in mid-traffic: completions keep coming
    tally = 0;
    for (int p = 0; p < NUM_PC; p++)
      tally += cpl_count[p];
    #(1111.0);
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    if (ras_irq !== 1'b0)
      fail("reset_apb: ras_irq high during APB reset");
    #(3333.0);
    apb_rst_n = 1'b1;
    irq_remap_seen   = 1'b0;
    irq_refusal_seen = 1'b0;
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after APB reset");
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after APB reset");
    apb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after APB reset");
    for (int p = 0; p < NUM_PC; p++)
      tally -= cpl_count[p];
    if (tally >= 0)
      fail("reset_apb: no completions during and after the APB reset");

    // APB reset at every phase of an access
    foreach (reset_phases[i])
      apb_reset_during_access(reset_phases[i]);
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after APB resets");
    apb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after APB resets");
    drain(6000, "reset_apb");
    check_events("reset_apb", 1);

    // APB reset during initialization, then a table write must be performed
    core_reset_pulse(20);
    repeat (3) @(posedge apb_clk);
    #(1500.0);
    apb_rst_n = 1'b0;
    repeat (2) @(posedge apb_clk);
    #(1500.0);
    apb_rst_n = 1'b1;

    // S2 restore as the first write after the APB reset: the remap entry, then the free mask read,
    // modified and written. The remap write waits for the initialization and is performed.
    bank_index = 20 * 16 + 11;
    word = '0;
    word[RMP_VALID] = 1'b1;
    word[RMP_PC] = 1'b0;
    word[RMP_BANK_LSB +: 4] = 4'd11;
    word[RMP_ORIG_LSB +: 15] = 15'h0C0C;
    word[RMP_SPARE_LSB +: 5] = 5'd1;
    word[RMP_USED_LSB +: 8] = 8'd2;
    table_write(TABLE_REMAP, 10 * 16 + 15, word);
    table_read_lo(TABLE_FREE_MASK, bank_index, back);
    if (back[31:0] != 32'h2)
      fail($sformatf("S2: free mask after the remap restore reads %08h, expected 00000002", back[31:0]));
    table_write(TABLE_FREE_MASK, bank_index, {32'h0, back[31:0] | 32'h1});
    wait_init("APB reset during initialization");
    apb_wr(REG_CTRL, 32'h1);

    // The restored row goes to spare 1, and a new failure in its bank takes spare 2
    set_mode_all(MODE_DIRECTED);
    sts_hold_all = 1'b1;
    q = dpush(20, 1'b1, 11, 15'h0C0C, 5, cyc + 1);
    wait_done(20, q, 300, "S2 restored row");
    retire_once(20, 11, 15'h0D0D, "S2 failure after restore");
    if (rows[row_key(20, 11, 15'h0D0D)].cur != SPARE_BASE + 15'd2)
      fail($sformatf("S2: new row of the restored bank on %0h, expected spare 2", rows[row_key(20, 11, 15'h0D0D)].cur));
    sts_hold_all = 1'b0;
    drain(1000, "reset_apb");
    check_free_mask(bank_index, "S2");
    table_read_lo(TABLE_REMAP, 10 * 16 + 15, back);
    if (back[31:0] != word[31:0])
      fail($sformatf("S2: restored remap slot reads %h, written %h", back[31:0], word[31:0]));
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================
  task automatic test_registers();
    bit [31:0] data;
    bit [63:0] word;
    bit err;
    bit aborted;
    int q;
    int r [$];
    longint x;
    bit [11:0] unmapped [$];

    // Reset values, traffic still disabled
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    apb_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    apb_expect(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS after initialization");
    apb_expect(REG_TABLE_CMD, 32'h0, 32'hFFFF_FFFF, "TABLE_CMD read");

    // Identification and APB-domain registers, no wait state
    apb_rd(REG_ID, data);
    if (data != RAS_ID_VALUE)
      fail($sformatf("ID reads %08h", data));
    if (apb_last_waits != 0)
      fail($sformatf("ID read took %0d wait states", apb_last_waits));
    apb_wr(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE");
    if (apb_last_waits != 0)
      fail("IRQ_ENABLE read took wait states");
    apb_wr(REG_IRQ_ENABLE, 32'hFFFF_FFFC);
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE");
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS at rest");
    if (apb_last_waits != 0)
      fail("IRQ_STATUS read took wait states");

    // Remap writes in discard mode
    word = '0;
    word[RMP_PC] = 1'b1;
    word[RMP_BANK_LSB +: 4] = 4'd6;
    word[RMP_ORIG_LSB +: 15] = 15'h0abc;
    word[RMP_SPARE_LSB +: 5] = 5'd3;
    table_write(TABLE_REMAP, 7 * 16 + 9, word);
    table_read_lo(TABLE_REMAP, 7 * 16 + 9, word);
    if (word[31:0] != '0)
      fail($sformatf("remap write with valid 0 was not ignored: %h", word));
    word = '0;
    word[RMP_VALID] = 1'b1;
    word[RMP_PC] = 1'b1;
    word[RMP_BANK_LSB +: 4] = 4'd6;
    word[RMP_ORIG_LSB +: 15] = 15'h0abc;
    word[RMP_SPARE_LSB +: 5] = 5'd3;
    word[RMP_USED_LSB +: 8] = 8'd130;
    table_write(TABLE_REMAP, 7 * 16 + 9, word);
    begin
      bit [63:0] back;
      table_read(TABLE_REMAP, 7 * 16 + 9, back);
      if (back != {30'h0, word[33:0]})
        fail($sformatf("remap slot written over APB reads back %h, expected %h", back, word));
    end
    check_free_mask(15 * 16 + 6, "remap write");
    check_errmap(15 * 32 + 6 * 2, "remap write");
    apb_wr(REG_CTRL, 32'h1);

    // Core-domain registers
    apb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL");
    apb_expect(REG_STATUS, 32'h1, 32'h3, "STATUS");
    apb_wr(REG_TABLE_INDEX, 32'hFFFF_FD55);
    apb_expect(REG_TABLE_INDEX, 32'h155, 32'hFFFF_FFFF, "TABLE_INDEX");
    apb_wr(REG_TABLE_WDATA_LO, 32'hA5C3_0F96);
    apb_wr(REG_TABLE_WDATA_HI, 32'h5A3C_F069);
    apb_expect(REG_TABLE_WDATA_LO, 32'hA5C3_0F96, 32'hFFFF_FFFF, "TABLE_WDATA_LO");
    apb_expect(REG_TABLE_WDATA_HI, 32'h5A3C_F069, 32'hFFFF_FFFF, "TABLE_WDATA_HI");

    // Unmapped addresses
    unmapped = '{12'h00C, 12'h14C, 12'hFFC};
    foreach (unmapped[i]) begin
      if (i != 2) begin
        apb_xfer(1'b0, unmapped[i], 32'h0, 4'h0, data, err, aborted);
        if (!err || data != 32'h0)
          fail($sformatf("read of unmapped %03h: pslverr %0d data %08h", unmapped[i], err, data));
      end
      if (i != 0) begin
        apb_xfer(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, data, err, aborted);
        if (!err)
          fail($sformatf("write of unmapped %03h without PSLVERR", unmapped[i]));
      end
    end

    // Partial strobes change nothing
    apb_xfer(1'b1, REG_TABLE_INDEX, 32'h0AA, 4'h7, data, err, aborted);
    if (!err)
      fail("TABLE_INDEX write with pstrb 0111 without PSLVERR");
    apb_expect(REG_TABLE_INDEX, 32'h155, 32'h3FF, "TABLE_INDEX after a partial write");
    apb_xfer(1'b1, REG_IRQ_ENABLE, 32'h3, 4'h1, data, err, aborted);
    if (!err)
      fail("IRQ_ENABLE write with pstrb 0001 without PSLVERR");
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after a partial write");

    $display("registers: counters from cycle %0d", cyc);
    // Counters: a correctable status on every pseudo-channel, poison on three
    set_mode_all(MODE_DIRECTED);
    sts_hold_all = 1'b1;
    r.delete();
    for (int p = 0; p < NUM_PC; p++)
      r.push_back(dpush(p, 1'b0, 4, 15'h0040 + 15'(p), 1, cyc + 1));
    for (int p = 0; p < NUM_PC; p++)
      wait_cmds(p, r[p], 1, 300, "counters");
    for (int p = 0; p < NUM_PC; p++)
      void'(release_status(p, r[p], p % 11 == 3, 1'b1, cyc + 3 + p));
    for (int p = 0; p < NUM_PC; p++)
      q = dpush(p, 1'b1, 4, 15'h0040 + 15'(p), 2, cyc + 60);
    drain(2000, "counters");
    check_counters("counters");
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h3, "IRQ_STATUS after remaps");
    apb_wr(REG_IRQ_ENABLE, 32'h2);
    repeat (3) @(posedge apb_clk);
    if (ras_irq !== 1'b1)
      fail("ras_irq low with remap done enabled");
    apb_wr(REG_IRQ_STATUS, 32'h1);
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h3, "IRQ_STATUS after clearing the other bit");
    apb_wr(REG_IRQ_STATUS, 32'h2);
    irq_remap_seen = 1'b0;
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after clearing");
    repeat (3) @(posedge apb_clk);
    if (ras_irq !== 1'b0)
      fail("ras_irq high after IRQ_STATUS was cleared");
    apb_wr(REG_UE_COUNT + 12'h4, 32'h0);
    apb_wr(REG_CE_COUNT + 12'h8, 32'h1234);
    check_counts("counters after clearing", 1);
    check_counts("counters after clearing", 2);

    // Table access of every table
    $display("registers: tables from cycle %0d", cyc);
    check_log("registers", 1);
    table_write(TABLE_FREE_MASK, 300, 64'h0000_0000_F0F0_0001);
    check_free_mask(300, "free mask write");
    word = 64'h0123_4567_89AB_CDEF;
    table_write(TABLE_ERROR_MAP, 183, word);
    apb_expect(REG_TABLE_RDATA_LO, 32'hF0F0_0001, 32'hFFFF_FFFF, "TABLE_RDATA_LO after a table write");
    check_errmap(183, "error map write");

    // Test mode disables the macros, so a table write made in it changes nothing
    apb_wr(REG_TABLE_WDATA_LO, 32'h5555_AAAA);
    test_mode = 1'b1;
    apb_wr(REG_TABLE_CMD, 32'(TABLE_ERROR_MAP) | 32'h100);
    test_mode = 1'b0;
    check_errmap(183, "error map write in test mode");

    // Nor does a table read in test mode read the macro, so TABLE_RDATA takes the word that
    // the error map still holds from the read of word 183
    if (errmap[184] == errmap[183])
      fail("bench: error map words 183 and 184 are equal");
    apb_wr(REG_TABLE_INDEX, 32'd184);
    test_mode = 1'b1;
    apb_wr(REG_TABLE_CMD, 32'(TABLE_ERROR_MAP));
    test_mode = 1'b0;
    apb_expect(REG_TABLE_RDATA_LO, errmap[183][31:0], 32'hFFFF_FFFF, "error map read in test mode, TABLE_RDATA_LO");
    apb_expect(REG_TABLE_RDATA_HI, errmap[183][63:32], 32'hFFFF_FFFF, "error map read in test mode, TABLE_RDATA_HI");
    check_errmap(184, "error map read after test mode");
    q = dpush(15, 1'b1, 6, 15'h0abc, 3, cyc + 1);
    wait_done(15, q, 300, "remap write");
    q = dpush(15, 1'b0, 6, 15'h0abc, 3, cyc + 1);
    wait_until_done_releasing(15, q, 300, "remap write");

    // Stray status and format errors
    sts_hold_all = 1'b0;
    begin
      status_t s;
      s = '{default: 0};
      s.entry = 6'd7;
      s.decided = 1'b1;
      s.discard = 1'b1;
      s.due = cyc + 2;
      sq[31].push_back(s);
    end
    tick(30);
    if (sq[31].size() != 0 || sts_valid[31])
      fail("stray status not taken");

    // Stray statuses of every generation naming a queued read that is not issued yet
    cmd_ready_force_low[6] = 1'b1;
    r.delete();
    for (int i = 0; i < 16; i++)
      r.push_back(dpush(6, 1'b0, 7, 15'h0060 + 15'(i), 1, cyc + 1));
    tick(30);
    for (int g = 0; g < 4; g++) begin
      status_t s;
      s = '{default: 0};
      s.entry = (sch_cmd_data[6 * CMD_W + 58 +: 6] == 6'd7) ? 6'd8 : 6'd7;
      s.gen = 2'(g);
      s.decided = 1'b1;
      s.discard = 1'b1;
      s.due = cyc + 2 + g;
      sq[6].push_back(s);
    end
    tick(20);
    if (sq[6].size() != 0)
      fail("stray statuses of a queued read not taken");
    cmd_ready_force_low[6] = 1'b0;
    foreach (r[i])
      wait_done(6, r[i], 600, "stray status of a queued read");
    q = dpush(31, 1'b0, 2, SPARE_BASE + 15'd4, 1, cyc + 1);
    wait_done(31, q, 300, "format error");
    begin
      dreq_t d;
      d.data = make_req(1'b1, 4'd2, 15'h0011, 6'd1, 4'd1, 12'h777, 16'h0);
      d.data[REQ_W-1] = 1'b1;
      d.not_before = cyc + 1;
      dq[31].push_back(d);
      q = next_acc[31];
    end
    wait_done(31, q, 300, "format error");

    $display("registers: remap writes in traffic from cycle %0d", cyc);
    // Remap writes with traffic enabled, one of them while the event of its row is in flight
    sts_hold_all = 1'b1;
    q = dpush(14, 1'b0, 8, 15'h0C00, 1, cyc + 1);
    wait_cmds(14, q, 1, 300, "remap write in traffic");
    void'(release_status(14, q, 1'b1, 1'b0, cyc + 3));
    word = '0;
    word[RMP_VALID] = 1'b1;
    word[RMP_BANK_LSB +: 4] = 4'd8;
    word[RMP_ORIG_LSB +: 15] = 15'h0C00;
    word[RMP_SPARE_LSB +: 5] = 5'd7;
    word[RMP_USED_LSB +: 8] = 8'd1;
    remap_refused(7 * 16 + 12, word, 1'b1, "remap write in traffic");
    sts_hold_all = 1'b0;
    wait_until_done_releasing(14, q, 300, "remap write in traffic");
    wait_resolved(14, 8, 15'h0C00, 300, "remap write in traffic");
    word[RMP_VALID] = 1'b0;
    apb_wr(REG_TABLE_WDATA_LO, word[31:0]);
    remap_refused(7 * 16 + 12, word, 1'b0, "remap write with valid 0 in traffic");
    check_free_mask(14 * 16 + 8, "remap write in traffic");
    check_errmap(14 * 32 + 8 * 2, "remap write in traffic");
    apb_expect(REG_REMAP_COUNT, 32'(remap_cnt), 32'hFFFF, "REMAP_COUNT after remap writes in traffic");
    check_log("registers", evlog.size(), evlog.size() - 1);

    // Clearing traffic enable does not bring back discard mode
    drain(1000, "registers");
    apb_wr(REG_CTRL, 32'h0);
    apb_expect(REG_STATUS, 32'h1, 32'h3, "STATUS with traffic disabled after the first enable");
    word[RMP_VALID] = 1'b1;
    apb_wr(REG_TABLE_WDATA_LO, word[31:0]);
    remap_refused(7 * 16 + 12, word, 1'b0, "remap write with traffic disabled");
    apb_expect(REG_REMAP_COUNT, 32'(remap_cnt), 32'hFFFF, "registers REMAP_COUNT");
  endtask

  // A remap write outside discard mode completes with PSLVERR and changes nothing
  task automatic remap_refused(input int index, input bit [63:0] word, input bit load, input string what);
    bit [31:0] data;
    bit        err;
    bit        aborted;
    if (load) begin
      apb_wr(REG_TABLE_INDEX, 32'(index));
      apb_wr(REG_TABLE_WDATA_LO, word[31:0]);
    end
    apb_xfer(1'b1, REG_TABLE_CMD, 32'h100, 4'hF, data, err, aborted);
    if (!err || aborted)
      fail($sformatf("%s: remap write answered without PSLVERR", what));
    apb_wr(REG_TABLE_CMD, 32'(TABLE_REMAP));
    apb_rd(REG_TABLE_RDATA_LO, data);
    if (data != 32'h0)
      fail($sformatf("%s: remap slot %0d reads %h after a refused write", what, index, data));
  endtask

  // ==========================================================================
  // Test: every entry and every pseudo-channel
  // ==========================================================================
  // One payload macro edge in test mode, for the requests that every
  // pseudo-channel takes in one cycle
  task automatic test_mode_case(input int edge_kind);
    string  what;
    int     a [NUM_PC];
    int     b [NUM_PC];
    longint t;
    what = (edge_kind == 2) ? "payload read in test mode" : "payload write in test mode";
    for (int p = 0; p < NUM_PC; p++) begin
      a[p] = dpush(p, 1'b1, 2, 15'h0123 + 15'(p), 5, cyc + 1);
      a[p] = dpush(p, 1'b1, 3, 15'h0321 + 15'(p), 9, cyc + 2);
    end
    for (int p = 0; p < NUM_PC; p++)
      wait_done(p, a[p], 300, what);
    tick(16);
    t = cyc + 4;
    tm_hs_cyc    = -1;
    tm_drive_cyc = -1;
    tm_edge      = edge_kind;
    for (int p = 0; p < NUM_PC; p++) begin
      tm_armed[p] = 1'b1;
      b[p] = dpush(p, 1'b1, 4, 15'h0456 + 15'(p), 13, t);
    end
    tm_driving = 1'b1;
    for (int p = 0; p < NUM_PC; p++)
      wait_done(p, b[p], 300, what);
    tm_driving = 1'b0;
    test_mode  = 1'b0;
    tm_edge    = 0;
    for (int p = 0; p < NUM_PC; p++)
      if (tm_armed[p] || tm_cmd_check[p] || tm_cpl_check[p])
        fail($sformatf("%s: pc %0d request, command or completion not seen", what, p));
  endtask

  // Requests that fail the format check, so that every completion slot holds a known word
  task automatic fill_slots(input int count);
    dreq_t d;
    int    last [NUM_PC];
    for (int p = 0; p < NUM_PC; p++) begin
      for (int n = 0; n < count; n++) begin
        d.data = make_req(1'b0, 4'(n % 16), 15'(n), 6'(n % 64), 4'(n % 16), 12'(p * 128 + n), 16'h0);
        d.data[REQ_RSVD_LSB + n % (REQ_W - REQ_RSVD_LSB)] = 1'b1;
        d.not_before = cyc + 1;
        dq[p].push_back(d);
      end
      last[p] = next_acc[p] + count - 1;
    end
    for (int p = 0; p < NUM_PC; p++)
      wait_done(p, last[p], 600, "slot fill");
  endtask

  // Every entry of a full queue holds a read of its own row. The reads held in
  // entries first to last return poison, each one on a row that is not retired.
  task automatic entry_round(input int pc, input int first, input int last);
    string what;
    int    rd [QUEUE_DEPTH];
    int    wr [$];
    int    entry;
    bit    ue;
    bit [14:0] row;
    what = "entry round";
    for (int i = 0; i < QUEUE_DEPTH; i++)
      rd[i] = dpush(pc, 1'b0, i % 16, 15'h1000 + 15'(i * 37 + pc * 3), i, cyc + 1);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      wait_cmds(pc, rd[i], 1, 400, what);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry = txn[pc][rd[i] % RING].entry;
      ue    = entry >= first && entry <= last;
      row   = 15'h1000 + 15'(i * 37 + pc * 3);
      void'(release_status(pc, rd[i], ue, 1'b0, cyc + 2 + i));
      if (ue)
        wr.push_back(dpush(pc, 1'b1, i % 16, row, i, cyc + 4 + i));
    end
    for (int i = 0; i < QUEUE_DEPTH; i++)
      wait_done(pc, rd[i], 1500, what);
    foreach (wr[k])
      wait_done(pc, wr[k], 1500, what);
  endtask

  task automatic entry_rounds(input int first, input int last);
    for (int p = 0; p < NUM_PC; p++) begin
      automatic int pp = p;
      forks_active++;
      fork
        begin
          entry_round(pp, first, last);
          forks_active--;
        end
      join_none
    end
    wait (forks_active == 0);
  endtask

  // Many reads of one retired row when its spare fails, with another row queued beside them
  task automatic long_phase(input int pc);
    string what;
    int    key;
    int    bank;
    int    rd [$];
    int    other [$];
    int    w;
    longint x;
    bit [14:0] orig;
    what = "long reissue phase";
    key  = -1;
    foreach (rows[k])
      if ((k >> 19) == pc && rows[k].slotted && !rows[k].pend && key < 0)
        key = k;
    if (key < 0) begin
      fail($sformatf("bench: %s: pc %0d has no retired row", what, pc));
      return;
    end
    bank = (key >> 15) & 15;
    orig = key[14:0];
    for (int i = 0; i < 8; i++) begin
      rd.push_back(dpush(pc, 1'b0, bank, orig, i, cyc + 1));
      if (i < 5)
        other.push_back(dpush(pc, i[0], (bank + 1) % 16, 15'h0777, i, cyc + 1));
    end
    foreach (rd[i])
      wait_cmds(pc, rd[i], 1, 300, what);
    x = cyc + 3;
    void'(release_status(pc, rd[0], 1'b1, 1'b0, x));
    w = dpush(pc, 1'b1, bank, orig, 12, x + 2);
    for (int i = 1; i < rd.size(); i++)
      wait_cmds(pc, rd[i], 2, 300, what);
    foreach (rd[i])
      wait_until_done_releasing(pc, rd[i], 600, what);
    foreach (other[i])
      wait_until_done_releasing(pc, other[i], 600, what);
    wait_done(pc, w, 600, what);
  endtask

  // A new row in a full channel is refused and keeps its own row
  task automatic refusal_case(input int pc);
    string  what;
    int     r;
    int     w;
    longint x;
    bit [14:0] row;
    what = "refusal in a full channel";
    row  = 15'h3000 + 15'(pc * 5);
    r = dpush(pc, 1'b0, 14, row, 1, cyc + 1);
    wait_cmds(pc, r, 1, 300, what);
    x = cyc + 3;
    void'(release_status(pc, r, 1'b1, 1'b0, x));
    w = dpush(pc, 1'b1, 14, row, 2, x + 2);
    wait_done(pc, w, 600, what);
    wait_done(pc, r, 600, what);
  endtask

  // A second row of the pseudo-channel enters the hold in the cycle in which
  // the first one's hold row is released, with a write to it in entry 11
  // behind eleven reads. The write must reach the spare once its own row is
  // released.
  task automatic hold_reuse(input int pc, input int offset, input bit [14:0] row);
    string  what;
    int     filler [$];
    int     first;
    int     second;
    int     w;
    longint x;
    what = "hold row reused";
    for (int i = 0; i < 11; i++)
      filler.push_back(dpush(pc, 1'b0, 12, 15'h0650 + 15'(i), i, cyc + 1));
    first  = dpush(pc, 1'b0, 13, row, 1, cyc + 1);
    second = dpush(pc, 1'b0, 14, row + 15'h0100, 2, cyc + 1);
    foreach (filler[i])
      wait_cmds(pc, filler[i], 1, 300, what);
    wait_cmds(pc, first, 1, 300, what);
    wait_cmds(pc, second, 1, 300, what);
    x = cyc + 3;
    void'(release_status(pc, first, 1'b1, 1'b0, x));
    void'(release_status(pc, second, 1'b1, 1'b0, x + offset));
    w = dpush(pc, 1'b1, 14, row + 15'h0100, 3, x + offset);
    wait_cmds(pc, w, 1, 300, what);
    foreach (filler[i])
      wait_until_done_releasing(pc, filler[i], 300, what);
    wait_done(pc, first, 300, what);
    wait_done(pc, second, 300, what);
    wait_done(pc, w, 300, what);
  endtask

  // Four rows of one channel in their replay phases while the command port is
  // stalled. No marked read can be loaded, so the four hold rows stay in use
  // and both status readies of the channel stay low. The only marked read of
  // the fourth row waits in entry lone, behind as many older requests, and a
  // write to that row accepted last must leave after its reissue.
  task automatic replay_hold(input int pc, input int lone);
    string     what;
    int        first [4];
    int        marked [$];
    int        filler [$];
    int        other_bank [$];
    bit [14:0] other_row [$];
    int        other_kind [$];
    int        single;
    int        w;
    longint    x;
    bit [14:0] row [4];
    what = $sformatf("four rows in replay, lone read in entry %0d", lone);
    for (int k = 0; k < 4; k++)
      row[k] = 15'h6000 + 15'(pc * 8 + k);
    start_record(pc);

    // Poisoned and marked reads of rows 0 to 3, then fillers
    for (int k = 0; k < 4; k++) begin
      other_bank.push_back(3 + k);
      other_row.push_back(row[k]);
      other_kind.push_back(k);
      for (int m = 0; m < ((k == 0) ? 2 : (k < 3) ? 1 : 0); m++) begin
        other_bank.push_back(3 + k);
        other_row.push_back(row[k]);
        other_kind.push_back(4 + m);
      end
    end
    while (other_bank.size() < lone) begin
      other_bank.push_back(12);
      other_row.push_back(15'h0680 + 15'(other_row.size() - 8));
      other_kind.push_back(8);
    end

    // Entries are taken lowest first, so the lone read follows lone others
    for (int n = 0; n <= other_bank.size(); n++) begin
      if (n == lone)
        single = dpush(pc, 1'b0, 6, row[3], 1, cyc + 1);
      if (n == other_bank.size())
        break;
      case (other_kind[n])
        0, 1, 2, 3: first[other_kind[n]] = dpush(pc, 1'b0, other_bank[n], other_row[n], 0, cyc + 1);
        4, 5:       marked.push_back(dpush(pc, 1'b0, other_bank[n], other_row[n], other_kind[n] - 3, cyc + 1));
        default:    filler.push_back(dpush(pc, 1'b0, other_bank[n], other_row[n], n, cyc + 1));
      endcase
    end
    marked.push_back(single);
    foreach (first[k])
      wait_cmds(pc, first[k], 1, 300, what);
    foreach (marked[i])
      wait_cmds(pc, marked[i], 1, 300, what);
    foreach (filler[i])
      wait_cmds(pc, filler[i], 1, 300, what);
    if (txn[pc][single % RING].entry != lone)
      fail($sformatf("%s: pc %0d setup missed: the lone read took entry %0d", what, pc, txn[pc][single % RING].entry));

    cmd_ready_force_low[pc] = 1'b1;
    x = cyc + 3;
    for (int k = 0; k < 4; k++)
      void'(release_status(pc, first[k], 1'b1, 1'b0, x + 3 * k));
    w = dpush(pc, 1'b1, 6, row[3], 5, x + 11);
    tick(80);
    for (int n = 0; n < 40; n++) begin
      if (sch_sts_ready[pc] !== 1'b0 || sch_sts_ready[pc ^ 1] !== 1'b0)
        fail($sformatf("%s: sch_sts_ready of pc %0d or %0d high with every hold row of the channel in a replay phase",
                       what, pc, pc ^ 1));
      tick(1);
    end
    cmd_ready_force_low[pc] = 1'b0;
    foreach (marked[i])
      wait_until_done_releasing(pc, marked[i], 600, what);
    foreach (filler[i])
      wait_until_done_releasing(pc, filler[i], 600, what);
    for (int k = 0; k < 4; k++)
      wait_done(pc, first[k], 600, what);
    wait_done(pc, w, 600, what);
    show_record(what, pc);
    expect_cmd(what, pc, single, 1, 0, 2'd1, -1, -1);
    expect_commands(what, pc, single, 2);
    expect_before(what, pc, single, 1, w, 0);
  endtask

  // Task per pseudo-channel, started a few cycles apart
  task automatic every_pc(input int kind, input int spacing);
    for (int p = 0; p < NUM_PC; p++) begin
      automatic int pp = p;
      forks_active++;
      fork
        begin
          tick(1 + spacing * pp);
          case (kind)
            0: refusal_case(pp);
            1: long_phase(pp);
            2: if (pp % 2 == 0)
                 replay_hold(pp, 16);
            3: if (pp % 2 == 0)
                 replay_hold(pp, 3);
            default: hold_reuse(pp, kind - 10, 15'h4400 + 15'(pp * 2));
          endcase
          forks_active--;
        end
      join_none
    end
    wait (forks_active == 0);
  endtask

  // A request allocated in the cycle in which the broadcast of its row rewrites
  // the queue, into each entry in turn. The row is a spare that fails again
  // for each entry.
  // The request is taken 5 cycles after the poisoned status, and the second
  // row's status 7 cycles after the first, for an idle stack
  localparam int SWEEP_PERIOD = 102;
  localparam int SWEEP_OFFSET = 5;
  localparam int REUSE_OFFSET = 7;

  task automatic new_entry_sweep(input int pc, input longint start);
    string  what;
    int     filler [$];
    int     r1;
    int     q;
    int     hold;
    longint x;
    bit [14:0] row;
    what = "new entry meets the broadcast";
    row  = 15'h5000 + 15'(pc * 8);
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      while (cyc < start + e * SWEEP_PERIOD)
        tick(1);
      filler.delete();
      hold = -1;
      if (e == 0)
        hold = dpush(pc, 1'b1, 12, 15'h0600, 0, cyc + 1);
      for (int j = 0; j + 1 < e; j++)
        filler.push_back(dpush(pc, 1'b0, 12, 15'h0600 + 15'(j), j, cyc + 1));
      r1 = dpush(pc, 1'b0, 11, row, 1, cyc + 1);
      x = start + e * SWEEP_PERIOD + 30;
      wait_cmds(pc, r1, 1, 28, what);
      void'(release_status(pc, r1, 1'b1, 1'b0, x));
      q = dpush(pc, 1'b1, 11, row, 2, x + SWEEP_OFFSET);
      wait_cmds(pc, q, 1, 200, what);
      foreach (filler[j])
        wait_until_done_releasing(pc, filler[j], 200, what);
      wait_done(pc, q, 200, what);
      wait_done(pc, r1, 200, what);
      if (hold >= 0)
        wait_done(pc, hold, 200, what);
    end
  endtask

  // Every entry holds a read of one row when the row's spare fails, the
  // reissues are answered first, and new requests wait for the old statuses
  task automatic owed_entries(input int pc, input int round);
    string what;
    int    rd [QUEUE_DEPTH];
    int    later [$];
    int    first;
    what = "entries owing a status";
    for (int i = 0; i < QUEUE_DEPTH; i++)
      rd[i] = dpush(pc, 1'b0, 8, 15'h5400 + 15'(pc), i, cyc + 1);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      wait_cmds(pc, rd[i], 1, 300, what);
    first = rd[round % QUEUE_DEPTH];
    void'(release_status(pc, first, 1'b1, 1'b0, cyc + 2));
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (rd[i] != first) begin
        wait_cmds(pc, rd[i], 2, 300, what);
        void'(release_gen(pc, rd[i], cur_gen(pc, rd[i]), 1'b0, cyc + 2));
      end
    for (int i = 0; i < QUEUE_DEPTH; i++)
      wait_done(pc, rd[i], 300, what);
    for (int i = 0; i < 4; i++)
      later.push_back(dpush(pc, 1'b0, 7, 15'h5500 + 15'(i), i, cyc + 1));
    tick(30);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (rd[i] != first)
        void'(release_gen(pc, rd[i], cur_gen(pc, rd[i]) - 2'd1, 1'b0, cyc + 2 + i));
    foreach (later[i])
      wait_until_done_releasing(pc, later[i], 300, what);
  endtask

  task automatic replay_sweeps();
    longint start;
    for (int p = 0; p < NUM_PC; p++) begin
      automatic int pp = p;
      forks_active++;
      fork
        begin
          tick(1 + 3 * pp);
          retire_once(pp, 11, 15'h5000 + 15'(pp * 8), "new entry sweep");
          retire_once(pp, 8, 15'h5400 + 15'(pp), "owed entries");
          owed_entries(pp, 0);
          owed_entries(pp, 1);
          forks_active--;
        end
      join_none
    end
    wait (forks_active == 0);
    start = cyc + 10;
    for (int p = 0; p < NUM_PC; p++) begin
      automatic int pp = p;
      forks_active++;
      fork
        begin
          new_entry_sweep(pp, start + 3 * pp);
          forks_active--;
        end
      join_none
    end
    wait (forks_active == 0);
  endtask

  task automatic core_reset_enable(input string what);
    core_rst_n = 1'b0;
    tick(12);
    #(377.0);
    core_rst_n = 1'b1;
    en_state = 0;
    wait_init(what);
    apb_wr(REG_CTRL, 32'h1);
  endtask

  task automatic test_entries();
    set_mode_all(MODE_DIRECTED);
    sts_hold_all = 1'b1;
    $display("entries: sweeps from cycle %0d", cyc);
    replay_sweeps();
    $display("entries: entries 16 to 17 from cycle %0d", cyc);
    entry_rounds(16, QUEUE_DEPTH - 1);
    $display("entries: hold rows reused from cycle %0d", cyc);
    every_pc(10 + REUSE_OFFSET, 20);
    $display("entries: replay phases from cycle %0d", cyc);
    every_pc(2, 6);
    // The retired-row tables are full by now, so the second round fails the
    // spares that the first round's rows took
    every_pc(3, 6);
    sts_hold_all = 1'b0;
    drain(3000, "entries sweep");
    $display("entries: test mode from cycle %0d", cyc);
    test_mode_case(2);
    fill_slots(CPL_SLOTS);
    test_mode_case(1);
    check_events("entries sweep", 0);

    // Channels filled by entries 0 to 7, then a refusal in each pseudo-channel
    $display("entries: entries 0 to 7 from cycle %0d", cyc);
    sts_hold_all = 1'b1;
    core_reset_enable("entries");
    entry_rounds(0, 7);
    $display("entries: refusals from cycle %0d", cyc);
    every_pc(0, 4);
    sts_hold_all = 1'b0;
    drain(3000, "entries 0 to 7");
    check_events("entries 0 to 7", 0);

    $display("entries: entries 8 to 15 from cycle %0d", cyc);
    sts_hold_all = 1'b1;
    core_reset_enable("entries");
    entry_rounds(8, 15);
    $display("entries: long phases from cycle %0d", cyc);
    every_pc(1, 4);
    sts_hold_all = 1'b0;
    drain(3000, "entries 8 to 15");
    $display("entries: checks from cycle %0d", cyc);
    check_events("entries 8 to 15", 2);
  endtask

  // ==========================================================================
  // Test: poisoned completions waiting in every completion slot
  // ==========================================================================
  // An older clean read holds the order, so each poisoned read behind it is
  // done early and its poison waits in its slot. The first poisoned status of
  // a round raises the event, and the others merge into its hold row.
  task automatic poison_round(input int pc, input int round);
    string what;
    int    older;
    int    rd [$];
    bit [14:0] row;
    what  = "poison behind an older read";
    row   = 15'h2200 + 15'(pc * 16 + round);
    older = dpush(pc, 1'b0, 9, 15'h2100 + 15'(pc), 0, cyc + 1);
    for (int i = 0; i < QUEUE_DEPTH - 1; i++)
      rd.push_back(dpush(pc, 1'b0, 10, row, i + 1, cyc + 1));
    wait_cmds(pc, older, 1, 300, what);
    foreach (rd[i])
      wait_cmds(pc, rd[i], 1, 300, what);
    foreach (rd[i])
      void'(release_status(pc, rd[i], 1'b1, 1'b0, cyc + 2 + i));
    tick(QUEUE_DEPTH + 12);
    void'(release_status(pc, older, 1'b0, 1'b0, cyc + 2));
    wait_done(pc, older, 600, what);
    foreach (rd[i])
      wait_until_done_releasing(pc, rd[i], 600, what);
  endtask

  // Every completion slot in use behind a read whose status is held. Its
  // completion and the next are then held back at the NoC, which frees two
  // slots, before the rest are taken.
  task automatic slot_limit(input int pc);
    string what;
    int    rd;
    int    first;
    dreq_t d;
    what  = "completion slots in use";
    rd    = dpush(pc, 1'b0, 3, 15'h0500 + 15'(pc), 1, cyc + 1);
    first = rd + 1;
    for (int n = 0; n < CPL_SLOTS + 8; n++) begin
      d.data = make_req(1'b1, 4'(n % 16), 15'(n), 6'(n % 64), 4'(n % 16), 12'(pc * 256 + n), 16'h0);
      d.data[REQ_RSVD_LSB + n % (REQ_W - REQ_RSVD_LSB)] = 1'b1;
      d.not_before = cyc + 1;
      dq[pc].push_back(d);
    end
    wait_cmds(pc, rd, 1, 300, what);
    tick(CPL_SLOTS + 20);
    if (next_acc[pc] - rd != CPL_SLOTS)
      fail($sformatf("%s: pc %0d took %0d requests behind a held read, expected %0d", what, pc, next_acc[pc] - rd,
                     CPL_SLOTS));
    cpl_ready_force_low[pc] = 1'b1;
    void'(release_status(pc, rd, 1'b0, 1'b0, cyc + 2));
    tick(30);
    if (next_acc[pc] - rd != CPL_SLOTS + 2)
      fail($sformatf("%s: pc %0d took %0d requests with its completions held, expected %0d", what, pc,
                     next_acc[pc] - rd, CPL_SLOTS + 2));
    cpl_ready_force_low[pc] = 1'b0;
    wait_done(pc, first + CPL_SLOTS + 7, 600, what);
  endtask

  task automatic test_completion();
    dreq_t d;
    set_mode_all(MODE_DIRECTED);
    sts_hold_all = 1'b1;

    // Each pseudo-channel starts its rounds at another slot
    for (int p = 0; p < NUM_PC; p++)
      for (int n = 0; n < (p * 7) % QUEUE_DEPTH; n++) begin
        d.data = make_req(1'b1, 4'd1, 15'(n), 6'd1, 4'd1, 12'(p), 16'h0);
        d.data[REQ_W - 1] = 1'b1;
        d.not_before = cyc + 1;
        dq[p].push_back(d);
      end
    for (int p = 0; p < NUM_PC; p++) begin
      automatic int pp = p;
      forks_active++;
      fork
        begin
          tick(1 + 2 * pp);
          for (int round = 0; round < CPL_SLOTS / (QUEUE_DEPTH - 1) + 1; round++)
            poison_round(pp, round);
          forks_active--;
        end
      join_none
    end
    wait (forks_active == 0);
    $display("completion: slot limit from cycle %0d", cyc);
    for (int p = 0; p < NUM_PC; p++) begin
      automatic int pp = p;
      forks_active++;
      fork
        begin
          tick(pp);
          slot_limit(pp);
          forks_active--;
        end
      join_none
    end
    wait (forks_active == 0);
    sts_hold_all = 1'b0;
    drain(3000, "completion");
    check_events("completion", 0);
  endtask

  // ==========================================================================
  // Test: rare corners of the hold and the uplink
  // ==========================================================================
  // A write to a row that differs from a newly held row in bit 7 alone. At
  // offset 0 it is allocated in the cycle before the held row is compared
  // with the queue, so it is the newest entry in that compare, and it takes
  // entry 14 because reads wait in the entries below it. It is not held, so
  // it must be presented within the NoC-to-scheduler limit.
  task automatic near_row_case(input int pc, input int offset);
    string     what;
    int        r;
    int        w;
    int        i;
    longint    x;
    bit [14:0] row;
    what = "write beside a held row";
    row  = 15'h1880 + 15'((offset + 2) << 8);
    r = dpush(pc, 1'b0, 11, row, 1, cyc + 1);
    wait_cmds(pc, r, 1, 300, what);
    x = cyc + 4;
    void'(release_status(pc, r, 1'b1, 1'b0, x));
    w = dpush(pc, 1'b1, 11, row & ~15'h0080, 2, x + offset);
    wait_cmds(pc, w, 1, 300, what);
    i = w % RING;
    if (txn[pc][i].seq != w)
      fail($sformatf("bench: %s of pc %0d no longer tracked", what, pc));
    else if (txn[pc][i].cmd_pres_cyc - txn[pc][i].acc_cyc > NOC_TO_CMD_MAX)
      fail($sformatf("%s: pc %0d row %0h presented %0d cycles after its request, %0d cycles after row %0h was held",
                     what, pc, row & ~15'h0080, txn[pc][i].cmd_pres_cyc - txn[pc][i].acc_cyc,
                     txn[pc][i].cmd_pres_cyc - x, row));
    wait_resolved(pc, 11, row, 3000, what);
  endtask

  // Reads wait in entries 0 to 4 and 6 to 13 with their statuses held, so the
  // held row's read takes entry 5. The read in entry 12 is to the first held
  // row in another bank, so the broadcast must leave it alone.
  task automatic near_rows(input int pc);
    string what;
    int    filler [$];
    int    spacer;
    what = "write beside a held row";
    for (int e = 0; e < 14; e++)
      filler.push_back(dpush(pc, 1'b0, 12, (e == 12) ? 15'h1880 : 15'h1700 + 15'(e), e, cyc + 1));
    foreach (filler[e])
      wait_cmds(pc, filler[e], 1, 300, what);
    spacer = filler[5];
    filler.delete(5);
    void'(release_status(pc, spacer, 1'b0, 1'b0, cyc + 2));
    tick(4);
    for (int k = -2; k <= 2; k++)
      near_row_case(pc, k);
    foreach (filler[e])
      wait_until_done_releasing(pc, filler[e], 600, what);
  endtask

  // Two requests to one row in entries 3 and 13, in either order of age. Reads
  // wait in the other entries with their statuses held and two writes hold the
  // stalled command port, so both requests are selectable at once when the
  // port is released, and the older must be issued first.
  task automatic age_pair_case(input int pc, input int first_entry, input int second_entry);
    string     what;
    int        rd [$];
    int        blocker [2];
    int        w;
    int        r;
    bit [14:0] row;
    what = "one row in two entries";
    row  = 15'h2800 + 15'(first_entry);
    for (int e = 0; e < 16; e++)
      rd.push_back(dpush(pc, 1'b0, 4, 15'h2600 + 15'(e), e, cyc + 1));
    foreach (rd[e])
      wait_cmds(pc, rd[e], 1, 300, what);
    cmd_ready_force_low[pc] = 1'b1;
    blocker[0] = dpush(pc, 1'b1, 5, 15'h2700, 0, cyc + 1);
    blocker[1] = dpush(pc, 1'b1, 5, 15'h2701, 1, cyc + 1);
    tick(12);
    void'(release_status(pc, rd[first_entry], 1'b0, 1'b0, cyc + 2));
    tick(6);
    w = dpush(pc, 1'b1, 6, row, 7, cyc + 1);
    tick(6);
    void'(release_status(pc, rd[second_entry], 1'b0, 1'b0, cyc + 2));
    tick(6);
    r = dpush(pc, 1'b0, 6, row, 7, cyc + 1);
    tick(8);
    cmd_ready_force_low[pc] = 1'b0;
    wait_cmds(pc, r, 1, 300, what);
    foreach (rd[e])
      wait_until_done_releasing(pc, rd[e], 600, what);
    wait_until_done_releasing(pc, r, 600, what);
  endtask

  // A spare that fails while the uplink is busy, so that its event leaves
  // from the hold row. In each group, pseudo-channel 1 of channel 2 holds a
  // fresh row in hold row 3 when its spare fails one cycle later, and the
  // spare's event takes hold row 2. The events of pseudo-channels 0 and 2,
  // decoded in the same cycle, take the uplink first. The original row is
  // even, and a write to it must reach the new spare.
  task automatic spare_event_case(input int group, input bit [14:0] orig);
    string  what;
    int     base;
    int     pc;
    int     fresh;
    int     spare;
    int     other [2];
    int     w;
    longint x;
    what  = "spare failure from a hold row";
    base  = group * PC_PER_GROUP;
    pc    = base + 5;
    retire_once(pc, 6, orig, what);
    fresh    = dpush(pc, 1'b0, 7, orig + 15'h0040, 1, cyc + 1);
    spare    = dpush(pc, 1'b0, 6, orig, 2, cyc + 1);
    other[0] = dpush(base, 1'b0, 7, orig + 15'h0050, 3, cyc + 1);
    other[1] = dpush(base + 2, 1'b0, 7, orig + 15'h0060, 4, cyc + 1);
    wait_cmds(pc, fresh, 1, 300, what);
    wait_cmds(pc, spare, 1, 300, what);
    wait_cmds(base, other[0], 1, 300, what);
    wait_cmds(base + 2, other[1], 1, 300, what);
    x = cyc + 4;
    void'(release_status(pc, fresh, 1'b1, 1'b0, x));
    void'(release_status(pc, spare, 1'b1, 1'b0, x + 1));
    void'(release_status(base, other[0], 1'b1, 1'b0, x + 1));
    void'(release_status(base + 2, other[1], 1'b1, 1'b0, x + 1));
    wait_done(pc, spare, 600, what);
    wait_resolved(pc, 6, orig, 600, what);
    w = dpush(pc, 1'b1, 6, orig, 5, cyc + 1);
    wait_done(pc, w, 600, what);
    wait_done(pc, fresh, 600, what);
    wait_done(base, other[0], 600, what);
    wait_done(base + 2, other[1], 600, what);
  endtask

  // A row entered into the hold in the cycle in which the broadcast of another
  // row of the pseudo-channel rewrites the queue. Its compare waits one cycle,
  // and must still hold the write to that row that waits in the queue behind
  // a backlog of writes, which would otherwise reach the scheduler before the
  // row's broadcast.
  task automatic deferred_case(input int pc, input int offset, input int writes);
    string     what;
    int        first;
    int        second;
    int        backlog [$];
    int        w;
    longint    t;
    bit [14:0] row;
    what = "hold row entered in a broadcast cycle";
    row  = 15'h3000 + 15'((offset * 16 + writes) << 4);
    first  = dpush(pc, 1'b0, 8, row, 1, cyc + 1);
    second = dpush(pc, 1'b0, 9, row, 2, cyc + 1);
    wait_cmds(pc, first, 1, 300, what);
    wait_cmds(pc, second, 1, 300, what);
    cmd_ready_force_low[pc] = 1'b1;
    for (int n = 0; n < writes; n++)
      backlog.push_back(dpush(pc, 1'b1, 10, row + 15'(n), 3, cyc + 1));
    w = dpush(pc, 1'b1, 9, row, 4, cyc + 1);
    while (next_acc[pc] <= w)
      tick(1);
    t = cyc + 8;
    void'(release_status(pc, first, 1'b1, 1'b0, t));
    void'(release_status(pc, second, 1'b1, 1'b0, t + offset));
    tick(int'(t - cyc) - 3);
    cmd_ready_force_low[pc] = 1'b0;
    wait_done(pc, w, 600, what);
    wait_resolved(pc, 8, row, 600, what);
    wait_resolved(pc, 9, row, 600, what);
  endtask

  // A read that owes a status across a spare failure keeps the row of its
  // command, the failed spare. It waits in entry 2, is marked by the remap of
  // its row and reissued to the first spare while its first status is held.
  // That spare then fails. Once the owed status is in, the failure of the
  // second spare must not mark it, so it has two commands only.
  task automatic owed_spare_case(input int pc);
    string     what;
    int        filler [2];
    int        x;
    int        y;
    int        z;
    int        v;
    bit [14:0] row;
    what = "read owing a status across a spare failure";
    row  = 15'h3A00 + 15'(pc);
    start_record(pc);
    filler[0] = dpush(pc, 1'b0, 12, 15'h3900, 0, cyc + 1);
    filler[1] = dpush(pc, 1'b0, 12, 15'h3901, 1, cyc + 1);
    x = dpush(pc, 1'b0, 13, row, 2, cyc + 1);
    y = dpush(pc, 1'b0, 13, row, 3, cyc + 1);
    wait_cmds(pc, x, 1, 300, what);
    wait_cmds(pc, y, 1, 300, what);
    void'(release_status(pc, y, 1'b1, 1'b0, cyc + 3));
    wait_cmds(pc, x, 2, 300, what);
    wait_resolved(pc, 13, row, 600, what);

    z = dpush(pc, 1'b0, 13, row, 4, cyc + 1);
    wait_cmds(pc, z, 1, 300, what);
    void'(release_status(pc, z, 1'b1, 1'b0, cyc + 3));
    wait_resolved(pc, 13, row, 600, what);
    tick(10);
    void'(release_gen(pc, x, 2'd0, 1'b0, cyc + 2));
    tick(10);

    v = dpush(pc, 1'b0, 13, row, 5, cyc + 1);
    wait_cmds(pc, v, 1, 300, what);
    void'(release_status(pc, v, 1'b1, 1'b0, cyc + 3));
    wait_resolved(pc, 13, row, 600, what);
    tick(20);
    if (find_cmd(pc, x, 2) >= 0)
      fail($sformatf("%s: pc %0d seq %0d reissued after the second spare failed, though its command was to the first spare",
                     what, pc, x));
    log_on[pc] = 1'b0;
    for (int k = 0; k < 2; k++)
      wait_until_done_releasing(pc, filler[k], 600, what);
    wait_until_done_releasing(pc, x, 600, what);
    wait_until_done_releasing(pc, z, 600, what);
    wait_until_done_releasing(pc, v, 600, what);
  endtask

  task automatic test_survivors();
    set_mode_all(MODE_DIRECTED);
    sts_hold_all = 1'b1;
    $display("survivors: writes beside held rows from cycle %0d", cyc);
    for (int p = 0; p < NUM_PC; p++) begin
      automatic int pp = p;
      forks_active++;
      fork
        begin
          tick(1 + 7 * pp);
          near_rows(pp);
          age_pair_case(pp, 3, 13);
          age_pair_case(pp, 13, 3);
          forks_active--;
        end
      join_none
    end
    wait (forks_active == 0);
    sts_hold_all = 1'b0;
    drain(3000, "writes beside held rows");
    check_events("writes beside held rows", 0);

    $display("survivors: hold rows and spare failures from cycle %0d", cyc);
    sts_hold_all = 1'b1;
    core_reset_enable("survivors");
    for (int g = 0; g < NUM_GROUPS; g++) begin
      automatic int gg = g;
      forks_active++;
      fork
        begin
          tick(1 + 40 * gg);
          spare_event_case(gg, 15'h0C00 + 15'(gg * 2));
          owed_spare_case(gg * PC_PER_GROUP + 4);
          forks_active--;
        end
      join_none
    end
    wait (forks_active == 0);

    // One group at a time, so that no other event delays the broadcasts
    for (int g = 0; g < NUM_GROUPS; g++) begin
      deferred_case(g * PC_PER_GROUP + 4, 4, 7);
      deferred_case(g * PC_PER_GROUP + 4, 5, 7);
      deferred_case(g * PC_PER_GROUP + 4, 4, 8);
    end
    sts_hold_all = 1'b0;
    drain(3000, "hold rows and spare failures");
    check_events("hold rows and spare failures", 0);
    check_remap_channel(2, "hold rows and spare failures", 1);

    $display("survivors: done at cycle %0d", cyc);
  endtask

  // ==========================================================================
  // Test: replay across a spare failure
  // ==========================================================================
  // Spares of a bank that no earlier retirement has used
  localparam bit [14:0] SPARE_FIRST  = SPARE_BASE;
  localparam bit [14:0] SPARE_SECOND = SPARE_BASE + 15'd1;

  task automatic wait_presented(input int pc, input int seq, input int count, input int limit, input string what);
    int n;
    n = 0;
    while (tx_ncmd(pc, seq) < count) begin
      tick(1);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: pc %0d seq %0d has %0d commands presented after %0d cycles, expected %0d", what, pc, seq,
                       tx_ncmd(pc, seq), limit, count));
        return;
      end
    end
  endtask

  task automatic wait_status(input int pc, input int seq, input bit [1:0] gen, input int limit, input string what);
    int n;
    n = 0;
    while (sts_taken_at(pc, seq, gen) < 0) begin
      tick(1);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: pc %0d seq %0d status of generation %0d not taken in %0d cycles", what, pc, seq, gen, limit));
        return;
      end
    end
  endtask

  // Every status owed to the pseudo-channel handed over and taken
  task automatic settle_statuses(input int pc, input string what);
    int n;
    n = 0;
    while (sq[pc].size() != 0 || sts_valid[pc]) begin
      release_all(pc);
      tick(1);
      n++;
      if (n > 300) begin
        fail($sformatf("%s: pc %0d statuses not taken: %0d owed, status ready %b", what, pc, sq[pc].size(),
                       sch_sts_ready[pc]));
        return;
      end
    end
  endtask

  // With the channel quiet, a hold row left in use would throttle the status readies
  task automatic expect_status_ready(input int pc, input string what);
    int ch;
    ch = pc / 2;
    tick(12);
    for (int n = 0; n < 16; n++) begin
      @(negedge core_clk);
      if (sch_sts_ready[2 * ch] !== 1'b1 || sch_sts_ready[2 * ch + 1] !== 1'b1) begin
        fail($sformatf("%s: sch_sts_ready of pcs %0d and %0d %b%b with the channel quiet, a hold row is still in use",
                       what, 2 * ch, 2 * ch + 1, sch_sts_ready[2 * ch], sch_sts_ready[2 * ch + 1]));
        return;
      end
    end
  endtask

  function automatic void expect_commands(string what, int pc, int seq, int count);
    if (find_cmd(pc, seq, count - 1) < 0 || find_cmd(pc, seq, count) >= 0)
      fail($sformatf("%s: pc %0d seq %0d presented %0s than %0d commands", what, pc, seq,
                     (find_cmd(pc, seq, count - 1) < 0) ? "fewer" : "more", count));
  endfunction

  // The nth command of first leaves before the mth command of second
  function automatic void expect_before(string what, int pc, int first, int nth, int second, int mth);
    int k1;
    int k2;
    k1 = find_cmd(pc, first, nth);
    k2 = find_cmd(pc, second, mth);
    if (k1 >= 0 && k2 >= 0 && k2 < k1)
      fail($sformatf("%s: pc %0d seq %0d command %0d presented in cycle %0d, before seq %0d command %0d (cycle %0d)", what,
                     pc, second, mth + 1, cmd_log[pc][k2].presented, first, nth + 1, cmd_log[pc][k1].presented));
  endfunction

  // Reads a and b0 to b2 of one row. The poison of a moves the row to the first spare. The
  // reissue of b0 is taken and the command port is then held, so the reissue of b1 waits at
  // the pin and b2 in the queue. Once the first status of b1 is in, the reissue of b0 fails
  // the first spare. b1 owes nothing and is marked again, and b2, still waiting for its first
  // reissue, must be reissued once, to the second spare, ahead of a write accepted behind
  // it. With early set, the first status of b2 is in before the failure.
  task automatic lost_read_case(input int pc, input int bank, input bit [14:0] row, input bit early);
    string what;
    int    a;
    int    b [3];
    int    w;
    what = early ? "spare failure, waiting read answered" : "spare failure, waiting read";
    start_record(pc);
    a = dpush(pc, 1'b0, bank, row, 1, cyc + 1);
    for (int k = 0; k < 3; k++)
      b[k] = dpush(pc, 1'b0, bank, row, 2 + k, cyc + 1);
    wait_cmds(pc, a, 1, 300, what);
    foreach (b[k])
      wait_cmds(pc, b[k], 1, 300, what);

    // First spare, and the port held from the cycle after the reissue of b0
    stall_seq[pc]  = b[0];
    stall_cmds[pc] = 2;
    void'(release_status(pc, a, 1'b1, 1'b0, cyc + 3));
    w = dpush(pc, 1'b1, bank, row, 5, cyc + 6);
    wait_presented(pc, b[1], 2, 300, what);
    tick(4);
    if (tx_nhs(pc, b[1]) != 1 || tx_ncmd(pc, b[2]) != 1 || next_acc[pc] <= w)
      fail($sformatf("%s: pc %0d setup missed: b1 %0d of %0d commands taken, b2 %0d presented, write accepted %0d", what,
                     pc, tx_nhs(pc, b[1]), tx_ncmd(pc, b[1]), tx_ncmd(pc, b[2]), next_acc[pc] > w));

    // Second spare
    void'(release_gen(pc, b[1], 2'd0, 1'b0, cyc + 2));
    if (early)
      void'(release_gen(pc, b[2], 2'd0, 1'b0, cyc + 4));
    wait_status(pc, b[1], 2'd0, 100, what);
    if (early)
      wait_status(pc, b[2], 2'd0, 100, what);
    void'(release_gen(pc, b[0], 2'd1, 1'b1, cyc + 2));
    wait_status(pc, b[0], 2'd1, 100, what);
    tick(30);
    cmd_ready_force_low[pc] = 1'b0;

    wait_cmds(pc, w, 1, 300, what);
    foreach (b[k])
      wait_until_done_releasing(pc, b[k], 300, what);
    wait_done(pc, w, 300, what);
    settle_statuses(pc, what);
    show_record(what, pc);
    expect_commands(what, pc, a, 1);
    expect_cmd(what, pc, b[0], 1, SPARE_FIRST, 2'd1, -1, -1);
    expect_commands(what, pc, b[0], 2);
    expect_cmd(what, pc, b[1], 1, SPARE_FIRST, 2'd1, -1, -1);
    expect_cmd(what, pc, b[1], 2, SPARE_SECOND, 2'd2, -1, -1);
    expect_commands(what, pc, b[1], 3);
    expect_cmd(what, pc, b[2], 1, SPARE_SECOND, 2'd1, -1, -1);
    expect_commands(what, pc, b[2], 2);
    expect_cmd(what, pc, w, 0, SPARE_SECOND, 2'd0, -1, -1);
    expect_before(what, pc, b[1], 2, b[2], 1);
    expect_before(what, pc, b[2], 1, w, 0);
    expect_status_ready(pc, what);
  endtask

  // Reads a and b0 to b3 of one row. The poison of a moves the row to the first spare, the
  // reissues of b0 and b1 are taken, that of b2 waits at the pin and b3 in the queue. Once
  // the first status of b1 is in, the reissue of b0 fails the first spare. b1 is marked
  // again, b2 still owes its first status and keeps the first spare, and b3 must be
  // reissued once, to the second spare.
  task automatic lost_owed_case(input int pc, input int bank, input bit [14:0] row);
    string what;
    int    a;
    int    b [4];
    int    w;
    what = "spare failure, owing and waiting reads";
    start_record(pc);
    a = dpush(pc, 1'b0, bank, row, 1, cyc + 1);
    for (int k = 0; k < 4; k++)
      b[k] = dpush(pc, 1'b0, bank, row, 2 + k, cyc + 1);
    wait_cmds(pc, a, 1, 300, what);
    foreach (b[k])
      wait_cmds(pc, b[k], 1, 300, what);

    // First spare, and the port held from the cycle after the reissue of b1
    stall_seq[pc]  = b[1];
    stall_cmds[pc] = 2;
    void'(release_status(pc, a, 1'b1, 1'b0, cyc + 3));
    w = dpush(pc, 1'b1, bank, row, 6, cyc + 6);
    wait_presented(pc, b[2], 2, 300, what);
    tick(4);
    if (tx_nhs(pc, b[0]) != 2 || tx_nhs(pc, b[2]) != 1 || tx_ncmd(pc, b[3]) != 1 || next_acc[pc] <= w)
      fail($sformatf("%s: pc %0d setup missed: b0 %0d and b2 %0d commands taken, b3 %0d presented, write accepted %0d",
                     what, pc, tx_nhs(pc, b[0]), tx_nhs(pc, b[2]), tx_ncmd(pc, b[3]), next_acc[pc] > w));

    // Second spare
    void'(release_gen(pc, b[1], 2'd0, 1'b0, cyc + 2));
    wait_status(pc, b[1], 2'd0, 100, what);
    void'(release_gen(pc, b[0], 2'd1, 1'b1, cyc + 2));
    wait_status(pc, b[0], 2'd1, 100, what);
    tick(30);
    cmd_ready_force_low[pc] = 1'b0;

    wait_cmds(pc, w, 1, 300, what);
    foreach (b[k])
      wait_until_done_releasing(pc, b[k], 300, what);
    wait_done(pc, w, 300, what);
    settle_statuses(pc, what);
    show_record(what, pc);
    expect_commands(what, pc, b[0], 2);
    expect_cmd(what, pc, b[1], 2, SPARE_SECOND, 2'd2, -1, -1);
    expect_commands(what, pc, b[1], 3);
    expect_cmd(what, pc, b[2], 1, SPARE_FIRST, 2'd1, -1, -1);
    expect_commands(what, pc, b[2], 2);
    expect_cmd(what, pc, b[3], 1, SPARE_SECOND, 2'd1, -1, -1);
    expect_commands(what, pc, b[3], 2);
    expect_cmd(what, pc, w, 0, SPARE_SECOND, 2'd0, -1, -1);
    expect_before(what, pc, b[1], 2, b[3], 1);
    expect_before(what, pc, b[3], 1, w, 0);
    expect_status_ready(pc, what);
  endtask

  // Reads a, b, c, f and d of one row. The poison of d moves the row to the first spare,
  // where the other four are reissued. The first statuses of b and f come back, those of a
  // and c do not. With a read of another row held at the pin, the reissue of f fails the
  // first spare, so b is marked for the second spare, while a and c owe a status and keep
  // the first. Once the first status of a is in, the reissue of c returns poison from the
  // first spare, and the repeat that answers it marks a. a was accepted before b, so its
  // reissue must leave first when the port opens.
  task automatic replay_order_case(input int pc, input int bank, input bit [14:0] row);
    string what;
    int    rd [5];
    int    a;
    int    b;
    int    c;
    int    f;
    int    d;
    int    y;
    what = "reissue order after a repeat";
    start_record(pc);
    foreach (rd[k])
      rd[k] = dpush(pc, 1'b0, bank, row, 1 + k, cyc + 1);
    a = rd[0];
    b = rd[1];
    c = rd[2];
    f = rd[3];
    d = rd[4];
    foreach (rd[k])
      wait_cmds(pc, rd[k], 1, 300, what);

    // First spare
    void'(release_status(pc, d, 1'b1, 1'b0, cyc + 3));
    for (int k = 0; k < 4; k++)
      wait_cmds(pc, rd[k], 2, 300, what);
    void'(release_gen(pc, b, 2'd0, 1'b0, cyc + 2));
    void'(release_gen(pc, f, 2'd0, 1'b0, cyc + 4));
    wait_status(pc, b, 2'd0, 100, what);
    wait_status(pc, f, 2'd0, 100, what);

    // Another row at the pin
    cmd_ready_force_low[pc] = 1'b1;
    y = dpush(pc, 1'b0, (bank + 1) % 16, row ^ 15'h0100, 7, cyc + 1);
    wait_presented(pc, y, 1, 100, what);

    // Second spare, then the repeat of the first
    void'(release_gen(pc, f, 2'd1, 1'b1, cyc + 2));
    wait_status(pc, f, 2'd1, 100, what);
    tick(40);
    void'(release_gen(pc, a, 2'd0, 1'b0, cyc + 2));
    wait_status(pc, a, 2'd0, 100, what);
    void'(release_gen(pc, c, 2'd1, 1'b1, cyc + 2));
    wait_status(pc, c, 2'd1, 100, what);
    tick(45);
    cmd_ready_force_low[pc] = 1'b0;

    foreach (rd[k])
      wait_until_done_releasing(pc, rd[k], 300, what);
    wait_until_done_releasing(pc, y, 300, what);
    settle_statuses(pc, what);
    show_record(what, pc);
    expect_cmd(what, pc, a, 2, SPARE_SECOND, 2'd2, -1, -1);
    expect_commands(what, pc, a, 3);
    expect_cmd(what, pc, b, 2, SPARE_SECOND, 2'd2, -1, -1);
    expect_commands(what, pc, b, 3);
    expect_cmd(what, pc, c, 1, SPARE_FIRST, 2'd1, -1, -1);
    expect_commands(what, pc, c, 2);
    expect_commands(what, pc, f, 2);
    expect_commands(what, pc, d, 1);
    expect_before(what, pc, a, 2, b, 2);
    expect_status_ready(pc, what);
  endtask

  task automatic test_replay_spare();
    int pcs [4];
    int banks [4];
    pcs   = '{5, 12, 19, 26};
    banks = '{2, 4, 6, 9};
    set_mode_all(MODE_DIRECTED);
    sts_hold_all = 1'b1;
    $display("replay_spare: waiting reads from cycle %0d", cyc);
    lost_read_case(pcs[0], banks[0], 15'h1234, 1'b0);
    lost_read_case(pcs[1], banks[1], 15'h1357, 1'b1);
    $display("replay_spare: owing and waiting reads from cycle %0d", cyc);
    lost_owed_case(pcs[2], banks[2], 15'h2468);
    $display("replay_spare: reissue order from cycle %0d", cyc);
    replay_order_case(pcs[3], banks[3], 15'h3579);
    sts_hold_all = 1'b0;
    drain(3000, "replay_spare");
    check_events("replay_spare", 16);
    foreach (pcs[i]) begin
      check_remap_channel(pcs[i] / 2, "replay_spare", 1);
      check_free_mask(pcs[i] * 16 + banks[i], "replay_spare");
    end
    $display("replay_spare: done at cycle %0d", cyc);
  endtask

  // ==========================================================================
  // Test: register bridge across a reset of either domain
  // ==========================================================================
  // Reset offsets in core cycles, counted for a core reset from the APB edge that takes the
  // access's setup phase, and for an APB reset from the start of that phase
  localparam int BRIDGE_CORE_OFFSETS = 48;
  localparam int BRIDGE_CORE_STEP    = 3;
  localparam int BRIDGE_APB_OFFSETS  = 24;

  // A core-domain write in the first APB cycles after a core reset can meet the reset
  // state and complete with PSLVERR, so it is repeated
  task automatic bridge_write(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    bit        err;
    bit        aborted;
    for (int n = 0; n < 8; n++) begin
      if (addr == REG_CTRL)
        en_state = 1;
      apb_xfer(1'b1, addr, value, 4'hF, data, err, aborted);
      if (addr == REG_CTRL)
        en_state = (!err && !aborted && value[0]) ? 2 : 0;
      if (!err && !aborted) begin
        if (addr == REG_CTRL && value[0])
          discard_mode = 1'b0;
        return;
      end
    end
    fail($sformatf("%s: write %03h = %08h refused 8 times after a core reset", what, addr, value));
  endtask

  // One access with core_rst_n falling offset core cycles after the edge that takes its
  // setup phase. A few idle APB cycles before it let the bridge see the core half idle, so
  // that this edge launches the request. The registers behind the top's core reset
  // register take their reset values at the third core edge after the fall. The trial is
  // in the window when that edge comes after the APB half's first synchronizer flop has
  // taken the acknowledge and before the APB half registers the response, which is 3 to 1
  // APB cycles before the completion.
  task automatic bridge_core_trial(input bit write, input int offset, output bit [31:0] data, output bit err,
                                   output bit in_window);
    bit      aborted;
    realtime cleared;
    realtime done_edge;
    cleared   = 0;
    done_edge = 0;
    repeat (4) @(posedge apb_clk);
    fork
      begin
        if (write)
          apb_xfer(1'b1, REG_TABLE_CMD, 32'(TABLE_REMAP) | 32'h100, 4'hF, data, err, aborted);
        else
          apb_xfer(1'b0, REG_TABLE_INDEX, 32'h0, 4'h0, data, err, aborted);
        done_edge = apb_edge_time;
      end
      begin
        wait (apb_psel === 1'b1);
        @(posedge apb_clk);
        repeat (offset) @(posedge core_clk);
        #(core_period_ps / 3);
        core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        cleared = $realtime;
      end
    join
    if (aborted)
      fail($sformatf("core reset %0d cycles into a %s: access not answered", offset, write ? "write" : "read"));
    in_window = cleared > done_edge - 3 * APB_PERIOD_PS && cleared < done_edge - APB_PERIOD_PS;
    tick(12);
    #(377.0);
    core_rst_n = 1'b1;
  endtask

  // A read of TABLE_INDEX, or a TABLE_CMD remap write outside discard mode, with the core
  // reset swept across its acknowledge. A read without PSLVERR must return the index
  // written before it, and the refused write always completes with PSLVERR.
  task automatic bridge_core_sweep(input bit write);
    string     what;
    int        hits;
    int        trials;
    bit [31:0] data;
    bit        err;
    bit        in_window;
    what   = write ? "bridge_reset: refused remap write" : "bridge_reset: TABLE_INDEX read";
    hits   = 0;
    trials = 0;
    for (int k = 0; k < BRIDGE_CORE_OFFSETS; k += BRIDGE_CORE_STEP) begin
      trials++;
      if (write)
        bridge_write(REG_CTRL, 32'h1, what);
      else
        bridge_write(REG_TABLE_INDEX, 32'h226, what);
      bridge_core_trial(write, k, data, err, in_window);
      $display("%s, core reset at offset %0d: pslverr %0d data %08h%s", what, k, err, data, in_window ? ", in the window" : "");
      if (in_window)
        hits++;
      if (write && !err)
        fail($sformatf("%s at core reset offset %0d completed without PSLVERR", what, k));
      if (!write && !err && data != 32'h226)
        fail($sformatf("%s at core reset offset %0d completed without PSLVERR and returned %08h, written 00000226", what,
                       k, data));
    end
    $display("%s: %0d of %0d trials in the window", what, hits, trials);
    if (hits == 0)
      fail($sformatf("%s: no trial of the sweep reset the core between the acknowledge and the response", what));
  endtask

  // A TABLE_INDEX write with apb_rst_n falling offset core cycles after its setup phase
  // begins. The write is performed whole or not at all, and no other register changes.
  task automatic bridge_apb_sweep();
    string     what;
    bit [31:0] data;
    bit        err;
    bit        aborted;
    bit [9:0]  previous;
    bit [9:0]  value;
    int        kept;
    int        performed;
    what = "bridge_reset: TABLE_INDEX write";
    apb_wr(REG_TABLE_WDATA_LO, 32'h5EED_0A11);
    apb_wr(REG_TABLE_WDATA_HI, 32'h5EED_0B22);
    lim_wr(REG_LIMIT, 32'h0123);
    lim_send(3, 3, 1'b0);
    apb_wr(REG_TABLE_INDEX, 32'h155);
    previous  = 10'h155;
    kept      = 0;
    performed = 0;
    for (int j = 0; j < BRIDGE_APB_OFFSETS; j++) begin
      value = 10'h2A0 + 10'(j);
      repeat (4) @(posedge apb_clk);
      fork
        apb_xfer(1'b1, REG_TABLE_INDEX, 32'(value), 4'hF, data, err, aborted);
        begin
          wait (apb_psel === 1'b1);
          repeat (j) @(posedge core_clk);
          #(core_period_ps / 3);
          apb_rst_n = 1'b0;
        end
      join
      repeat (3) @(posedge apb_clk);
      #(2222.0);
      apb_rst_n        = 1'b1;
      irq_remap_seen   = 1'b0;
      irq_refusal_seen = 1'b0;
      apb_rd(REG_TABLE_INDEX, data);
      $display("%s, APB reset at offset %0d: %s", what, j, (data[9:0] == value) ? "performed"
               : (data[9:0] == previous) ? "not performed" : $sformatf("index %03h", data[9:0]));
      if (data[9:0] == value)
        performed++;
      else if (data[9:0] == previous)
        kept++;
      else
        fail($sformatf("%s at APB reset offset %0d: TABLE_INDEX reads %03h, neither %03h before nor %03h written", what,
                       j, data[9:0], previous, value));
      previous = data[9:0];
    end
    $display("%s: %0d of %0d writes performed", what, performed, BRIDGE_APB_OFFSETS);
    if (kept == 0 || performed == 0)
      fail($sformatf("%s: the sweep did not cross the request, %0d writes performed and %0d not", what, performed, kept));
    apb_expect(REG_TABLE_WDATA_LO, 32'h5EED_0A11, 32'hFFFF_FFFF, {what, ", TABLE_WDATA_LO"});
    apb_expect(REG_TABLE_WDATA_HI, 32'h5EED_0B22, 32'hFFFF_FFFF, {what, ", TABLE_WDATA_HI"});
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ", CTRL"});
    apb_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, {what, ", STATUS"});
    lim_check(what, 3);
    check_counters(what);
  endtask

  // Core reset pulses of the integration minimum, with the rise moved across the APB cycle
  // in steps of about a core cycle. Setup edges are counted from the last APB edge before
  // the rise, from the edge ahead of the last one before the fall to the fourth after the
  // rise. Each phase takes every third edge, so every edge meets four phases.
  localparam int BRIDGE_PULSE_PS     = 3 * APB_PERIOD_PS;
  localparam int BRIDGE_PULSE_PHASES = 12;
  localparam int BRIDGE_PULSE_FIRST  = -(BRIDGE_PULSE_PS / APB_PERIOD_PS) - 1;
  localparam int BRIDGE_PULSE_LAST   = 4;
  localparam int BRIDGE_PULSE_STRIDE = 3;

  // One UE_LIMIT write whose setup phase starts at APB edge setup_edge, with core_rst_n
  // rising rise_ps after edge 0. UE_LIMIT is read back once the interface promises the
  // access is performed, three APB cycles after both the rise and the write's completion.
  task automatic bridge_pulse_trial(input int rise_ps, input int setup_edge, input bit [15:0] value,
                                    output bit err, output bit [31:0] data, output bit before_fall,
                                    output bit settled);
    bit      aborted;
    bit      read_err;
    realtime edge_zero;
    realtime setup_time;
    realtime fall_time;
    realtime rise_time;
    repeat (2) @(posedge apb_clk);
    @(negedge apb_clk);
    #(1000.0);
    edge_zero  = apb_edge_time + (1 - BRIDGE_PULSE_FIRST) * APB_PERIOD_PS;
    setup_time = edge_zero + setup_edge * APB_PERIOD_PS;
    rise_time  = edge_zero + rise_ps;
    fall_time  = rise_time - BRIDGE_PULSE_PS;

    // Called 6 ns after an edge, the bus master drives the setup phase 2 ns after the next one
    fork
      begin
        #(fall_time - $realtime);
        core_rst_n = 1'b0;
        #(BRIDGE_PULSE_PS);
        core_rst_n = 1'b1;
      end
      begin
        #((setup_edge - BRIDGE_PULSE_FIRST) * APB_PERIOD_PS);
        apb_xfer(1'b1, REG_LIMIT, 32'(value), 4'hF, data, err, aborted);
      end
    join
    if (aborted)
      fail($sformatf("bridge_reset: UE_LIMIT write at setup edge %0d, rise at %0d ps: not answered", setup_edge,
                     rise_ps));
    before_fall = setup_time < fall_time;
    settled     = setup_time >= rise_time + 3 * APB_PERIOD_PS;

    // Called at an edge, the read's setup phase starts at the next one
    repeat (2) @(posedge apb_clk);
    while ($realtime + APB_PERIOD_PS < rise_time + 3 * APB_PERIOD_PS)
      @(posedge apb_clk);
    apb_xfer(1'b0, REG_LIMIT, 32'h0, 4'h0, data, read_err, aborted);
    if (read_err || aborted)
      fail($sformatf("bridge_reset: UE_LIMIT read after the write at setup edge %0d, rise at %0d ps, refused",
                     setup_edge, rise_ps));
  endtask

  // For a pulse of three APB cycles a write that ends with PSLVERR was not performed or was
  // undone, so UE_LIMIT holds its reset value. A write that ends without error was performed.
  // When its setup phase started before the fall it was pending when the reset began, and
  // it could only complete without error if the core half acknowledged it before the reset
  // took effect, which then cleared it. A later one was performed after the reset.
  task automatic bridge_pulse_sweep();
    string     what;
    string     outcome;
    bit [15:0] value;
    bit [31:0] data;
    bit        err;
    bit        before_fall;
    bit        settled;
    int        rise_ps;
    int        refused;
    int        performed;
    int        cleared;
    what      = "bridge_reset: UE_LIMIT write";
    value     = 16'hA500;
    refused   = 0;
    performed = 0;
    cleared   = 0;
    for (int phase = 0; phase < BRIDGE_PULSE_PHASES; phase++) begin
      rise_ps = (2 * phase + 1) * APB_PERIOD_PS / (2 * BRIDGE_PULSE_PHASES);
      outcome = "";
      for (int setup_edge = BRIDGE_PULSE_FIRST + phase % BRIDGE_PULSE_STRIDE; setup_edge <= BRIDGE_PULSE_LAST;
           setup_edge += BRIDGE_PULSE_STRIDE) begin
        value++;
        bridge_pulse_trial(rise_ps, setup_edge, value, err, data, before_fall, settled);
        if (err) begin
          refused++;
          outcome = {outcome, " E"};
          if (data[15:0] != 16'h0)
            fail($sformatf("%s at setup edge %0d, rise at %0d ps: completed with PSLVERR and UE_LIMIT reads %04h, written %04h",
                           what, setup_edge, rise_ps, data[15:0], value));
          if (settled)
            fail($sformatf("%s at setup edge %0d, rise at %0d ps: completed with PSLVERR 3 APB cycles after the rise",
                           what, setup_edge, rise_ps));
        end else if (before_fall) begin
          cleared++;
          outcome = {outcome, " C"};
          if (data[15:0] != 16'h0)
            fail($sformatf("%s at setup edge %0d, rise at %0d ps: began before the fall, completed without PSLVERR and UE_LIMIT reads %04h, expected 0000",
                           what, setup_edge, rise_ps, data[15:0]));
        end else begin
          performed++;
          outcome = {outcome, " P"};
          if (data[15:0] != value)
            fail($sformatf("%s at setup edge %0d, rise at %0d ps: completed without PSLVERR and UE_LIMIT reads %04h, written %04h",
                           what, setup_edge, rise_ps, data[15:0], value));
        end
      end
      $display("%s, core_rst_n rising %0d ps after an APB edge, setup edges %0d to %0d by %0d:%s", what, rise_ps,
               BRIDGE_PULSE_FIRST + phase % BRIDGE_PULSE_STRIDE, BRIDGE_PULSE_LAST, BRIDGE_PULSE_STRIDE, outcome);
    end
    $display("%s: %0d refused, %0d performed, %0d performed and cleared by the reset", what, refused, performed, cleared);
    if (refused == 0 || performed == 0)
      fail($sformatf("%s: the pulse sweep did not cross the reset, %0d writes refused and %0d performed", what, refused,
                     performed));
    lim_wr(REG_LIMIT, 32'h0);
  endtask

  task automatic test_bridge_reset();
    int q;
    $display("bridge_reset: APB resets from cycle %0d", cyc);
    bridge_apb_sweep();
    $display("bridge_reset: core resets at a read from cycle %0d", cyc);
    bridge_core_sweep(1'b0);
    $display("bridge_reset: core resets at a refused write from cycle %0d", cyc);
    bridge_core_sweep(1'b1);
    $display("bridge_reset: core reset pulses across a UE_LIMIT write from cycle %0d", cyc);
    bridge_pulse_sweep();
    wait_init("bridge_reset");
    bridge_write(REG_CTRL, 32'h1, "bridge_reset");
    set_mode_all(MODE_DIRECTED);
    q = dpush(9, 1'b0, 3, 15'h0321, 1, cyc + 1);
    wait_done(9, q, 300, "bridge_reset");
    drain(1000, "bridge_reset");
  endtask

  // ==========================================================================
  // Uncorrectable-count limit: model
  // ==========================================================================
  localparam logic [11:0] REG_LIMIT     = 12'h150;
  localparam logic [11:0] REG_LIMIT_HIT = 12'h154;
  localparam int          STRAY_ENTRY   = 40;     // at or above the queue depth, so the status is stray

  // ras_irq rises 4 to 6 apb_clk edges after the hit bit of the model sets. The
  // count steps 3 core cycles or more after the status transfer (the group's
  // pulse comes 2 cycles after it), and the bit and the registered event at
  // that same edge, so the request leaves its register within 6 core cycles
  // (5 ns) of the transfer and the first or second APB edge after the bit
  // samples it. Two synchronizer flops, IRQ_STATUS and the ras_irq register
  // follow, which gives edge 4 or 5. One edge of margin is allowed for a
  // register more on either side of the crossing.
  localparam int          IRQ_EDGES_MIN = 4;
  localparam int          IRQ_EDGES_MAX = 6;

  int        lim_value     = 0;
  int        lim_count     [NUM_CHANNELS];
  bit [15:0] lim_hit       = '0;
  bit [2:0]  lim_enable    = '0;
  bit        lim_irq       = 1'b0;
  int        lim_events    = 0;
  longint    lim_event_apb = -100;
  longint    lim_last_sent [NUM_PC];

  // Statuses of the saturation run also carry the correctable bit
  bit        lim_ce        = 1'b0;
  int        lim_ce_count  [NUM_CHANNELS];

  // Register write placed by a trial. The core performs it at the edge at which the step of
  // the status transferred in lim_write_cycle reaches the count.
  longint    lim_write_cycle = -1;
  bit [11:0] lim_write_addr  = '0;
  bit [15:0] lim_write_data  = '0;

  // Steps and hits of the cycle whose transfers the falling edge shows. The cycle is
  // numbered from the time, as core_cycle numbers it at the same edge. A hit sets its bit at
  // the edge of its step, so it is applied in the same call as the step.
  always @(negedge core_clk)
    lim_sample($time / core_period_ps);

  function automatic void lim_sample(longint cycle);
    int        step;
    int        ce_step;
    int        from_count;
    int        to_count;
    bit        write_now;
    bit [15:0] hits;
    hits      = '0;
    write_now = core_rst_n === 1'b1 && cycle == lim_write_cycle;

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      step    = 0;
      ce_step = 0;
      for (int p = 2 * c; p <= 2 * c + 1; p++)
        if (core_rst_n === 1'b1 && sch_sts_valid[p] === 1'b1 && sch_sts_ready[p] === 1'b1) begin
          if (sch_sts_data[p * STS_W + STS_CE] === 1'b1)
            ce_step++;

          // Stray statuses hold back status ready like any other uncorrectable status
          if (sch_sts_data[p * STS_W + STS_UE] === 1'b1) begin
            step++;
            lim_last_sent[p] = cycle;
            last_ue_cyc[c]   = cycle;
          end
        end
      if (!discard_mode)
        lim_ce_count[c] = (lim_ce_count[c] + ce_step > 16'hFFFF) ? 16'hFFFF : lim_ce_count[c] + ce_step;

      // A clear of the count wins over its step
      if (write_now && lim_write_addr == REG_UE_COUNT + 12'(4 * c)) begin
        lim_count[c] = 0;
        continue;
      end
      if (step == 0 || discard_mode)
        continue;
      from_count = lim_count[c];
      to_count   = (from_count + step > 16'hFFFF) ? 16'hFFFF : from_count + step;
      lim_count[c] = to_count;

      // Judged against the limit before a write at the same edge
      if (lim_value != 0 && from_count < lim_value && to_count >= lim_value)
        hits[c] = 1'b1;
    end

    // Placed clear of hit bits, then the hits of the same edge, which win
    if (write_now && lim_write_addr == REG_LIMIT_HIT)
      lim_hit &= ~lim_write_data;
    if (hits != '0) begin
      lim_hit       |= hits;
      lim_events++;
      lim_event_apb  = apb_cyc;
      if (apb_rst_n === 1'b1)
        lim_irq = 1'b1;
    end

    // Placed limit write: later steps meet the new limit
    if (write_now && lim_write_addr == REG_LIMIT)
      lim_value = lim_write_data;
  endfunction

  // Core-domain registers of the change return to 0 in a core reset, the APB ones in an APB reset
  function automatic void lim_core_reset();
    lim_value       = 0;
    lim_hit         = '0;
    lim_write_cycle = -1;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      lim_count[c]    = 0;
      lim_ce_count[c] = 0;
    end
  endfunction

  initial begin
    lim_core_reset();
    foreach (lim_last_sent[p])
      lim_last_sent[p] = -1;
  end

  always @(negedge core_rst_n)
    lim_core_reset();

  always @(negedge apb_rst_n) begin
    lim_irq    = 1'b0;
    lim_enable = '0;
  end

  // ==========================================================================
  // Uncorrectable-count limit: stimulus and checks
  // ==========================================================================
  // Uncorrectable stray status on a pseudo-channel, transferred from cycle due
  function automatic void lim_push(int pc, longint due);
    status_t s;
    s = '{default: 0};
    s.entry   = 6'(STRAY_ENTRY + pc % 16);
    s.decided = 1'b1;
    s.discard = 1'b1;
    s.ue      = 1'b1;
    s.ce      = lim_ce;
    s.due     = due;
    sq[pc].push_back(s);
  endfunction

  // Stray statuses of one channel, as fast as status ready lets them go
  task automatic lim_send(input int ch, input int count, input bit both);
    int queued;
    int first;
    int last;
    first  = 2 * ch;
    last   = both ? 2 * ch + 1 : 2 * ch;
    queued = 0;
    while (queued < count) begin
      for (int p = first; p <= last; p++)
        if (queued < count && sq[p].size() == 0) begin
          lim_push(p, cyc);
          queued++;
        end
      tick(1);
    end
    for (int n = 0; sq[first].size() != 0 || sq[last].size() != 0 || sts_valid[first] || sts_valid[last]; n++) begin
      tick(1);
      if (n > 2000) begin
        fail($sformatf("limit: statuses of channel %0d not taken", ch));
        return;
      end
    end
    tick(12);
  endtask

  task automatic lim_wr(input bit [11:0] addr, input bit [31:0] data);
    apb_wr(addr, data);
    if (addr == REG_LIMIT)
      lim_value = data[15:0];
    if (addr == REG_LIMIT_HIT)
      lim_hit &= ~data[15:0];
    if (addr == REG_IRQ_STATUS && data[2])
      lim_irq = 1'b0;
    if (addr == REG_IRQ_ENABLE)
      lim_enable = data[2:0];
    if (addr >= REG_UE_COUNT && addr < REG_CE_COUNT)
      lim_count[(addr - REG_UE_COUNT) / 4] = 0;
    if (addr >= REG_CE_COUNT && addr < REG_CE_COUNT + 12'h40)
      lim_ce_count[(addr - REG_CE_COUNT) / 4] = 0;
  endtask

  // Reads come 12 core cycles or more after the last status, past its step, so the model
  // compares the registers as they stand. Only the read trials of the edges test place a read
  // near a step.
  task automatic lim_check(input string what, input int ch = -1);
    apb_expect(REG_LIMIT, 32'(lim_value), 32'hFFFF_FFFF, {what, " UE_LIMIT"});
    apb_expect(REG_LIMIT_HIT, 32'(lim_hit), 32'hFFFF_FFFF, {what, " UE_LIMIT_HIT"});
    if (ch >= 0)
      apb_expect(REG_UE_COUNT + 12'(4 * ch), 32'(lim_count[ch]), 32'hFFFF_FFFF, $sformatf("%s UE_COUNT[%0d]", what, ch));
  endtask

  task automatic lim_check_irq(input string what);
    bit [31:0] st;
    while (apb_cyc <= lim_event_apb + IRQ_EDGES_MAX)
      @(posedge apb_clk);
    apb_rd(REG_IRQ_STATUS, st);
    if (st != {29'h0, lim_irq, irq_remap_seen, irq_refusal_seen})
      fail($sformatf("%s: IRQ_STATUS %08h, expected limit %0d remap %0d refusal %0d", what, st, lim_irq, irq_remap_seen,
                     irq_refusal_seen));
    repeat (2) @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    if (ras_irq !== |(st[2:0] & lim_enable))
      fail($sformatf("%s: ras_irq %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, ras_irq, st[2:0], lim_enable));
  endtask

  // ras_irq must rise within the bound after the next hit, with IRQ_STATUS[2] clear and enabled
  int lim_irq_edges [int];

  task automatic lim_wait_irq(input string what, input int events_before);
    int edges;
    wait (lim_events > events_before);
    @(posedge core_clk);
    edges = 0;
    do begin
      @(posedge apb_clk);
      edges++;
      #(APB_DRIVE_DELAY);
    end while (ras_irq !== 1'b1 && edges <= IRQ_EDGES_MAX);
    if (!lim_irq_edges.exists(edges))
      lim_irq_edges[edges] = 0;
    lim_irq_edges[edges]++;
    if (edges < IRQ_EDGES_MIN || edges > IRQ_EDGES_MAX)
      fail($sformatf("%s: ras_irq rose %0d apb_clk edges after the hit's status, expected %0d to %0d", what, edges,
                     IRQ_EDGES_MIN, IRQ_EDGES_MAX));
  endtask

  // Write-1-to-clear of IRQ_STATUS[2] in every second APB cycle, back to back, while ras_irq
  // pulses are counted. A setting in the cycle of a clear keeps the bit for two cycles.
  bit lim_hammer_on    = 1'b0;
  int lim_pulses       = 0;
  int lim_long_pulses  = 0;

  task automatic lim_hammer(input int writes);
    bit [31:0] data;
    bit        err;
    bit        aborted;
    int        high;
    longint    last_write;
    lim_pulses      = 0;
    lim_long_pulses = 0;
    lim_hammer_on   = 1'b1;
    fork
      begin
        for (int k = 0; k < writes; k++) begin
          apb_xfer(1'b1, REG_IRQ_STATUS, 32'h4, 4'hF, data, err, aborted);
          if (err || aborted)
            fail("limit: IRQ_STATUS clear refused");
        end
        lim_hammer_on = 1'b0;
      end
      begin
        high       = 0;
        last_write = -1;
        while (lim_hammer_on || high != 0) begin
          @(negedge apb_clk);
          if (lim_hammer_on && apb_psel && apb_penable && apb_pready === 1'b1) begin
            if (last_write >= 0 && apb_cyc - last_write != 2)
              fail($sformatf("bench: IRQ_STATUS clears %0d APB cycles apart, not back to back", apb_cyc - last_write));
            last_write = apb_cyc;
          end
          if (ras_irq === 1'b1)
            high++;
          else if (high != 0) begin
            lim_pulses++;
            if (high >= 2)
              lim_long_pulses++;
            if (high > 2)
              fail($sformatf("limit: ras_irq high for %0d cycles under clears in every second cycle", high));
            high = 0;
          end
        end
      end
    join
    lim_irq = 1'b0;
  endtask

  // Count of channel ch to value, from 0 after a clear when needed
  task automatic lim_count_to(input int ch, input int value);
    if (lim_count[ch] > value)
      lim_wr(REG_UE_COUNT + 12'(4 * ch), 32'h0);
    if (value > lim_count[ch])
      lim_send(ch, value - lim_count[ch], 1'b0);
  endtask

  // One status on each listed pseudo-channel in the same cycle
  task automatic lim_together(input int pcs [$], input int offset);
    longint t;
    t = cyc + offset;
    foreach (pcs[i])
      lim_push(pcs[i], t);
    tick(offset + 20);
    foreach (pcs[i])
      if (lim_last_sent[pcs[i]] != lim_last_sent[pcs[0]])
        fail($sformatf("bench: statuses of pc %0d and pc %0d taken in cycles %0d and %0d, not together", pcs[0], pcs[i],
                       lim_last_sent[pcs[0]], lim_last_sent[pcs[i]]));
  endtask

  // Counts of every channel to one value, both pseudo-channels of a channel sending
  task automatic lim_send_all(input int value);
    int need [NUM_CHANNELS];
    int left;
    foreach (need[c])
      need[c] = value - lim_count[c];
    do begin
      left = 0;
      for (int p = 0; p < NUM_PC; p++)
        if (need[p / 2] > 0 && sq[p].size() == 0) begin
          lim_push(p, cyc);
          need[p / 2]--;
        end
      foreach (need[c])
        left += need[c];
      tick(1);
    end while (left > 0);
    for (int n = 0; n <= 2000; n++) begin
      left = 0;
      for (int p = 0; p < NUM_PC; p++)
        if (sq[p].size() != 0 || sts_valid[p])
          left++;
      if (left == 0)
        break;
      if (n == 2000)
        fail($sformatf("limit: statuses of %0d pseudo-channels not taken", left));
      tick(1);
    end
    tick(12);
  endtask

  // ==========================================================================
  // Test: uncorrectable-count limit
  // ==========================================================================
  task automatic test_ue_limit();
    bit [31:0] data;
    bit        err;
    bit        aborted;
    int        events_before;

    // Reset values, fields and refused partial writes
    lim_check("reset", 0);
    lim_check_irq("reset");
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    lim_wr(REG_LIMIT, 32'hFFFF_FFFF);
    lim_wr(REG_LIMIT_HIT, 32'hFFFF_FFFF);
    lim_check("all ones written");
    lim_wr(REG_LIMIT, 32'h5A5A_0003);
    lim_check("upper bits written");
    apb_xfer(1'b1, REG_LIMIT, 32'h0000_0007, 4'h3, data, err, aborted);
    if (!err)
      fail("UE_LIMIT write with pstrb 0011 without PSLVERR");
    apb_xfer(1'b1, REG_LIMIT_HIT, 32'h0000_FFFF, 4'h1, data, err, aborted);
    if (!err)
      fail("UE_LIMIT_HIT write with pstrb 0001 without PSLVERR");
    lim_check("partial writes");
    lim_wr(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE all ones");
    lim_wr(REG_IRQ_ENABLE, 32'h4);
    apb_expect(REG_IRQ_ENABLE, 32'h4, 32'hFFFF_FFFF, "IRQ_ENABLE limit bit");

    // A hit in every channel, made by either pseudo-channel
    $display("ue_limit: every channel from cycle %0d", cyc);
    lim_wr(REG_LIMIT, 32'd2);
    for (int c = 0; c < NUM_CHANNELS; c++)
      lim_push(2 * c + 1 - c % 2, cyc + 1 + c % 3);
    tick(30);
    lim_check("one below the limit");
    lim_check_irq("one below the limit");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      events_before = lim_events;
      lim_push(2 * c + c % 2, cyc + 2);
      lim_wait_irq($sformatf("channel %0d", c), events_before);
      apb_expect(REG_LIMIT_HIT, 32'(lim_hit), 32'hFFFF_FFFF, $sformatf("UE_LIMIT_HIT after the hit of channel %0d", c));
      lim_check_irq($sformatf("hit of channel %0d", c));
      lim_wr(REG_IRQ_STATUS, 32'h4);
      lim_check_irq($sformatf("hit of channel %0d cleared", c));
    end
    lim_send(4, 3, 1'b1);
    lim_check("counts past the limit", 4);
    lim_check_irq("counts past the limit");
    lim_wr(REG_LIMIT_HIT, 32'hFFFF_0000);
    lim_wr(REG_LIMIT_HIT, 32'h0000_5555);
    lim_check("half the hits cleared");
    lim_wr(REG_LIMIT_HIT, 32'hFFFF_FFFF);
    lim_check("all hits cleared");

    // No limit: counts pass every value without a hit
    $display("ue_limit: limit 0 from cycle %0d", cyc);
    lim_wr(REG_LIMIT, 32'h0);
    lim_wr(REG_UE_COUNT + 12'(4 * 5), 32'h0);
    lim_send(5, 9, 1'b1);
    lim_check("limit 0", 5);
    lim_check_irq("limit 0");

    // Limit written below, at and above a running count
    $display("ue_limit: limit writes from cycle %0d", cyc);
    lim_count_to(6, 10);
    lim_wr(REG_LIMIT, 32'd5);
    lim_check("limit written below the count", 6);
    lim_send(6, 1, 1'b0);
    lim_wr(REG_LIMIT, 32'd11);
    lim_check("limit written at the count", 6);
    lim_send(6, 1, 1'b0);
    lim_check("step from the limit", 6);
    lim_check_irq("limit written below and at the count");
    lim_wr(REG_LIMIT, 32'd14);
    lim_send(6, 1, 1'b0);
    lim_check("one below a limit written above", 6);
    events_before = lim_events;
    fork
      lim_send(6, 1, 1'b0);
      lim_wait_irq("limit written above the count", events_before);
    join
    lim_check("limit written above the count", 6);
    lim_check_irq("limit written above the count");
    lim_wr(REG_IRQ_STATUS, 32'h4);

    // Count cleared, then at the limit again, first with the hit bit still set
    $display("ue_limit: count cleared from cycle %0d", cyc);
    lim_wr(REG_UE_COUNT + 12'(4 * 6), 32'h0);
    lim_check("count cleared with the hit bit set", 6);
    lim_send(6, 13, 1'b0);
    lim_check_irq("count cleared, one below the limit");
    events_before = lim_events;
    fork
      lim_send(6, 1, 1'b0);
      lim_wait_irq("limit reached again", events_before);
    join
    lim_check("limit reached again", 6);
    lim_wr(REG_LIMIT_HIT, 32'h0000_0040);
    lim_wr(REG_IRQ_STATUS, 32'h4);
    lim_wr(REG_UE_COUNT + 12'(4 * 6), 32'h0);
    lim_send(6, 14, 1'b1);
    lim_check("limit reached a third time", 6);
    lim_check_irq("limit reached a third time");
    lim_wr(REG_IRQ_STATUS, 32'h4);

    // Steps of two: from limit-1 past it, from limit-2 onto it, from the limit above it
    $display("ue_limit: steps of two from cycle %0d", cyc);
    lim_wr(REG_LIMIT, 32'd5);
    lim_count_to(7, 4);
    lim_together('{14, 15}, 3);
    lim_check("step of two past the limit", 7);
    lim_count_to(7, 0);
    lim_count_to(7, 3);
    lim_wr(REG_LIMIT_HIT, 32'h0000_0080);
    lim_together('{14, 15}, 3);
    lim_check("step of two onto the limit", 7);
    lim_wr(REG_LIMIT_HIT, 32'h0000_0080);
    lim_together('{14, 15}, 3);
    lim_check("step of two from the limit", 7);
    lim_check_irq("steps of two");
    lim_wr(REG_IRQ_STATUS, 32'h4);
    lim_check_irq("steps of two cleared");

    // Two channels in one cycle make one setting, in two cycles two
    $display("ue_limit: two channels from cycle %0d", cyc);
    lim_wr(REG_LIMIT, 32'd3);
    for (int c = 8; c < 12; c++)
      lim_count_to(c, 2);
    fork
      lim_hammer(30);
      begin
        repeat (4) @(posedge apb_clk);
        lim_together('{16, 19}, 2);
      end
    join
    if (lim_pulses != 1)
      fail($sformatf("two channels at the limit in one cycle: %0d settings of IRQ_STATUS[2], expected 1", lim_pulses));
    lim_check("two channels in one cycle");
    fork
      lim_hammer(30);
      begin
        repeat (4) @(posedge apb_clk);
        lim_push(20, cyc + 2);
        lim_push(23, cyc + 3);
      end
    join
    if (lim_pulses != 2)
      fail($sformatf("two channels at the limit in consecutive cycles: %0d settings of IRQ_STATUS[2], expected 2",
                     lim_pulses));
    lim_check("two channels in consecutive cycles");
    lim_check_irq("two channels");

    // Hits meeting a clear of IRQ_STATUS[2]. The hits are 372 core cycles apart, an odd
    // number of APB cycles less 124 ps, so they fall on alternate cycles of the clears.
    $display("ue_limit: hits under clears from cycle %0d", cyc);
    for (int c = 12; c < 16; c++)
      lim_count_to(c, 2);
    fork
      lim_hammer(4 * 17 + 10);
      begin
        repeat (4) @(posedge apb_clk);
        for (int c = 12; c < 16; c++) begin
          lim_push(2 * c, cyc + 2);
          tick(24 * 15 + 12);
        end
      end
    join
    if (lim_pulses != 4)
      fail($sformatf("four hits under clears of IRQ_STATUS[2]: %0d settings seen", lim_pulses));
    if (lim_long_pulses == 0)
      fail("no hit's setting of IRQ_STATUS[2] met a clear in one APB cycle");
    $display("ue_limit: %0d of 4 settings met a clear", lim_long_pulses);
    lim_check("hits under clears");
    lim_check_irq("hits under clears");

    // ras_irq follows IRQ_STATUS[2] and IRQ_ENABLE[2]
    $display("ue_limit: enable from cycle %0d", cyc);
    lim_wr(REG_IRQ_ENABLE, 32'h0);
    lim_wr(REG_LIMIT_HIT, 32'hFFFF);
    lim_count_to(3, 0);
    lim_send(3, 3, 1'b0);
    lim_check_irq("hit with the interrupt disabled");
    lim_wr(REG_IRQ_ENABLE, 32'h3);
    lim_check_irq("other enables");
    lim_wr(REG_IRQ_ENABLE, 32'h4);
    lim_check_irq("limit enable set");
    lim_wr(REG_IRQ_STATUS, 32'h3);
    lim_check_irq("other bits cleared");
    lim_wr(REG_IRQ_STATUS, 32'h4);
    lim_check_irq("limit bit cleared");
    lim_check("end", 3);

    // A limit with bits set across the field, reached by every channel
    $display("ue_limit: limit 421 in every channel from cycle %0d", cyc);
    lim_wr(REG_LIMIT_HIT, 32'hFFFF);
    lim_wr(REG_LIMIT, 32'd421);
    lim_send_all(420);
    lim_check("every channel one below a limit of 421", 13);
    lim_send_all(421);
    lim_check("every channel at a limit of 421", 13);
    if (lim_hit != 16'hFFFF)
      fail($sformatf("model: hits %04h at a limit of 421", lim_hit));
    lim_check_irq("every channel at a limit of 421");
    lim_wr(REG_IRQ_STATUS, 32'h4);
    foreach (lim_irq_edges[e])
      $display("ue_limit: ras_irq %0d apb_clk edges after the hit's status in %0d hits", e, lim_irq_edges[e]);
  endtask

  // ==========================================================================
  // Test: uncorrectable-count limit across resets
  // ==========================================================================
  // ras_irq must hold its level over the next cycles of apb_clk
  bit lim_steady_done = 1'b0;

  task automatic lim_irq_steady(input string what, input int cycles, input bit level);
    repeat (cycles) begin
      @(negedge apb_clk);
      if (ras_irq !== level) begin
        fail($sformatf("%s: ras_irq %b, expected %b", what, ras_irq, level));
        return;
      end
    end
  endtask

  // Traffic on every pseudo-channel but those of channel 2, which takes the stray statuses,
  // and those of channels 10 and 11. Their rows are retired later, and wait_cmds needs a
  // sequence whose ring slot has not yet held a write.
  task automatic lim_traffic();
    setup_random(1);
    ue_pct = 0;
    foreach (mode[p])
      if (p inside {4, 5, [20:23]})
        mode[p] = MODE_IDLE;
  endtask

  task automatic lim_core_reset_end(input string what);
    set_mode_all(MODE_IDLE);
    for (int p = 0; p < NUM_PC; p++)
      release_all(p);
    wait_init(what);
    apb_wr(REG_CTRL, 32'h1);
  endtask

  // A hit's status transferred a number of core cycles before core_rst_n falls
  task automatic lim_core_reset_hit(input int lead, input bit must_set);
    bit [31:0] data;
    longint    t;
    lim_wr(REG_LIMIT, 32'd3);
    lim_count_to(2, 2);
    lim_traffic();
    tick(100);
    t = cyc + 3;
    lim_push(4, t);
    while (cyc < t + lead)
      tick(1);
    #(1234.0);
    core_rst_n = 1'b0;
    tick(20);
    #(377.0);
    core_rst_n = 1'b1;
    lim_core_reset_end($sformatf("core reset %0d cycles after a hit", lead));
    repeat (40) @(posedge apb_clk);
    apb_rd(REG_IRQ_STATUS, data);
    $display("ue_limit_reset: hit %0d core cycles before a core reset: IRQ_STATUS[2] %0d", lead, data[2]);
    if (must_set && !data[2])
      fail($sformatf("hit %0d core cycles before a core reset lost", lead));
    lim_irq = data[2];
    lim_check_irq($sformatf("hit %0d core cycles before a core reset", lead));
    lim_check($sformatf("core reset %0d cycles after a hit", lead), 2);
    lim_wr(REG_IRQ_STATUS, 32'h4);
  endtask

  // A hit's status transferred a number of core cycles before apb_rst_n falls, then the
  // first access after the reset. An earlier hit leaves IRQ_STATUS[2] set.
  task automatic lim_apb_reset_hit(input int lead);
    bit [31:0] data;
    bit        err;
    bit        aborted;
    longint    t;
    lim_wr(REG_LIMIT_HIT, 32'hFFFF);
    lim_count_to(2, 2);
    lim_wr(REG_IRQ_ENABLE, 32'h4);
    lim_send(2, 1, 1'b0);
    lim_count_to(2, 2);
    lim_check_irq("before an APB reset");
    t = cyc + 3;
    lim_push(4, t);
    while (cyc < t + lead)
      tick(1);
    #(1111.0);
    apb_rst_n = 1'b0;
    repeat (6) @(posedge apb_clk);
    #(2222.0);
    apb_rst_n = 1'b1;
    irq_remap_seen   = 1'b0;
    irq_refusal_seen = 1'b0;
    apb_xfer(1'b0, REG_IRQ_STATUS, 32'h0, 4'h0, data, err, aborted);
    if (err || aborted || data != 32'h0)
      fail($sformatf("IRQ_STATUS read in the first cycle after an APB reset %0d cycles after a hit: %08h pslverr %0d",
                     lead, data, err));
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after an APB reset");
    lim_wr(REG_IRQ_ENABLE, 32'h7);
    lim_irq_steady($sformatf("APB reset %0d cycles after a hit", lead), 40, 1'b0);
    lim_check_irq($sformatf("APB reset %0d cycles after a hit", lead));
    lim_check($sformatf("APB reset %0d cycles after a hit", lead), 2);
  endtask

  // A hit raised after apb_rst_n rises, but before the second apb_clk edge after the rise ends
  // the APB domain's reset, is dropped. The status is transferred 3 ns after the apb_clk edge
  // before the rise, so its event comes 7 to 12 ns after that edge for a step 3 to 8 core cycles
  // after the transfer, clear of the rise and of the reset's end 20 ns after the edge.
  task automatic lim_apb_release_hit();
    bit [31:0] data;
    bit        err;
    bit        aborted;
    realtime   edge_time;
    longint    t;
    int        events_before;
    $display("ue_limit_reset: hit as the APB reset ends from cycle %0d", cyc);
    lim_wr(REG_LIMIT_HIT, 32'hFFFF);
    lim_count_to(2, 2);
    @(posedge apb_clk);
    #(1111.0);
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    edge_time = $realtime;
    t = longint'($floor((edge_time + 3000.0 - core_period_ps / 2.0) / core_period_ps + 0.5));
    if (t < cyc + 2)
      fail($sformatf("bench: status cycle %0d too close to cycle %0d", t, cyc));
    events_before = lim_events;
    sts_valid_pct = 1000;
    lim_push(4, t);
    #(2222.0);
    apb_rst_n        = 1'b1;
    irq_remap_seen   = 1'b0;
    irq_refusal_seen = 1'b0;
    apb_xfer(1'b0, REG_IRQ_STATUS, 32'h0, 4'h0, data, err, aborted);
    if (err || aborted || data != 32'h0)
      fail($sformatf("IRQ_STATUS read in the first cycle after an APB reset that a hit ends: %08h pslverr %0d", data, err));
    if (lim_last_sent[4] != t)
      fail($sformatf("bench: status taken in cycle %0d, not %0d", lim_last_sent[4], t));
    if (lim_events == events_before)
      fail("bench: no hit as the APB reset ends");
    lim_irq = 1'b0;
    lim_wr(REG_IRQ_ENABLE, 32'h7);
    lim_irq_steady("hit as the APB reset ends", 40, 1'b0);
    lim_check_irq("hit as the APB reset ends");
    lim_check("hit as the APB reset ends", 2);
  endtask

  task automatic test_ue_limit_reset();
    bit [31:0] data;
    bit        err;
    bit        aborted;
    int        bank_index;
    int        events_before;
    int        remaps;
    int        refusals;

    // Core reset in traffic with IRQ_STATUS[2] set: the bit and ras_irq stay, the registers clear
    $display("ue_limit_reset: core reset with the bit set from cycle %0d", cyc);
    lim_wr(REG_IRQ_ENABLE, 32'h4);
    lim_wr(REG_LIMIT, 32'd3);
    lim_count_to(2, 2);
    events_before = lim_events;
    fork
      lim_send(2, 1, 1'b0);
      lim_wait_irq("before a core reset", events_before);
    join
    lim_count_to(9, 5);
    lim_check("before a core reset", 2);
    lim_traffic();
    tick(200);
    lim_steady_done = 1'b0;
    fork
      begin
        lim_irq_steady("core reset with IRQ_STATUS[2] set", 40, 1'b1);
        lim_steady_done = 1'b1;
      end
    join_none
    #(1234.0);
    core_rst_n = 1'b0;
    tick(10);
    apb_xfer(1'b0, REG_LIMIT_HIT, 32'h0, 4'h0, data, err, aborted);
    if (!err || data != 32'h0)
      fail($sformatf("UE_LIMIT_HIT read during a core reset: %08h pslverr %0d", data, err));
    apb_xfer(1'b1, REG_LIMIT, 32'd9, 4'hF, data, err, aborted);
    if (!err)
      fail("UE_LIMIT write during a core reset answered without PSLVERR");
    tick(5);
    #(377.0);
    core_rst_n = 1'b1;

    // First access after the core reset: performed, or refused with PSLVERR and not performed
    apb_xfer(1'b1, REG_LIMIT, 32'd7, 4'hF, data, err, aborted);
    if (aborted)
      fail("UE_LIMIT write in the first cycle after a core reset not answered");
    if (!err)
      lim_value = 7;
    $display("ue_limit_reset: UE_LIMIT write in the first cycle after a core reset: pslverr %0d", err);
    lim_core_reset_end("core reset with the bit set");
    wait (lim_steady_done);
    lim_check_irq("core reset with IRQ_STATUS[2] set");
    lim_check("core reset with the bit set", 2);
    apb_expect(REG_UE_COUNT + 12'(4 * 9), 32'h0, 32'hFFFF_FFFF, "UE_COUNT[9] after a core reset");
    lim_wr(REG_IRQ_STATUS, 32'h4);

    // Core reset with nothing in flight sets nothing, and an APB-domain access right after it completes
    $display("ue_limit_reset: quiet core reset from cycle %0d", cyc);
    core_reset_pulse(20);
    apb_xfer(1'b0, REG_IRQ_STATUS, 32'h0, 4'h0, data, err, aborted);
    if (err || aborted || data != 32'h0)
      fail($sformatf("IRQ_STATUS read in the first cycle after a core reset: %08h pslverr %0d", data, err));
    lim_core_reset_end("quiet core reset");
    lim_irq_steady("after a quiet core reset", 30, 1'b0);
    lim_check_irq("quiet core reset");

    // Hit in flight at a core reset. A hit 30 core cycles before it must be seen: its request
    // is raised within 6 cycles and stays for more than one apb_clk period (12 cycles).
    $display("ue_limit_reset: hits in flight at a core reset from cycle %0d", cyc);
    lim_core_reset_hit(30, 1'b1);
    lim_core_reset_hit(2, 1'b0);
    lim_core_reset_hit(8, 1'b0);

    // The handshake works after the core resets
    lim_wr(REG_LIMIT, 32'd2);
    lim_count_to(2, 1);
    lim_wr(REG_IRQ_ENABLE, 32'h4);
    events_before = lim_events;
    fork
      lim_send(2, 1, 1'b0);
      lim_wait_irq("first hit after the core resets", events_before);
    join
    lim_wr(REG_IRQ_STATUS, 32'h4);

    // Hits in flight at an APB reset, in traffic, leave IRQ_STATUS[2] clear after it
    $display("ue_limit_reset: hits in flight at an APB reset from cycle %0d", cyc);
    lim_wr(REG_LIMIT, 32'd3);
    lim_traffic();
    tick(100);
    lim_apb_reset_hit(2);
    lim_apb_reset_hit(9);
    lim_apb_reset_hit(30);
    drain(3000, "ue_limit_reset");
    lim_apb_release_hit();

    // A hit, a remap and a refusal during an APB reset set nothing after it
    $display("ue_limit_reset: events during an APB reset from cycle %0d", cyc);
    set_mode_all(MODE_DIRECTED);
    sts_hold_all = 1'b1;
    bank_index = 22 * 16 + 5;
    table_write(TABLE_FREE_MASK, bank_index, 64'hFFFF_FFFF);
    lim_wr(REG_LIMIT_HIT, 32'hFFFF);
    lim_count_to(2, 2);
    remaps   = remap_cnt;
    refusals = refusal_cnt;
    @(posedge apb_clk);
    #(1111.0);
    apb_rst_n = 1'b0;
    tick(40);
    retire_once(20, 3, 15'h0B0B, "remap during an APB reset");
    retire_once(22, 5, 15'h0D0D, "refusal during an APB reset");
    lim_send(2, 1, 1'b0);
    if (remap_cnt != remaps + 1 || refusal_cnt != refusals + 1)
      fail($sformatf("bench: %0d remaps and %0d refusals during the APB reset, expected one each", remap_cnt - remaps,
                     refusal_cnt - refusals));
    tick(60);
    @(posedge apb_clk);
    #(2222.0);
    apb_rst_n = 1'b1;
    irq_remap_seen   = 1'b0;
    irq_refusal_seen = 1'b0;
    apb_xfer(1'b0, REG_LIMIT_HIT, 32'h0, 4'h0, data, err, aborted);
    if (err || aborted || data != 32'(lim_hit))
      fail($sformatf("UE_LIMIT_HIT read in the first cycle after an APB reset: %08h pslverr %0d, expected %08h", data, err,
                     lim_hit));
    lim_wr(REG_IRQ_ENABLE, 32'h7);
    lim_irq_steady("after events during an APB reset", 40, 1'b0);
    lim_check_irq("events during an APB reset");
    lim_check("events during an APB reset", 2);
    apb_expect(REG_REMAP_COUNT, 32'(remap_cnt), 32'hFFFF, "REMAP_COUNT after an APB reset");
    apb_expect(REG_REFUSAL_COUNT, 32'(refusal_cnt), 32'hFFFF, "REFUSAL_COUNT after an APB reset");

    // Every event sets its bit again after the APB reset
    $display("ue_limit_reset: events after an APB reset from cycle %0d", cyc);
    retire_once(20, 3, 15'h0E0E, "remap after an APB reset");
    retire_once(22, 5, 15'h0F0F, "refusal after an APB reset");
    lim_wr(REG_LIMIT_HIT, 32'hFFFF);
    lim_count_to(2, 2);
    events_before = lim_events;
    lim_send(2, 1, 1'b0);
    sts_hold_all = 1'b0;
    drain(1000, "ue_limit_reset");
    lim_check_irq("events after an APB reset");
    lim_check("events after an APB reset", 2);
  endtask

  // ==========================================================================
  // Test: saturated count at the largest limit
  // ==========================================================================
  // Both pseudo-channels of every channel send stray statuses with both error bits as fast as
  // status ready allows, which is four in three cycles, so the counts need about 49,000 cycles
  // to come within one of saturation. Every count is read there, past bit 15, and channel 1
  // then saturates.
  task automatic lim_check_counts(input string what);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      apb_expect(REG_UE_COUNT + 12'(4 * c), 32'(lim_count[c]), 32'hFFFF_FFFF, $sformatf("%s UE_COUNT[%0d]", what, c));
      apb_expect(REG_CE_COUNT + 12'(4 * c), 32'(lim_ce_count[c]), 32'hFFFF_FFFF, $sformatf("%s CE_COUNT[%0d]", what, c));
    end
  endtask

  task automatic test_ue_limit_saturate();
    lim_ce = 1'b1;
    lim_wr(REG_IRQ_ENABLE, 32'h4);
    lim_wr(REG_LIMIT, 32'hFFFF);
    lim_send_all(16'hFFFE);
    lim_check("one below the largest limit", 1);
    lim_check_counts("one below the largest limit");
    lim_check_irq("one below the largest limit");
    lim_together('{2, 3}, 3);
    if (lim_count[1] != 16'hFFFF || lim_ce_count[1] != 16'hFFFF)
      fail($sformatf("bench: counts %0d and %0d after the step of two into saturation", lim_count[1], lim_ce_count[1]));
    lim_check("step of two into saturation", 1);
    lim_check_irq("step of two into saturation");
    lim_wr(REG_LIMIT_HIT, 32'h2);
    lim_wr(REG_IRQ_STATUS, 32'h4);
    lim_send(1, 40, 1'b1);
    lim_wr(REG_LIMIT, 32'hFFFF);
    lim_send(1, 1, 1'b0);
    lim_check("saturated count", 1);
    lim_check_counts("saturated counts");
    lim_check_irq("saturated count");
    lim_ce = 1'b0;
  endtask

  // ==========================================================================
  // Test: a step in the core cycle of a register write
  // ==========================================================================
  // The core domain performs an APB write in a cycle that the pins do not show, at a fixed
  // distance from the first core edge after the APB edge that samples the setup phase, as
  // long as the bridge is idle. The trial starts the write on a known APB edge, sends one
  // stray status at an offset from that core edge, and reads back the hit bit and the count.
  // APB edges drift 4 ps a cycle against the core edges, so the trial waits for an edge that
  // keeps the next few APB edges at least 40 ps ahead of their core edges.
  longint lim_trial_taken;

  // Offset of the status whose step meets a register write. Until it is found, the trials
  // take the hit bits and the count from the block, and after it the model places the write.
  bit lim_meet_known = 1'b0;
  int lim_meet       = 0;

  // One access of a trial, with a stray status of channel ch at an offset from the core edge
  task automatic lim_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input int ch,
                            input int offset, output bit [31:0] rdata);
    bit        err;
    bit        aborted;
    realtime   setup_edge;
    longint    base;
    longint    first;
    rdata = '0;
    repeat (6) @(posedge apb_clk);
    forever begin
      @(posedge apb_clk);
      setup_edge = $realtime + APB_PERIOD_PS;
      first = longint'($floor((setup_edge - core_period_ps / 2) / core_period_ps)) + 1;
      if (realtime'(core_period_ps / 2 + first * core_period_ps) - setup_edge >= 40.0)
        break;
    end
    base = first;
    #(APB_DRIVE_DELAY);
    if (cyc + 2 >= base + offset) begin
      fail($sformatf("bench: offset %0d too early for a trial", offset));
      return;
    end
    lim_push(2 * ch, base + offset);
    if (lim_meet_known && write) begin
      lim_write_cycle = base + lim_meet;
      lim_write_addr  = addr;
      lim_write_data  = wdata[15:0];
    end
    fork
      begin
        apb_xfer(write, addr, wdata, 4'hF, rdata, err, aborted);
        if (err || aborted)
          fail($sformatf("trial %0s %03h refused", write ? "write" : "read", addr));
      end
      begin
        @(posedge apb_clk);
        @(posedge core_clk);
        if (cyc != base)
          fail($sformatf("bench: first core edge after the setup edge is cycle %0d, computed %0d", cyc, base));
      end
    join
    tick(16);
    lim_trial_taken = lim_last_sent[2 * ch];
    if (lim_last_sent[2 * ch] != base + offset)
      fail($sformatf("bench: trial status taken in cycle %0d, not %0d", lim_last_sent[2 * ch], base + offset));
  endtask

  task automatic lim_trial(input bit [11:0] addr, input bit [31:0] wdata, input int ch, input int offset,
                           output bit hit, output int count);
    bit [31:0] data;
    lim_access(1'b1, addr, wdata, ch, offset, data);
    apb_rd(REG_LIMIT_HIT, data);
    hit = data[ch];
    if (!lim_meet_known)
      lim_hit = data[15:0];
    else if (data[15:0] != lim_hit)
      fail($sformatf("trial write %03h = %08h, status at offset %0d: UE_LIMIT_HIT %04h, model %04h", addr, wdata,
                     offset - lim_meet, data[15:0], lim_hit));
    apb_rd(REG_UE_COUNT + 12'(4 * ch), data);
    count = data;
    if (!lim_meet_known)
      lim_count[ch] = count;
    else if (count != lim_count[ch])
      fail($sformatf("trial write %03h = %08h, status at offset %0d: UE_COUNT[%0d] %0d, model %0d", addr, wdata,
                     offset - lim_meet, ch, count, lim_count[ch]));
    if (addr == REG_LIMIT && !lim_meet_known)
      lim_value = wdata[15:0];
    lim_write_cycle = -1;
  endtask

  // Limit, a count of 0 and the hit bit before a trial
  task automatic lim_prepare(input int ch, input int limit, input bit hit_bit);
    if (hit_bit && !lim_hit[ch]) begin
      if (lim_value != 1)
        lim_wr(REG_LIMIT, 32'd1);
      lim_count_to(ch, 0);
      lim_send(ch, 1, 1'b0);
    end
    if (!hit_bit && lim_hit[ch])
      lim_wr(REG_LIMIT_HIT, 32'(1 << ch));
    if (lim_value != limit)
      lim_wr(REG_LIMIT, 32'(limit));
    lim_count_to(ch, 0);
  endtask

  // Outcome of a clear of UE_COUNT against one step from 0 to a limit of 1: the step comes
  // before the clear (hit, count 0), in its cycle (no hit, count 0) or after it (hit, count 1)
  localparam int STEP_BEFORE = 0;
  localparam int STEP_MEETS  = 1;
  localparam int STEP_AFTER  = 2;

  task automatic lim_clear_trial(input int ch, input int offset, output int outcome);
    bit hit;
    int count;
    lim_prepare(ch, 1, 1'b0);
    lim_trial(REG_UE_COUNT + 12'(4 * ch), 32'h0, ch, offset, hit, count);
    if (hit && count == 0)
      outcome = STEP_BEFORE;
    else if (!hit && count == 0)
      outcome = STEP_MEETS;
    else if (hit && count == 1)
      outcome = STEP_AFTER;
    else begin
      outcome = -1;
      fail($sformatf("clear of UE_COUNT against a step at offset %0d: hit %0d count %0d", offset, hit, count));
    end
  endtask

  task automatic test_ue_limit_edges();
    int ch;
    int low;
    int high;
    int middle;
    int meet;
    int outcome;
    bit hit;
    int count;
    int offsets [3];
    bit clear_expect [3];
    bit raise_expect [3];
    bit lower_expect [3];
    bit passed_expect [3];
    bit count_seen [int];
    bit hit_seen [int];
    int last_count;
    int last_hit;
    bit [31:0] data;

    // Offset whose step meets the write: a clear in the cycle of a step leaves count 0 and no hit
    ch   = 13;
    low  = -12;
    high = 12;
    meet = NEVER[30:0];
    while (high - low > 1 && meet == NEVER[30:0]) begin
      middle = (low + high) / 2;
      lim_clear_trial(ch, middle, outcome);
      $display("ue_limit_edges: clear of UE_COUNT, step at offset %0d: %0s", middle,
               outcome == STEP_BEFORE ? "before" : outcome == STEP_MEETS ? "in the same cycle" : "after");
      if (outcome == STEP_BEFORE)
        low = middle;
      else if (outcome == STEP_AFTER)
        high = middle;
      else if (outcome == STEP_MEETS)
        meet = middle;
      else
        break;
    end
    if (meet == NEVER[30:0]) begin
      fail($sformatf("no step met a clear of UE_COUNT: offset %0d before it, offset %0d after it", low, high));
      return;
    end
    lim_meet       = meet;
    lim_meet_known = 1'b1;
    lim_clear_trial(ch, meet - 1, outcome);
    if (outcome != STEP_BEFORE)
      fail($sformatf("clear of UE_COUNT: step at offset %0d not before it", meet - 1));
    lim_clear_trial(ch, meet + 1, outcome);
    if (outcome != STEP_AFTER)
      fail($sformatf("clear of UE_COUNT: step at offset %0d not after it", meet + 1));

    // A hit sets its bit at the edge of its step, so a clear at a later edge clears it, and a
    // clear at the same edge loses to the set. A bit set one edge late would survive a clear
    // one edge after the step.
    offsets       = '{meet - 1, meet, meet + 1};
    clear_expect  = '{1'b0, 1'b1, 1'b1};
    raise_expect  = '{1'b0, 1'b0, 1'b1};
    lower_expect  = '{1'b1, 1'b1, 1'b0};
    passed_expect = '{1'b1, 1'b1, 1'b0};
    foreach (offsets[i]) begin
      lim_prepare(ch, 1, 1'b1);
      lim_trial(REG_LIMIT_HIT, 32'(1 << ch), ch, offsets[i], hit, count);
      if (hit != clear_expect[i])
        fail($sformatf("UE_LIMIT_HIT clear and a hit %0d cycles from it (status in cycle %0d): bit %0d, expected %0d",
                       offsets[i] - meet, lim_trial_taken, hit, clear_expect[i]));
    end

    // Steps up to the edge of a UE_LIMIT write meet the old limit, here none, and later steps the
    // new one. After a step at the write's edge the count stands at the new limit, so the next
    // steps set nothing either.
    foreach (offsets[i]) begin
      lim_prepare(ch, 0, 1'b0);
      lim_trial(REG_LIMIT, 32'd1, ch, offsets[i], hit, count);
      if (hit != raise_expect[i])
        fail($sformatf("UE_LIMIT written from 0 to 1 and a step to 1 %0d cycles from it (status in cycle %0d): hit %0d, expected %0d",
                       offsets[i] - meet, lim_trial_taken, hit, raise_expect[i]));
      lim_wr(REG_LIMIT_HIT, 32'(1 << ch));
      lim_wr(REG_IRQ_STATUS, 32'h4);
      lim_send(ch, 1, 1'b0);
      lim_together('{2 * ch, 2 * ch + 1}, 3);
      lim_check($sformatf("steps after a limit write %0d cycles from a step", offsets[i] - meet), ch);
      if (lim_hit[ch])
        fail("model: hit after the count reached the limit");
      lim_check_irq($sformatf("steps after a limit write %0d cycles from a step", offsets[i] - meet));
    end

    // The same with the count above the old limit, and with the old limit above the new one. A
    // step that reaches only the new limit at the write's edge is no hit, nor is the next step.
    for (int v = 0; v < 2; v++)
      for (int k = 0; k <= 1; k++) begin
        lim_prepare(ch, v == 0 ? 1 : 5, 1'b0);
        lim_count_to(ch, v == 0 ? 2 : 0);
        if (lim_hit[ch])
          lim_wr(REG_LIMIT_HIT, 32'(1 << ch));
        lim_trial(REG_LIMIT, v == 0 ? 32'd3 : 32'd1, ch, meet + k, hit, count);
        if (hit != (k >= 1))
          fail($sformatf("UE_LIMIT written from %0d to %0d and a step to it %0d cycles from it (status in cycle %0d): hit %0d, expected %0d",
                         v == 0 ? 1 : 5, v == 0 ? 3 : 1, k, lim_trial_taken, hit, k >= 1));
        if (k == 0) begin
          lim_send(ch, 1, 1'b0);
          lim_check($sformatf("step after a limit write from %0d at the step's edge", v == 0 ? 1 : 5), ch);
          if (lim_hit[ch])
            fail("model: hit after the count reached the limit at the write's edge");
        end
      end

    // A limit written at or below the count sets nothing, for steps of one and two
    for (int below = 0; below <= 1; below++) begin
      lim_prepare(ch, 0, 1'b0);
      lim_count_to(ch, 6);
      lim_wr(REG_LIMIT, 32'(6 - below));
      lim_send(ch, 1, 1'b0);
      lim_together('{2 * ch, 2 * ch + 1}, 3);
      lim_send(ch, 3, 1'b1);
      lim_check(below ? "limit written below the count" : "limit written at the count", ch);
      if (lim_hit[ch])
        fail("model: hit after a limit written at or below the count");
      lim_check_irq(below ? "limit written below the count" : "limit written at the count");
    end

    // A step onto the old limit at the write's edge is a hit, also when the limit is lowered
    // to none or raised. Raised from 3 to 5, the count then stands at 3 below the new limit, so
    // two more steps hit again.
    foreach (offsets[i]) begin
      lim_prepare(ch, 1, 1'b0);
      lim_trial(REG_LIMIT, 32'd0, ch, offsets[i], hit, count);
      if (hit != lower_expect[i])
        fail($sformatf("UE_LIMIT written from 1 to 0 and a step to 1 %0d cycles from it (status in cycle %0d): hit %0d, expected %0d",
                       offsets[i] - meet, lim_trial_taken, hit, lower_expect[i]));
    end
    foreach (offsets[i]) begin
      lim_prepare(ch, 3, 1'b0);
      lim_count_to(ch, 2);
      lim_trial(REG_LIMIT, 32'd5, ch, offsets[i], hit, count);
      if (hit != passed_expect[i])
        fail($sformatf("UE_LIMIT written from 3 to 5 and a step to 3 %0d cycles from it (status in cycle %0d): hit %0d, expected %0d",
                       offsets[i] - meet, lim_trial_taken, hit, passed_expect[i]));
      if (lim_hit[ch])
        lim_wr(REG_LIMIT_HIT, 32'(1 << ch));
      lim_send(ch, 1, 1'b0);
      if (lim_hit[ch])
        fail("model: hit below a raised limit");
      lim_send(ch, 1, 1'b0);
      lim_check($sformatf("at a limit raised to 5 %0d cycles from a step", offsets[i] - meet), ch);
      if (!lim_hit[ch])
        fail("model: no hit at a raised limit");
    end

    // Reads against a step, the status moved in single core cycles against the read's
    // sampling point. Both registers are read in the same way, so the last offset at which a
    // read of UE_COUNT returns the step must be the last at which a read of UE_LIMIT_HIT
    // returns the hit. A bit set one edge after the count reads 0 at that offset.
    for (int k = -1; k <= 1; k++) begin
      lim_prepare(ch, 1, 1'b0);
      lim_access(1'b0, REG_UE_COUNT + 12'(4 * ch), 32'h0, ch, meet + k, data);
      if (data > 32'h1)
        fail($sformatf("UE_COUNT read against a step %0d cycles from the write's edge: %0d", k, data));
      count_seen[k] = data == 32'h1;
      lim_prepare(ch, 1, 1'b0);
      lim_access(1'b0, REG_LIMIT_HIT, 32'h0, ch, meet + k, data);
      if (data[15:0] & ~(16'(1) << ch))
        fail($sformatf("UE_LIMIT_HIT read against a step of channel %0d: %04h", ch, data[15:0]));
      hit_seen[k] = data[ch];
    end
    last_count = NEVER[30:0];
    last_hit   = NEVER[30:0];
    for (int k = -1; k <= 1; k++) begin
      if (k > -1 && (count_seen[k] && !count_seen[k - 1] || hit_seen[k] && !hit_seen[k - 1]))
        fail($sformatf("reads against a step: offset %0d sees the step or the hit where offset %0d did not", k, k - 1));
      if (count_seen[k])
        last_count = k;
      if (hit_seen[k])
        last_hit = k;
      if (count_seen[k] != hit_seen[k])
        fail($sformatf("reads with the status %0d core cycles from the write's edge: UE_COUNT %0s the step, UE_LIMIT_HIT %0s the hit",
                       k, count_seen[k] ? "shows" : "does not show", hit_seen[k] ? "shows" : "does not show"));
    end
    $display("ue_limit_edges: the last status seen by a read is %0d core cycles from the write's edge in UE_COUNT, %0d in UE_LIMIT_HIT",
             last_count, last_hit);
    if (last_count == NEVER[30:0] || last_count == 1)
      fail("bench: the reads of UE_COUNT against a step do not change within the window");

    // The write's cycle has not moved
    lim_clear_trial(ch, meet, outcome);
    if (outcome != STEP_MEETS)
      fail($sformatf("clear of UE_COUNT no longer meets the step at offset %0d", meet));
    $display("ue_limit_edges: writes meet the step of a status %0d core cycles after the setup edge", meet);
    lim_check("edges", ch);
    lim_wr(REG_IRQ_STATUS, 32'h4);
    lim_check_irq("edges");
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  // A run names one test or several, separated by commas, and both domains are reset before
  // every test after the first, so that each starts as after start-up
  string test_list [$];

  localparam longint WATCHDOG_CYCLES = 40000;
  localparam longint SURVIVOR_CYCLES = 20000;
  localparam longint LIMIT_CYCLES    = 70000;

  function automatic bit known_test(string name);
    return name inside {"workload", "latency", "random", "retire_a", "retire_b", "reset_core", "reset_apb", "registers",
                        "entries", "completion", "survivors", "ue_limit", "ue_limit_edges", "ue_limit_reset",
                        "ue_limit_saturate", "replay_spare", "bridge_reset"};
  endfunction

  // The saturation run counts to 0xFFFF and the limit run has three parts, so they have longer
  // limits
  function automatic longint test_cycles(string name);
    case (name)
      "survivors":                     return SURVIVOR_CYCLES;
      "ue_limit", "ue_limit_saturate": return LIMIT_CYCLES;
      default:                         return WATCHDOG_CYCLES;
    endcase
  endfunction

  function automatic bit starts_enabled(string name);
    return !(name inside {"retire_b", "registers"});
  endfunction

  function automatic void split_tests(string text);
    int from;
    test_list.delete();
    from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // Both domains reset together, from a quiet block
  task automatic reset_both(input string what);
    set_mode_all(MODE_IDLE);
    sts_hold_all = 1'b0;
    drain(3000, what);
    #(1234.0);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    tick(20);
    #(377.0);
    apb_rst_n        = 1'b1;
    irq_remap_seen   = 1'b0;
    irq_refusal_seen = 1'b0;
    #(4321.0);
    core_rst_n = 1'b1;
  endtask

  // The limit run takes the edges and the resets after the register checks, with both
  // domains reset before each part
  task automatic lim_restart(input string what);
    $display("ue_limit: both resets before the %s from cycle %0d", what, cyc);
    reset_both(what);
    lim_core_reset_end(what);
    lim_check({what, ", reset values"});
    lim_check_irq({what, ", reset values"});
  endtask

  // Scheduler model and traffic settings as the run starts with them
  function automatic void traffic_defaults();
    write_pct      = 400;
    fmt_pct        = 0;
    cpl_ready_pct  = 1000;
    cmd_ready_pct  = 1000;
    sts_valid_pct  = 1000;
    sts_delay_min  = 27;
    sts_delay_max  = 27;
    sts_reorder    = 1'b0;
    ue_pct         = 0;
    ce_pct         = 0;
    bank_event_cap = 12;
    rand_cols      = 4;
    for (int p = 0; p < NUM_PC; p++) begin
      req_pct[p]             = 500;
      cmd_ready_force_low[p] = 1'b0;
      cpl_ready_force_low[p] = 1'b0;
      stall_seq[p]           = -1;
    end
  endfunction

  task automatic restart(input string name);
    $display("%s: both resets before the test from cycle %0d", name, cyc);
    reset_both(name);
    traffic_defaults();
    for (int p = 0; p < NUM_PC; p++)
      release_all(p);
    wait_init(name);
    if (starts_enabled(name))
      apb_wr(REG_CTRL, 32'h1);
  endtask

  // Each test runs in a process of its own, started by the run below, so that the simulator
  // builds each apart. A test in one process would make one function of the whole bench,
  // which the compiler takes far too long over.
  string current_test = "";
  int    test_serial  = 0;
  int    tests_ended  = 0;

  initial begin : run_workload
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "workload") begin
        test_workload();
        tests_ended++;
      end
    end
  end

  initial begin : run_latency
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "latency") begin
        test_latency();
        tests_ended++;
      end
    end
  end

  initial begin : run_random
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "random") begin
        test_random();
        tests_ended++;
      end
    end
  end

  initial begin : run_retire_a
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "retire_a") begin
        test_retire_a();
        tests_ended++;
      end
    end
  end

  initial begin : run_retire_b
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "retire_b") begin
        test_retire_b();
        tests_ended++;
      end
    end
  end

  initial begin : run_reset_core
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "reset_core") begin
        test_reset_core();
        tests_ended++;
      end
    end
  end

  initial begin : run_reset_apb
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "reset_apb") begin
        test_reset_apb();
        tests_ended++;
      end
    end
  end

  initial begin : run_registers
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "registers") begin
        test_registers();
        tests_ended++;
      end
    end
  end

  initial begin : run_entries
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "entries") begin
        test_entries();
        tests_ended++;
      end
    end
  end

  initial begin : run_completion
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "completion") begin
        test_completion();
        tests_ended++;
      end
    end
  end

  initial begin : run_survivors
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "survivors") begin
        test_survivors();
        tests_ended++;
      end
    end
  end

  initial begin : run_replay_spare
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "replay_spare") begin
        test_replay_spare();
        tests_ended++;
      end
    end
  end

  initial begin : run_bridge_reset
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "bridge_reset") begin
        test_bridge_reset();
        tests_ended++;
      end
    end
  end

  initial begin : run_ue_limit_edges
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "ue_limit_edges") begin
        test_ue_limit_edges();
        tests_ended++;
      end
    end
  end

  initial begin : run_ue_limit_reset
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "ue_limit_reset") begin
        test_ue_limit_reset();
        tests_ended++;
      end
    end
  end

  initial begin : run_ue_limit_saturate
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "ue_limit_saturate") begin
        test_ue_limit_saturate();
        tests_ended++;
      end
    end
  end

  initial begin : run_ue_limit
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (current_test == "ue_limit") begin
        test_ue_limit();
        lim_restart("edges");
        test_ue_limit_edges();
        lim_restart("resets");
        test_ue_limit_reset();
        tests_ended++;
      end
    end
  end

  task automatic run_test(input string name);
    current_test = name;
    test_serial++;
    wait (tests_ended == test_serial);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    split_tests(test_name);
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("trace_pc=%d", trace_pc))
      ;
    if ($value$plusargs("errors_shown=%d", errors_shown))
      ;
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    for (int p = 0; p < NUM_PC; p++) begin
      mode[p] = MODE_IDLE;
      req_pct[p] = 500;
      last_stall[p] = -100;
      cmd_ready_force_low[p] = 1'b0;
      cpl_ready_force_low[p] = 1'b0;
      stall_seq[p] = -1;
    end
    model_init();
    $display("test %s seed %0d core period %0d ps queue depth %0d", test_name, seed, core_period_ps, QUEUE_DEPTH);
    foreach (test_list[i])
      if (!known_test(test_list[i]))
        fail($sformatf("unknown test %s", test_list[i]));
    if (errors == 0) begin
      start_up();
      foreach (test_list[i]) begin
        if (i > 0)
          restart(test_list[i]);
        $display("test %s: from cycle %0d", test_list[i], cyc);
        run_test(test_list[i]);
      end
    end
    $display("test %s: %0d core cycles, %0d requests, %0d APB accesses in %0d APB cycles", test_name, cyc, sum_accepts(),
             apb_completed, apb_cyc);
    for (int p = 0; p < NUM_PC; p++)
      if (deferred_ready[p].size() != 0)
        fail($sformatf("pc %0d: noc_req_ready of %0d cycles from cycle %0d never judged, its reads unsettled at the end",
                       p, deferred_ready[p].size(), deferred_ready[p][0].cyc));
    $display("test %s: noc_req_ready checked in %0d pseudo-channel cycles, %0d of them later, %0d cut by a core reset",
             test_name, ready_checked, deferred_total, deferred_cut);
    $display("test %s: noc_req_ready bounded in %0d cycles by CTRL writes and %0d behind held completions", test_name,
             bound_enable, bound_slots);
    finished = 1'b1;
    $finish;
  end

  function automatic int sum_accepts();
    int n;
    n = 0;
    for (int p = 0; p < NUM_PC; p++)
      n += accepts[p];
    return n;
  endfunction

  // Watchdog
  longint watchdog_limit = 0;

  initial begin : watchdog
    wait (test_list.size() != 0);
    foreach (test_list[i])
      watchdog_limit += test_cycles(test_list[i]);
    wait (cyc >= watchdog_limit);
    fail($sformatf("watchdog: run did not end in %0d core cycles", watchdog_limit));
    $finish;
  end

endmodule
