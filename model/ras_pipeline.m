-- ============================================================================
-- ras_pipeline.m
-- Poison path and replay, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  -- Drain configuration: the liveness pass ends in the time limit only at
  -- two requests, and the covers are off
  DRAIN_CHECK   : false;

  -- Replay configuration: four reads of one row on pseudo-channel 0, so that
  -- a spare can fail while a read still waits for its reissue. Only the cover
  -- of that case is on.
  REPLAY_CHECK  : false;

  PCS           : 2;
  ROWS          : (REPLAY_CHECK ? 1 : 2);
  SPARES        : 2;
  DEPTH         : (REPLAY_CHECK ? 4 : 3);
  HOLD_ROWS     : 2;
  TABLE_SLOTS   : 2;
  CREDITS       : 2;

  OUTSTANDING   : (DRAIN_CHECK ? 3 : (REPLAY_CHECK ? 6 : 4));
  REQUEST_LIMIT : (DRAIN_CHECK ? 2 : (REPLAY_CHECK ? 4 : 3));
  POISON_LIMIT  : (DRAIN_CHECK ? 2 : (REPLAY_CHECK ? 2 : 3));

  -- Cycles between two stack admissions
  ADMIT_GAP : 3;

  NO_DATA : REQUEST_LIMIT + 1;

type
  pc_t      : 0..PCS-1;
  row_t     : 0..ROWS+SPARES-1;
  orig_t    : 0..ROWS-1;
  spare_t   : 0..SPARES-1;
  entry_t   : 0..DEPTH-1;
  gen_t     : 0..3;
  seq_t     : 0..REQUEST_LIMIT;
  data_t    : 0..NO_DATA;
  hold_t    : 0..HOLD_ROWS-1;
  slot_t    : 0..TABLE_SLOTS-1;
  fifo_t    : 0..CREDITS-1;
  count_t   : 0..CREDITS;
  out_t     : 0..OUTSTANDING-1;
  issue_t   : 0..3;
  timer_t   : 0..ADMIT_GAP;
  kind_t    : enum { REMAP, REPEAT, REFUSAL };
  row_state : enum { ROW_FREE, ROW_WAIT, ROW_REPLAY };
  hold_set  : array [hold_t] of boolean;

  entry_rec : record
    valid     : boolean;
    write     : boolean;
    original  : orig_t;
    row       : row_t;
    gen       : gen_t;
    owed      : boolean;
    issued    : boolean;
    done      : boolean;
    fresh     : boolean;
    by_bcast  : boolean;
    mask      : hold_set;
    replay    : hold_set;
    tslot_hit : boolean;
    tslot     : slot_t;
    seq       : seq_t;
    expected  : seq_t;
    value     : data_t;
    issues    : issue_t;
  end;

  select_rec : record
    valid : boolean;
    entry : entry_t;
  end;

  command_rec : record
    valid : boolean;
    entry : entry_t;
    write : boolean;
    row   : row_t;
    gen   : gen_t;
    seq   : seq_t;
    issue : issue_t;
  end;

  request_rec : record
    valid    : boolean;
    write    : boolean;
    original : orig_t;
    seq      : seq_t;
    expected : seq_t;
  end;

  status_rec : record
    valid  : boolean;
    entry  : entry_t;
    gen    : gen_t;
    poison : boolean;
    row    : row_t;
    seq    : seq_t;
    issue  : issue_t;
  end;

  sched_rec : record
    valid : boolean;
    entry : entry_t;
    gen   : gen_t;
    row   : row_t;
    seq   : seq_t;
    issue : issue_t;
  end;

  enter_rec : record
    valid  : boolean;
    onehot : hold_set;
    row    : row_t;
  end;

  event_rec : record
    pc       : pc_t;
    row      : row_t;
    original : row_t;
    slot     : slot_t;
    slot_hit : boolean;
  end;

  hold_rec : record
    state   : row_state;
    pending : boolean;
    event   : event_rec;
  end;

  slot_rec : record
    valid    : boolean;
    pc       : pc_t;
    original : row_t;
    spare    : spare_t;
  end;

  broadcast_rec : record
    valid    : boolean;
    kind     : kind_t;
    pc       : pc_t;
    slot     : slot_t;
    original : row_t;
    old_row  : row_t;
    new_row  : row_t;
  end;

  decide_rec : record
    valid    : boolean;
    event    : event_rec;
    mask     : array [spare_t] of boolean;
    remap    : slot_rec;
  end;

  owner_rec : record
    given    : boolean;
    original : row_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- group, per pseudo-channel
  request_reg  : array [pc_t] of request_rec;
  entries      : array [pc_t] of array [entry_t] of entry_rec;
  select_reg   : array [pc_t] of select_rec;
  command_reg  : array [pc_t] of command_rec;
  write_done   : array [pc_t] of select_rec;
  status_reg   : array [pc_t] of status_rec;
  status_ready : array [pc_t] of boolean;
  enter_reg    : array [pc_t] of enter_rec;
  deferred_reg : array [pc_t] of enter_rec;

  -- group, per channel
  hold         : array [hold_t] of hold_rec;
  applied      : hold_set;
  clear_reg    : hold_set;
  loaded_reg   : hold_set;
  applied_bc   : broadcast_rec;
  turn         : boolean;
  group_table  : array [slot_t] of slot_rec;
  credits      : count_t;
  credit_in    : boolean;
  priority     : hold_set;
  event_reg    : record valid : boolean; event : event_rec; end;
  bcast_in     : broadcast_rec;

  -- stack
  fifo         : array [fifo_t] of event_rec;
  fifo_count   : count_t;
  credit_reg   : boolean;
  admit_timer  : timer_t;
  decide_stage : decide_rec;
  write_stage  : record valid : boolean; event : event_rec; kind : kind_t; slot : slot_t; spare : spare_t; end;
  free_mask    : array [pc_t] of array [spare_t] of boolean;
  remap_table  : array [slot_t] of slot_rec;
  slot_used    : array [slot_t] of boolean;
  bcast_reg    : broadcast_rec;

  -- scheduler and checker
  scheduler    : array [pc_t] of array [out_t] of sched_rec;
  memory       : array [pc_t] of array [row_t] of data_t;
  last_write   : array [pc_t] of array [orig_t] of seq_t;
  write_row    : array [seq_t] of row_t;
  owner        : array [pc_t] of array [spare_t] of owner_rec;
  next_seq     : 0..REQUEST_LIMIT+1;
  poison_left  : 0..POISON_LIMIT;
  kept_row     : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function spare_row(s : spare_t) : row_t;
begin
  return ROWS + s;
end;

function table_map(p : pc_t; r : orig_t) : row_t;
begin
  for k : slot_t do
    if group_table[k].valid & group_table[k].pc = p & group_table[k].original = r then
      return spare_row(group_table[k].spare);
    end;
  end;
  return r;
end;

-- A read that owed a status at the match keeps the row of its command, so
-- only entries waiting to be loaded are compared.
function entry_follows(p : pc_t; i : entry_t) : boolean;
begin
  if !entries[p][i].valid then
    return true;
  end;
  if entries[p][i].done | entries[p][i].issued then
    return true;
  end;
  return entries[p][i].row = table_map(p, entries[p][i].original);
end;

function any_of(s : hold_set) : boolean;
begin
  return exists h : hold_t do s[h] end;
end;

function free_entries(p : pc_t) : 0..DEPTH;
var n : 0..DEPTH;
begin
  n := 0;
  for i : entry_t do
    if !entries[p][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function answer_ok(p : pc_t; a : 0..OUTSTANDING*2) : boolean;
begin
  return a = 0 | (status_ready[p] & scheduler[p][(a - 1) / 2].valid);
end;

function poisons(a : 0..OUTSTANDING*2) : 0..1;
begin
  return (a != 0 & (a - 1) % 2 = 1) ? 1 : 0;
end;

function idle_everywhere() : boolean;
begin
  return (forall p : pc_t do
            !request_reg[p].valid & !select_reg[p].valid & !command_reg[p].valid & !status_reg[p].valid &
            !write_done[p].valid &
            (forall i : entry_t do !entries[p][i].valid end) &
            (forall o : out_t do !scheduler[p][o].valid end)
          end) &
         (forall h : hold_t do hold[h].state = ROW_FREE end) &
         !event_reg.valid & fifo_count = 0 & !decide_stage.valid & !write_stage.valid &
         !bcast_reg.valid & !bcast_in.valid;
end;

procedure clear_entry(var e : entry_rec);
begin
  e.valid := false;
  undefine e.write;
  undefine e.original;
  undefine e.row;
  undefine e.gen;
  undefine e.owed;
  undefine e.issued;
  undefine e.done;
  undefine e.fresh;
  undefine e.by_bcast;
  undefine e.mask;
  undefine e.replay;
  undefine e.tslot_hit;
  undefine e.tslot;
  undefine e.seq;
  undefine e.expected;
  undefine e.value;
  undefine e.issues;
end;

procedure clear_select(var s : select_rec);
begin
  s.valid := false;
  undefine s.entry;
end;

procedure clear_command(var c : command_rec);
begin
  c.valid := false;
  undefine c.entry;
  undefine c.write;
  undefine c.row;
  undefine c.gen;
  undefine c.seq;
  undefine c.issue;
end;

procedure clear_status(var s : status_rec);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.gen;
  undefine s.poison;
  undefine s.row;
  undefine s.seq;
  undefine s.issue;
end;

procedure clear_sched(var s : sched_rec);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.gen;
  undefine s.row;
  undefine s.seq;
  undefine s.issue;
end;

procedure clear_enter(var e : enter_rec);
begin
  e.valid := false;
  undefine e.onehot;
  undefine e.row;
end;

procedure clear_broadcast(var b : broadcast_rec);
begin
  b.valid := false;
  undefine b.kind;
  undefine b.pc;
  undefine b.slot;
  undefine b.original;
  undefine b.old_row;
  undefine b.new_row;
end;

procedure clear_hold(var r : hold_rec);
begin
  r.state := ROW_FREE;
  r.pending := false;
  undefine r.event;
end;

procedure clear_slot(var s : slot_rec);
begin
  s.valid := false;
  undefine s.pc;
  undefine s.original;
  undefine s.spare;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after initialization"
begin
  for p : pc_t do
    request_reg[p].valid := false;
    undefine request_reg[p].write;
    undefine request_reg[p].original;
    undefine request_reg[p].seq;
    undefine request_reg[p].expected;
    for i : entry_t do
      clear_entry(entries[p][i]);
    end;
    clear_select(select_reg[p]);
    clear_command(command_reg[p]);
    clear_select(write_done[p]);
    clear_status(status_reg[p]);
    status_ready[p] := false;
    clear_enter(enter_reg[p]);
    clear_enter(deferred_reg[p]);
    for o : out_t do
      clear_sched(scheduler[p][o]);
    end;
    for r : row_t do
      memory[p][r] := (r < ROWS ? 0 : NO_DATA);
    end;
    for r : orig_t do
      last_write[p][r] := 0;
    end;
    for s : spare_t do
      free_mask[p][s] := false;
      owner[p][s].given := false;
      undefine owner[p][s].original;
    end;
  end;
  for h : hold_t do
    clear_hold(hold[h]);
    applied[h] := false;
    clear_reg[h] := false;
    loaded_reg[h] := false;
    priority[h] := true;
  end;
  clear_broadcast(applied_bc);
  turn := false;
  for k : slot_t do
    clear_slot(group_table[k]);
    clear_slot(remap_table[k]);
    slot_used[k] := false;
  end;
  undefine write_row;
  credits := CREDITS;
  credit_in := false;
  event_reg.valid := false;
  undefine event_reg.event;
  clear_broadcast(bcast_in);
  clear_broadcast(bcast_reg);
  undefine fifo;
  fifo_count := 0;
  credit_reg := false;
  admit_timer := 0;
  decide_stage.valid := false;
  undefine decide_stage.event;
  undefine decide_stage.mask;
  undefine decide_stage.remap;
  write_stage.valid := false;
  undefine write_stage.event;
  undefine write_stage.kind;
  undefine write_stage.slot;
  undefine write_stage.spare;
  next_seq := 1;
  poison_left := POISON_LIMIT;
  kept_row := false;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: request is 0 for none, else pc, operation and row.
-- ready has one sch_cmd_ready bit per pseudo-channel. answer0 and answer1
-- are 0 for no status, else the scheduler slot and poison of each
-- pseudo-channel.
ruleset request : 0..PCS*2*ROWS; ready : 0..3; answer0 : 0..OUTSTANDING*2; answer1 : 0..OUTSTANDING*2 do
  rule "cycle"
    (request = 0 | next_seq <= REQUEST_LIMIT) &
    (!REPLAY_CHECK | request <= 2 * ROWS) &
    answer_ok(0, answer0) & answer_ok(1, answer1) &
    poisons(answer0) + poisons(answer1) <= poison_left
  ==>
  var old           : array [pc_t] of array [entry_t] of entry_rec;
      old_applied   : hold_set;
      done_entry    : entry_t;
      ci            : entry_t;
      old_hold      : array [hold_t] of hold_rec;
      pin_ready     : array [pc_t] of boolean;
      answer        : array [pc_t] of 0..OUTSTANDING*2;
      sts_in        : array [pc_t] of status_rec;
      req_valid     : boolean;
      req_pc        : pc_t;
      new_request   : request_rec;
      free_start    : array [pc_t] of 0..DEPTH;

      -- status decode
      current       : array [pc_t] of boolean;
      stale         : array [pc_t] of boolean;
      pending_ue    : array [pc_t] of boolean;
      poison_valid  : array [pc_t] of boolean;
      needs_event   : array [pc_t] of boolean;
      poison_event  : array [pc_t] of event_rec;

      -- hold
      bc_valid      : boolean;
      bc_row        : hold_set;
      first_free    : hold_set;
      last_free     : hold_set;
      target        : array [pc_t] of hold_set;
      load          : array [pc_t] of hold_set;
      capture       : array [pc_t] of hold_set;
      row_clear     : hold_set;
      clear_next    : hold_set;
      mark_any      : array [pc_t] of boolean;
      replay_pending : array [pc_t] of hold_set;
      wait_hit      : boolean;
      replay_hit    : boolean;
      found         : boolean;
      found_high    : boolean;
      free_count    : 0..HOLD_ROWS;
      claims        : 0..2*PCS;
      room          : 0..HOLD_ROWS;
      matches       : 0..HOLD_ROWS;

      -- uplink
      any_pending   : boolean;
      have_credit   : boolean;
      rr_grant      : hold_set;
      rr_send       : boolean;
      sent          : hold_set;
      bypass_grant  : array [pc_t] of boolean;
      bypass_send   : boolean;

      -- queue
      bc_redirect   : boolean;
      enter_serve   : boolean;
      enter_later   : boolean;
      serve_onehot  : hold_set;
      key_row       : row_t;
      row_match     : boolean;
      bc_hit        : array [entry_t] of boolean;
      enter_hit     : array [entry_t] of boolean;
      mark          : array [entry_t] of boolean;
      waiting       : array [entry_t] of boolean;
      remark        : array [entry_t] of boolean;
      new_hits      : hold_set;
      mask_next     : hold_set;
      selectable    : array [entry_t] of boolean;
      grant_valid   : boolean;
      grant         : entry_t;
      cancel        : boolean;
      command_free  : boolean;
      load_valid    : boolean;
      advance       : boolean;
      allocate      : boolean;
      alloc_index   : entry_t;
      alloc_row     : row_t;
      alloc_hit     : boolean;
      alloc_slot    : slot_t;
      alloc_bcast   : boolean;
      release       : boolean;
      write_release : boolean;
      is_current    : boolean;
      is_stale      : boolean;
      load_entry    : boolean;

      -- stack
      admit         : boolean;
      event         : event_rec;
      k             : slot_t;
      s             : spare_t;
      o             : out_t;
      cur_bcast     : broadcast_rec;
      cur_event_reg : boolean;
      cur_event     : event_rec;
  begin
    -- ------------------------------------------------------------------
    -- Inputs
    -- ------------------------------------------------------------------
    pin_ready[0] := ready % 2 = 1;
    pin_ready[1] := ready >= 2;
    answer[0] := answer0;
    answer[1] := answer1;
    req_valid := request != 0;
    if req_valid then
      req_pc := (request - 1) / (2 * ROWS);
      new_request.valid := true;
      new_request.write := ((request - 1) / ROWS) % 2 = 1;
      new_request.original := (request - 1) % ROWS;
      new_request.seq := next_seq;
    else
      undefine req_pc;
      undefine new_request;
    end;
    for p : pc_t do
      clear_status(sts_in[p]);
      if answer[p] != 0 then
        o := (answer[p] - 1) / 2;
        sts_in[p].valid := true;
        sts_in[p].entry := scheduler[p][o].entry;
        sts_in[p].gen := scheduler[p][o].gen;
        sts_in[p].poison := (answer[p] - 1) % 2 = 1;
        sts_in[p].row := scheduler[p][o].row;
        sts_in[p].seq := scheduler[p][o].seq;
        sts_in[p].issue := scheduler[p][o].issue;
        for oo : out_t do
          if oo >= o & oo < OUTSTANDING - 1 then
            scheduler[p][oo] := scheduler[p][oo + 1];
          end;
        end;
        clear_sched(scheduler[p][OUTSTANDING - 1]);
        if sts_in[p].poison then
          poison_left := poison_left - 1;
        end;
      end;
      free_start[p] := free_entries(p) - (request_reg[p].valid ? 1 : 0);
    end;
    old := entries;
    old_hold := hold;
    old_applied := applied;
    cur_bcast := bcast_in;
    cur_event_reg := event_reg.valid;
    if cur_event_reg then
      cur_event := event_reg.event;
    else
      undefine cur_event;
    end;

    -- ------------------------------------------------------------------
    -- Stack: write stage (cycle 5) before the read so that a conflict shows
    -- ------------------------------------------------------------------
    clear_broadcast(bcast_in);
    if bcast_reg.valid then
      bcast_in := bcast_reg;
    end;
    clear_broadcast(bcast_reg);

    admit := fifo_count > 0 & admit_timer = 0;
    if write_stage.valid then
      assert !admit "single-port macro read and written in one cycle";
      event := write_stage.event;
      if write_stage.kind = REMAP then
        s := write_stage.spare;
        assert !owner[event.pc][s].given "spare given to two rows";
        owner[event.pc][s].given := true;
        owner[event.pc][s].original := event.original;
        free_mask[event.pc][s] := true;
        k := write_stage.slot;
        remap_table[k].valid := true;
        remap_table[k].pc := event.pc;
        remap_table[k].original := event.original;
        remap_table[k].spare := s;
        slot_used[k] := true;
        bcast_reg.new_row := spare_row(s);
      elsif write_stage.kind = REPEAT then
        k := write_stage.slot;
        bcast_reg.new_row := spare_row(remap_table[k].spare);
      else
        k := write_stage.slot;
        bcast_reg.new_row := event.row;
      end;
      bcast_reg.valid := true;
      bcast_reg.kind := write_stage.kind;
      bcast_reg.pc := event.pc;
      bcast_reg.slot := k;
      bcast_reg.original := event.original;
      bcast_reg.old_row := event.row;
    end;

    -- decide stage (cycle 4)
    write_stage.valid := false;
    undefine write_stage.event;
    undefine write_stage.kind;
    undefine write_stage.slot;
    undefine write_stage.spare;
    if decide_stage.valid then
      event := decide_stage.event;
      write_stage.valid := true;
      write_stage.event := event;
      write_stage.slot := 0;
      write_stage.spare := 0;
      if !event.slot_hit then
        found := false;
        for j : slot_t do
          if !found & !slot_used[j] then
            found := true;
            write_stage.slot := j;
          end;
        end;
        write_stage.kind := REFUSAL;
        if found then
          for t : spare_t do
            if write_stage.kind = REFUSAL & !decide_stage.mask[t] then
              write_stage.kind := REMAP;
              write_stage.spare := t;
            end;
          end;
        end;
        if write_stage.kind = REFUSAL then
          write_stage.slot := 0;
        end;
      else
        write_stage.slot := event.slot;
        assert decide_stage.remap.valid "slot hit on an empty remap slot";
        if event.row = spare_row(decide_stage.remap.spare) then
          write_stage.kind := REFUSAL;
          for t : spare_t do
            if write_stage.kind = REFUSAL & !decide_stage.mask[t] then
              write_stage.kind := REMAP;
              write_stage.spare := t;
            end;
          end;
        else
          write_stage.kind := REPEAT;
        end;
      end;
    end;

    -- admission and macro read (cycle 3)
    decide_stage.valid := false;
    undefine decide_stage.event;
    undefine decide_stage.mask;
    undefine decide_stage.remap;
    if admit then
      event := fifo[0];
      for j : fifo_t do
        if j < fifo_count - 1 then
          fifo[j] := fifo[j + 1];
        end;
      end;
      undefine fifo[fifo_count - 1];
      fifo_count := fifo_count - 1;
      admit_timer := ADMIT_GAP - 1;
      decide_stage.valid := true;
      decide_stage.event := event;
      for t : spare_t do
        decide_stage.mask[t] := free_mask[event.pc][t];
      end;
      if event.slot_hit then
        decide_stage.remap := remap_table[event.slot];
      else
        clear_slot(decide_stage.remap);
      end;
    elsif admit_timer > 0 then
      admit_timer := admit_timer - 1;
    end;

    -- intake (cycle 2)
    if cur_event_reg then
      assert fifo_count < CREDITS "event into a full stack FIFO";
      fifo[fifo_count] := cur_event;
      fifo_count := fifo_count + 1;
    end;

    -- ------------------------------------------------------------------
    -- Group: status decode
    -- ------------------------------------------------------------------
    for p : pc_t do
      current[p] := false;
      stale[p] := false;
      pending_ue[p] := status_reg[p].valid & status_reg[p].poison;
      undefine poison_event[p];
      if status_reg[p].valid then
        alias e : old[p][status_reg[p].entry] do
          if e.valid & !e.write then
            current[p] := e.issued & status_reg[p].gen = e.gen;
            stale[p] := status_reg[p].gen != e.gen & e.owed;
          end;
          assert current[p] | stale[p] "stray status";
          if current[p] then
            assert status_reg[p].seq = e.seq & status_reg[p].issue = e.issues "stale status completes an entry";
          end;
          -- the event fields come from the entry in every cycle
          if e.valid then
            poison_event[p].pc := p;
            poison_event[p].row := e.row;
            poison_event[p].slot_hit := e.tslot_hit;
            poison_event[p].slot := e.tslot;
            poison_event[p].original := (e.tslot_hit ? group_table[e.tslot].original : e.row);
          end;
        end;
      end;
      poison_valid[p] := current[p] & status_reg[p].poison;
      if poison_valid[p] then
        assert poison_event[p].row = status_reg[p].row "event names a row the command did not carry";
      end;
    end;

    -- ------------------------------------------------------------------
    -- Group: hold rows
    -- ------------------------------------------------------------------
    bc_valid := cur_bcast.valid;
    matches := 0;
    for h : hold_t do
      bc_row[h] := bc_valid & old_hold[h].state != ROW_FREE & old_hold[h].event.pc = cur_bcast.pc &
                   old_hold[h].event.row = cur_bcast.old_row;
      if bc_row[h] then
        assert !old_hold[h].pending "broadcast for an unsent event";
        matches := matches + 1;
      end;
    end;
    if bc_valid then
      assert matches = 1 "event not answered by exactly one broadcast";
    end;

    found := false;
    found_high := false;
    for h : hold_t do
      first_free[h] := false;
      last_free[h] := false;
    end;
    for h : hold_t do
      if old_hold[h].state = ROW_FREE & !found then
        first_free[h] := true;
        found := true;
      end;
      if old_hold[HOLD_ROWS - 1 - h].state = ROW_FREE & !found_high then
        last_free[HOLD_ROWS - 1 - h] := true;
        found_high := true;
      end;
    end;

    for p : pc_t do
      needs_event[p] := false;
      wait_hit := false;
      replay_hit := false;
      for h : hold_t do
        target[p][h] := false;
      end;
      if poison_valid[p] then
        for h : hold_t do
          if old_hold[h].state != ROW_FREE & old_hold[h].event.pc = p &
             old_hold[h].event.row = poison_event[p].row then
            if old_hold[h].state = ROW_REPLAY then
              replay_hit := true;
              target[p][h] := true;
            else
              wait_hit := true;
            end;
          end;
        end;
        needs_event[p] := !wait_hit &
                          !(bc_valid & cur_bcast.pc = p & cur_bcast.old_row = poison_event[p].row);
        if !replay_hit then
          target[p] := (p = 0 ? first_free : last_free);
        end;
      end;
      for h : hold_t do
        load[p][h] := needs_event[p] & target[p][h];
        capture[p][h] := pending_ue[p] & (p = 0 ? first_free[h] : (last_free[h] & !(pending_ue[0] & first_free[h])));
      end;
      if needs_event[p] then
        assert any_of(target[p]) "hold overflow";
      end;
    end;
    for h : hold_t do
      assert !(load[0][h] & load[1][h]) "two statuses enter one hold row";
      for p : pc_t do
        if load[p][h] & old_hold[h].state = ROW_FREE then
          assert capture[p][h] "hold row entered without its status's fields";
        end;
      end;
    end;

    -- replays still to be loaded, and marks of this cycle
    for p : pc_t do
      mark_any[p] := false;
      for h : hold_t do
        replay_pending[p][h] := exists i : entry_t do old[p][i].valid & old[p][i].replay[h] end;
      end;
      if bc_valid & cur_bcast.kind != REFUSAL & cur_bcast.pc = p then
        mark_any[p] := exists i : entry_t do
          old[p][i].valid & old[p][i].row = cur_bcast.old_row &
          ((old[p][i].issued & !old[p][i].write & !old[p][i].owed) | any_of(old[p][i].replay))
        end;
      end;
    end;
    for h : hold_t do
      row_clear[h] := clear_reg[h] & !loaded_reg[h];
    end;
    for h : hold_t do
      if bc_row[h] then
        clear_next[h] := cur_bcast.kind = REFUSAL | !mark_any[old_hold[h].event.pc];
      else
        clear_next[h] := old_hold[h].state = ROW_REPLAY & !row_clear[h] &
                         !replay_pending[old_hold[h].event.pc][h];
      end;
    end;

    -- ------------------------------------------------------------------
    -- Group: uplink, round robin over rows with a bypass for a new event
    -- ------------------------------------------------------------------
    any_pending := exists h : hold_t do old_hold[h].pending end;
    have_credit := credits != (event_reg.valid ? 1 : 0);
    found := false;
    for h : hold_t do
      rr_grant[h] := false;
    end;
    for h : hold_t do
      if old_hold[h].pending & priority[h] & !found then
        rr_grant[h] := true;
        found := true;
      end;
    end;
    for h : hold_t do
      if old_hold[h].pending & !found then
        rr_grant[h] := true;
        found := true;
      end;
    end;
    rr_send := any_pending & have_credit;
    found := false;
    for p : pc_t do
      bypass_grant[p] := false;
      if pending_ue[p] & !found & !any_pending & have_credit then
        bypass_grant[p] := true;
        found := true;
      end;
    end;
    bypass_send := exists p : pc_t do bypass_grant[p] & needs_event[p] end;
    for h : hold_t do
      sent[h] := rr_send & rr_grant[h];
    end;

    credits := credits + (credit_in ? 1 : 0) - (event_reg.valid ? 1 : 0);
    credit_in := credit_reg;
    credit_reg := admit;
    event_reg.valid := rr_send | bypass_send;
    if rr_send then
      for h : hold_t do
        if rr_grant[h] then
          event_reg.event := old_hold[h].event;
        end;
      end;
      found := false;
      for h : hold_t do
        priority[h] := found;
        if rr_grant[h] then
          found := true;
        end;
      end;
    elsif bypass_send then
      for p : pc_t do
        if bypass_grant[p] then
          event_reg.event := poison_event[p];
        end;
      end;
    else
      undefine event_reg.event;
    end;

    -- ------------------------------------------------------------------
    -- Group: hold row state
    -- ------------------------------------------------------------------
    for h : hold_t do
      if load[0][h] | load[1][h] then
        hold[h].state := ROW_WAIT;
        hold[h].pending := (load[0][h] ? !bypass_grant[0] : !bypass_grant[1]);
      elsif row_clear[h] then
        hold[h].state := ROW_FREE;
        hold[h].pending := false;
      else
        if applied[h] & old_hold[h].state != ROW_FREE then
          hold[h].state := ROW_REPLAY;
        end;
        if sent[h] then
          hold[h].pending := false;
        end;
      end;
      if capture[0][h] then
        hold[h].event := poison_event[0];
      elsif capture[1][h] then
        hold[h].event := poison_event[1];
      elsif applied[h] then
        -- the row names the spare until its replays are loaded
        hold[h].event.row := applied_bc.new_row;
        hold[h].event.original := applied_bc.original;
        hold[h].event.slot_hit := true;
        hold[h].event.slot := applied_bc.slot;
      end;
      if hold[h].state = ROW_FREE then
        undefine hold[h].event;
      end;
    end;
    for h : hold_t do
      applied[h] := bc_row[h] & !load[0][h] & !load[1][h];
      clear_reg[h] := clear_next[h];
      loaded_reg[h] := load[0][h] | load[1][h];
    end;
    if exists h : hold_t do applied[h] end then
      applied_bc := cur_bcast;
    else
      clear_broadcast(applied_bc);
    end;

    -- status ready: room = free rows - statuses in decode - raised readies
    free_count := 0;
    for h : hold_t do
      if old_hold[h].state = ROW_FREE then
        free_count := free_count + 1;
      end;
    end;
    claims := 0;
    for p : pc_t do
      claims := claims + (pending_ue[p] ? 1 : 0) + (status_ready[p] ? 1 : 0);
    end;
    room := (free_count > claims ? free_count - claims : 0);
    status_ready[0] := room >= 2 | (room = 1 & !turn);
    status_ready[1] := room >= 2 | (room = 1 & turn);
    if room = 1 then
      turn := !turn;
    end;

    -- ------------------------------------------------------------------
    -- Group: queues, per pseudo-channel
    -- ------------------------------------------------------------------
    for p : pc_t do
      bc_redirect := bc_valid & cur_bcast.kind != REFUSAL & cur_bcast.pc = p;
      enter_serve := !bc_redirect & (deferred_reg[p].valid | enter_reg[p].valid);
      enter_later := enter_reg[p].valid & (bc_redirect | deferred_reg[p].valid);
      if deferred_reg[p].valid then
        serve_onehot := deferred_reg[p].onehot;
      elsif enter_reg[p].valid then
        serve_onehot := enter_reg[p].onehot;
      else
        undefine serve_onehot;
      end;
      if bc_redirect then
        key_row := cur_bcast.old_row;
      elsif deferred_reg[p].valid then
        key_row := deferred_reg[p].row;
      elsif enter_reg[p].valid then
        key_row := enter_reg[p].row;
      else
        undefine key_row;
      end;

      -- matches, marks and selectable entries
      for i : entry_t do
        bc_hit[i] := false;
        enter_hit[i] := false;
        mark[i] := false;
        waiting[i] := false;
        remark[i] := false;
        selectable[i] := false;
        if old[p][i].valid then
          row_match := (bc_redirect | enter_serve) & old[p][i].row = key_row;
          bc_hit[i] := bc_redirect & row_match;
          enter_hit[i] := enter_serve & row_match;
          mark[i] := bc_hit[i] & old[p][i].issued & !old[p][i].write & !old[p][i].owed &
                     !(current[p] & status_reg[p].entry = i);
          -- a read still waiting for an earlier reissue joins this replay
          -- with its generation as it is
          waiting[i] := any_of(old[p][i].replay);
          remark[i] := bc_hit[i] & waiting[i];
          selectable[i] := !old[p][i].issued & !old[p][i].done &
                           !(exists h : hold_t do old[p][i].mask[h] & !row_clear[h] end) &
                           !(select_reg[p].valid & select_reg[p].entry = i);
        end;
      end;
      grant_valid := false;
      undefine grant;
      for i : entry_t do
        if selectable[i] & (!grant_valid | old[p][i].seq < old[p][grant].seq) then
          grant_valid := true;
          grant := i;
        end;
      end;

      -- select stage, cancelled by any compare of this pseudo-channel
      cancel := select_reg[p].valid &
                (any_of(old[p][select_reg[p].entry].mask) | enter_reg[p].valid | deferred_reg[p].valid | bc_redirect);
      command_free := !command_reg[p].valid | pin_ready[p];
      load_valid := select_reg[p].valid & !cancel & command_free;
      advance := (!select_reg[p].valid | command_free) & !cancel;

      -- scheduler pin
      if command_reg[p].valid & pin_ready[p] then
        ci := command_reg[p].entry;
        if command_reg[p].write then
          for j : entry_t do
            if j != ci & old[p][j].valid & !old[p][j].write & any_of(old[p][j].replay) &
               old[p][j].row = command_reg[p].row & old[p][j].seq < command_reg[p].seq then
              error "younger write overtakes a read waiting for replay";
            end;
          end;
          memory[p][command_reg[p].row] := command_reg[p].seq;
          write_row[command_reg[p].seq] := command_reg[p].row;
        else
          found := false;
          for oo : out_t do
            if !found & !scheduler[p][oo].valid then
              found := true;
              scheduler[p][oo].valid := true;
              scheduler[p][oo].entry := command_reg[p].entry;
              scheduler[p][oo].gen := command_reg[p].gen;
              scheduler[p][oo].row := command_reg[p].row;
              scheduler[p][oo].seq := command_reg[p].seq;
              scheduler[p][oo].issue := command_reg[p].issue;
            end;
          end;
          assert found "scheduler model full";
          -- a read takes the data of its row at the transfer
          if old[p][ci].valid & old[p][ci].seq = command_reg[p].seq & old[p][ci].gen = command_reg[p].gen &
             old[p][ci].issues = command_reg[p].issue then
            entries[p][ci].value := memory[p][command_reg[p].row];
          end;
        end;
      end;
      write_release := write_done[p].valid;
      if write_release then
        done_entry := write_done[p].entry;
      else
        undefine done_entry;
      end;
      clear_select(write_done[p]);
      if command_reg[p].valid & pin_ready[p] & command_reg[p].write then
        write_done[p].valid := true;
        write_done[p].entry := command_reg[p].entry;
      end;

      -- command register
      if command_free then
        clear_command(command_reg[p]);
        if load_valid then
          ci := select_reg[p].entry;
          alias e : old[p][ci] do
            assert e.row = table_map(p, e.original) "command leaves with a row the table does not give";
            if any_of(e.replay) then
              for j : entry_t do
                if j != ci & old[p][j].valid & !old[p][j].write & any_of(old[p][j].replay) &
                   old[p][j].original = e.original & old[p][j].seq < e.seq then
                  error "reissue out of acceptance order";
                end;
              end;
            end;
            command_reg[p].valid := true;
            command_reg[p].entry := ci;
            command_reg[p].write := e.write;
            command_reg[p].row := e.row;
            command_reg[p].gen := e.gen;
            command_reg[p].seq := e.seq;
            command_reg[p].issue := (e.issues + 1) % 4;
          end;
        end;
      end;

      -- ingress lookup (cycle 1), against the table and the broadcast
      allocate := false;
      undefine alloc_index;
      undefine alloc_row;
      undefine alloc_hit;
      undefine alloc_slot;
      undefine alloc_bcast;
      if request_reg[p].valid then
        alloc_bcast := bc_redirect & cur_bcast.original = request_reg[p].original;
        alloc_row := request_reg[p].original;
        alloc_hit := false;
        alloc_slot := 0;
        if alloc_bcast then
          alloc_row := cur_bcast.new_row;
          alloc_hit := true;
          alloc_slot := cur_bcast.slot;
        else
          for kk : slot_t do
            if group_table[kk].valid & group_table[kk].pc = p & group_table[kk].original = request_reg[p].original then
              alloc_row := spare_row(group_table[kk].spare);
              alloc_hit := true;
              alloc_slot := kk;
            end;
          end;
        end;
        found := false;
        for j : entry_t do
          if !found & !old[p][j].valid then
            found := true;
            alloc_index := j;
          end;
        end;
        assert found "request accepted without a free entry";
        allocate := true;
      end;

      -- entry control
      for i : entry_t do
        alias e : entries[p][i] do
          if old[p][i].valid then
            is_current := current[p] & status_reg[p].entry = i;
            is_stale := stale[p] & status_reg[p].entry = i;
            load_entry := load_valid & select_reg[p].entry = i;
            release := (is_current & !old[p][i].owed) | (is_stale & old[p][i].done) |
                       (write_release & done_entry = i);

            -- completion and the data it returns
            if is_current & !status_reg[p].poison then
              if e.expected = 0 then
                assert (e.value = 0 & status_reg[p].row < ROWS) |
                       (e.value = NO_DATA & status_reg[p].row >= ROWS) "read returns data it should not";
              else
                assert !isundefined(write_row[e.expected]) "read overtook an older write";
                if write_row[e.expected] = status_reg[p].row then
                  assert e.value = e.expected "read returns data of another write";
                else
                  assert status_reg[p].row >= ROWS & e.value = NO_DATA "read misses its write";
                end;
              end;
            end;

            if mark[i] | is_current then
              e.issued := false;
            elsif load_entry then
              e.issued := true;
              e.issues := (e.issues + 1) % 4;
              undefine e.value;
            end;
            if is_current & old[p][i].owed then
              e.done := true;
            end;
            if mark[i] then
              e.gen := (e.gen + 1) % 4;
              e.owed := true;
              undefine e.value;
            elsif is_stale then
              e.owed := false;
            end;
            if load_entry then
              for h : hold_t do
                e.replay[h] := false;
              end;
            elsif mark[i] | remark[i] then
              e.replay := bc_row;
            end;

            -- hold blocking
            for h : hold_t do
              new_hits[h] := old_hold[h].state != ROW_FREE & old_hold[h].event.pc = p &
                             old_hold[h].event.row = old[p][i].row;
            end;
            -- an entry that the broadcast leaves issued or sends to a replay
            -- is no longer held by the broadcast's row
            mask_next := old[p][i].mask;
            for h : hold_t do
              if old[p][i].fresh & (new_hits[h] | (old[p][i].by_bcast & old_applied[h] & old_hold[h].state != ROW_FREE & old_hold[h].event.pc = p)) then
                mask_next[h] := true;
              end;
              if enter_hit[i] & serve_onehot[h] then
                mask_next[h] := true;
              end;
              if row_clear[h] | (bc_hit[i] & (old[p][i].issued | waiting[i]) & bc_row[h]) then
                mask_next[h] := false;
              end;
            end;
            e.mask := mask_next;

            -- a read that owes a status keeps the row of its command
            if bc_hit[i] & !(old[p][i].issued & old[p][i].owed) then
              e.row := cur_bcast.new_row;
            end;
            if bc_hit[i] then
              e.tslot_hit := true;
              e.tslot := cur_bcast.slot;
            end;
            if bc_hit[i] & old[p][i].issued & old[p][i].owed & !old[p][i].write then
              kept_row := true;
            end;
            e.fresh := false;
            undefine e.by_bcast;

            if release then
              assert !any_of(e.replay) "entry released before its replay";
              clear_entry(e);
            end;
          end;
        end;
      end;
      if allocate then
        alias e : entries[p][alloc_index] do
          e.valid := true;
          e.write := request_reg[p].write;
          e.original := request_reg[p].original;
          e.row := alloc_row;
          e.gen := 0;
          e.owed := false;
          e.issued := false;
          e.done := false;
          e.fresh := true;
          e.by_bcast := alloc_bcast;
          for h : hold_t do
            e.mask[h] := false;
            e.replay[h] := false;
          end;
          e.tslot_hit := alloc_hit;
          e.tslot := alloc_slot;
          e.seq := request_reg[p].seq;
          e.expected := request_reg[p].expected;
          undefine e.value;
          e.issues := 0;
        end;
        request_reg[p].valid := false;
        undefine request_reg[p].write;
        undefine request_reg[p].original;
        undefine request_reg[p].seq;
        undefine request_reg[p].expected;
      end;

      -- select register
      if cancel then
        clear_select(select_reg[p]);
      elsif advance then
        clear_select(select_reg[p]);
        if grant_valid then
          select_reg[p].valid := true;
          select_reg[p].entry := grant;
        end;
      end;

      -- rows entered, compared in the next cycle or the one after
      if enter_later then
        deferred_reg[p] := enter_reg[p];
      else
        clear_enter(deferred_reg[p]);
      end;
      clear_enter(enter_reg[p]);
      if needs_event[p] then
        enter_reg[p].valid := true;
        enter_reg[p].onehot := target[p];
        enter_reg[p].row := poison_event[p].row;
      end;

      -- status input register
      clear_status(status_reg[p]);
      if sts_in[p].valid then
        status_reg[p] := sts_in[p];
      end;
    end;

    -- retired-row table written at the match
    if bc_valid & cur_bcast.kind != REFUSAL then
      k := cur_bcast.slot;
      group_table[k].valid := true;
      group_table[k].pc := cur_bcast.pc;
      group_table[k].original := cur_bcast.original;
      group_table[k].spare := cur_bcast.new_row - ROWS;
    end;

    -- NoC handshake (cycle 0): ready needs an entry beyond the one in the input register
    if req_valid then
      if free_start[req_pc] > 0 then
        request_reg[req_pc] := new_request;
        if new_request.write then
          request_reg[req_pc].expected := 0;
          last_write[req_pc][new_request.original] := new_request.seq;
        else
          request_reg[req_pc].expected := last_write[req_pc][new_request.original];
        end;
        next_seq := next_seq + 1;
      end;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "physical row owned by one original row"
  forall p : pc_t do forall i : entry_t do
    (entries[p][i].valid & entries[p][i].row >= ROWS) ->
      (owner[p][entries[p][i].row - ROWS].given &
       owner[p][entries[p][i].row - ROWS].original = entries[p][i].original)
  end end;

invariant "entries follow the retired-row table"
  forall p : pc_t do forall i : entry_t do entry_follows(p, i) end end;

invariant "table slots distinct"
  forall j : slot_t do forall k : slot_t do
    (j != k & group_table[j].valid & group_table[k].valid & group_table[j].pc = group_table[k].pc) ->
      (group_table[j].original != group_table[k].original & group_table[j].spare != group_table[k].spare)
  end end;

invariant "credits conserved"
  credits + fifo_count + (credit_reg ? 1 : 0) + (credit_in ? 1 : 0) = CREDITS;

cover "remap applied" DRAIN_CHECK | REPLAY_CHECK | bcast_in.valid & bcast_in.kind = REMAP;
cover "spare failure remap" DRAIN_CHECK | REPLAY_CHECK | bcast_in.valid & bcast_in.kind = REMAP & bcast_in.old_row >= ROWS;
cover "repeat applied" DRAIN_CHECK | REPLAY_CHECK | bcast_in.valid & bcast_in.kind = REPEAT;
cover "refusal applied" DRAIN_CHECK | REPLAY_CHECK | bcast_in.valid & bcast_in.kind = REFUSAL;
cover "status in the match cycle" DRAIN_CHECK | REPLAY_CHECK |
  bcast_in.valid & exists p : pc_t do status_reg[p].valid &
    entries[p][status_reg[p].entry].valid & entries[p][status_reg[p].entry].issued &
    entries[p][status_reg[p].entry].gen = status_reg[p].gen &
    entries[p][status_reg[p].entry].row = bcast_in.old_row end;
cover "request meets the broadcast" DRAIN_CHECK | REPLAY_CHECK |
  bcast_in.valid & bcast_in.kind != REFUSAL & exists p : pc_t do request_reg[p].valid &
    request_reg[p].original = bcast_in.original end;
cover "presented read at the match" DRAIN_CHECK | REPLAY_CHECK |
  bcast_in.valid & exists p : pc_t do command_reg[p].valid & !command_reg[p].write &
    command_reg[p].row = bcast_in.old_row end;
cover "selected entry at the match" DRAIN_CHECK | REPLAY_CHECK |
  bcast_in.valid & exists p : pc_t do select_reg[p].valid &
    entries[p][select_reg[p].entry].row = bcast_in.old_row end;
cover "stale status" DRAIN_CHECK | REPLAY_CHECK |
  exists p : pc_t do status_reg[p].valid & entries[p][status_reg[p].entry].valid &
    entries[p][status_reg[p].entry].gen != status_reg[p].gen end;
cover "owing read keeps its row" DRAIN_CHECK | REPLAY_CHECK | kept_row;
cover "replay phase" DRAIN_CHECK | REPLAY_CHECK | exists h : hold_t do hold[h].state = ROW_REPLAY end;
cover "row entered during a broadcast" DRAIN_CHECK | REPLAY_CHECK | exists p : pc_t do deferred_reg[p].valid end;
cover "two statuses in one cycle" DRAIN_CHECK | REPLAY_CHECK | status_reg[0].valid & status_reg[1].valid;
cover "event waits for admission" DRAIN_CHECK | REPLAY_CHECK | fifo_count > 0 & admit_timer > 0;
cover "hold full" DRAIN_CHECK | REPLAY_CHECK | forall h : hold_t do hold[h].state != ROW_FREE end;
cover "waiting read at a spare failure" !REPLAY_CHECK |
  bcast_in.valid & bcast_in.kind = REMAP & bcast_in.old_row >= ROWS &
    exists p : pc_t do bcast_in.pc = p & exists i : entry_t do
      entries[p][i].valid & any_of(entries[p][i].replay) & entries[p][i].row = bcast_in.old_row
    end end;

invariant "replay not blocked by its own row"
  forall p : pc_t do forall i : entry_t do forall h : hold_t do
    (entries[p][i].valid & hold[h].state = ROW_REPLAY) -> !(entries[p][i].replay[h] & entries[p][i].mask[h])
  end end end;

liveness "everything drains"
  !DRAIN_CHECK | idle_everywhere();
