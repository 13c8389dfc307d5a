-- ============================================================================
-- ras_pipeline.m
-- Poison path and replay, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PCS           : 2;
  ROWS          : 2;
  SPARES        : 2;
  DEPTH         : 3;
  HOLD_ROWS     : 2;
  TABLE_SLOTS   : 2;
  CREDITS       : 2;
  OUTSTANDING   : 4;
  REQUEST_LIMIT : 3;
  POISON_LIMIT  : 3;

  -- Cycles between two stack admissions
  ADMIT_GAP : 3;

  -- Ingress also compares with the broadcast in the input register
  INGRESS_BYPASS : true;

  -- Status ready counts the statuses in the input registers
  STATUS_READY_COUNTS_PENDING : true;

  -- Replay order kept by a hold row that stays after its broadcast until the
  -- marked entries are reissued, instead of the select rule on older entries
  HOLD_PHASE : false;

  -- In a phase, a marked entry waits for the older marked entries of its row
  PHASE_OLDEST_FIRST : true;

  -- Rows kept for phases beside the hold rows, not counted by status ready
  PHASE_ROWS : 0;

  -- A read whose command is presented when its entry is rewritten is
  -- treated as issued, so its status is stale and marks nothing
  PRESENTED_READ_REISSUE : true;

  -- A command selected but not presented is withdrawn to its entry in the
  -- match cycle instead of being rewritten
  COMMAND_WITHDRAW : true;

  NO_DATA : REQUEST_LIMIT + 1;

type
  pc_t      : 0..PCS-1;
  row_t     : 0..ROWS+SPARES-1;
  orig_t    : 0..ROWS-1;
  spare_t   : 0..SPARES-1;
  entry_t   : 0..DEPTH-1;
  gen_t     : 0..3;
  owed_t    : 0..3;
  seq_t     : 0..REQUEST_LIMIT;
  data_t    : 0..NO_DATA;
  hold_t    : 0..HOLD_ROWS+PHASE_ROWS-1;
  slot_t    : 0..TABLE_SLOTS-1;
  fifo_t    : 0..CREDITS-1;
  count_t   : 0..CREDITS;
  out_t     : 0..OUTSTANDING-1;
  issue_t   : 0..3;
  timer_t   : 0..ADMIT_GAP;
  state_t   : enum { FREE, WAIT, SELECTED, ISSUED, REPLAY, DONE };
  kind_t    : enum { REMAP, REPEAT, REFUSAL };

  entry_rec : record
    state    : state_t;
    write    : boolean;
    original : orig_t;
    phys     : row_t;
    gen      : gen_t;
    owed     : owed_t;
    seq      : seq_t;
    expected : seq_t;
    value    : data_t;
    issues   : issue_t;
    marked   : boolean;
  end;

  command_rec : record
    valid  : boolean;
    fresh  : boolean;
    replay : boolean;
    entry : entry_t;
    write : boolean;
    phys  : row_t;
    gen   : gen_t;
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

  event_rec : record
    pc       : pc_t;
    row      : row_t;
    original : row_t;
    slot     : slot_t;
    slot_hit : boolean;
  end;

  hold_rec : record
    valid : boolean;
    sent  : boolean;
    phase : boolean;
    event : event_rec;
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
  select_reg   : array [pc_t] of command_rec;
  output_reg   : array [pc_t] of command_rec;
  status_reg   : array [pc_t] of status_rec;

  -- group, per channel
  hold         : array [hold_t] of hold_rec;
  group_table  : array [slot_t] of slot_rec;
  credits      : count_t;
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

function held(p : pc_t; r : row_t) : boolean;
begin
  return exists h : hold_t do
    hold[h].valid & !hold[h].phase & hold[h].event.pc = p & hold[h].event.row = r
  end;
end;

function phase_count() : 0..HOLD_ROWS+PHASE_ROWS;
var n : 0..HOLD_ROWS+PHASE_ROWS;
begin
  n := 0;
  for h : hold_t do
    if hold[h].valid & hold[h].phase then
      n := n + 1;
    end;
  end;
  return n;
end;

function select_blocked(p : pc_t; e : entry_rec) : boolean;
begin
  return exists h : hold_t do
    hold[h].valid & hold[h].event.pc = p & hold[h].event.row = e.phys & (!hold[h].phase | !e.marked)
  end;
end;

function hold_full() : boolean;
begin
  return forall h : hold_t do hold[h].valid end;
end;

-- A status taken at the pin is decoded a cycle later, so ready counts the
-- statuses already in the channel's status registers.
function status_ready() : boolean;
var free : 0..HOLD_ROWS;
    pending : 0..PCS;
begin
  free := HOLD_ROWS;
  for h : hold_t do
    if hold[h].valid & !(PHASE_ROWS > 0 & hold[h].phase) then
      free := free - 1;
    end;
  end;
  pending := 0;
  for p : pc_t do
    if status_reg[p].valid then
      pending := pending + 1;
    end;
  end;
  if !STATUS_READY_COUNTS_PENDING then
    return free > 0;
  end;
  return free > pending;
end;

function free_entries(p : pc_t) : 0..DEPTH;
var n : 0..DEPTH;
begin
  n := 0;
  for i : entry_t do
    if entries[p][i].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function idle_everywhere() : boolean;
begin
  return (forall p : pc_t do
            !request_reg[p].valid & !select_reg[p].valid & !output_reg[p].valid & !status_reg[p].valid &
            (forall i : entry_t do entries[p][i].state = FREE end) &
            (forall o : out_t do !scheduler[p][o].valid end)
          end) &
         (forall h : hold_t do !hold[h].valid end) &
         !event_reg.valid & fifo_count = 0 & !decide_stage.valid & !write_stage.valid &
         !bcast_reg.valid & !bcast_in.valid;
end;

procedure clear_entry(var e : entry_rec);
begin
  e.state := FREE;
  undefine e.write;
  undefine e.original;
  undefine e.phys;
  undefine e.gen;
  undefine e.owed;
  undefine e.seq;
  undefine e.expected;
  undefine e.value;
  undefine e.issues;
  undefine e.marked;
end;

procedure clear_command(var c : command_rec);
begin
  c.valid := false;
  undefine c.fresh;
  undefine c.replay;
  undefine c.entry;
  undefine c.write;
  undefine c.phys;
  undefine c.gen;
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

procedure clear_hold(h : hold_t);
begin
  hold[h].valid := false;
  undefine hold[h].sent;
  undefine hold[h].phase;
  undefine hold[h].event;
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
    clear_command(select_reg[p]);
    clear_command(output_reg[p]);
    status_reg[p].valid := false;
    undefine status_reg[p].entry;
    undefine status_reg[p].gen;
    undefine status_reg[p].poison;
    undefine status_reg[p].row;
    undefine status_reg[p].seq;
    undefine status_reg[p].issue;
    for o : out_t do
      scheduler[p][o].valid := false;
      undefine scheduler[p][o].entry;
      undefine scheduler[p][o].gen;
      undefine scheduler[p][o].row;
      undefine scheduler[p][o].seq;
      undefine scheduler[p][o].issue;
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
    clear_hold(h);
  end;
  for k : slot_t do
    clear_slot(group_table[k]);
    clear_slot(remap_table[k]);
    slot_used[k] := false;
  end;
  undefine write_row;
  credits := CREDITS;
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
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: request is 0 for none, else pc, operation and row.
-- ready has one bit per pseudo-channel. answer is 0 for none, else pc,
-- scheduler slot and poison.
ruleset request : 0..PCS*2*ROWS; ready : 0..3; answer : 0..PCS*OUTSTANDING*2 do
  rule "cycle"
    (request = 0 | next_seq <= REQUEST_LIMIT) &
    (answer = 0 |
     (scheduler[(answer - 1) / (OUTSTANDING * 2)][((answer - 1) / 2) % OUTSTANDING].valid &
      status_ready() &
      ((answer - 1) % 2 = 0 | poison_left > 0)))
  ==>
  var p             : pc_t;
      q             : pc_t;
      i             : entry_t;
      o             : out_t;
      found         : boolean;
      best          : entry_t;
      blocked       : boolean;
      row           : row_t;
      new_hold      : hold_rec;
      free_start    : array [pc_t] of 0..DEPTH;
      lookup        : array [pc_t] of row_t;
      answered_row  : hold_t;
      marked_now    : boolean;
      new_request   : request_rec;
      req_pc        : pc_t;
      req_valid     : boolean;
      sts           : status_rec;
      sts_pc        : pc_t;
      sts_valid     : boolean;
      admit         : boolean;
      event         : event_rec;
      k             : slot_t;
      s             : spare_t;
      matches       : 0..HOLD_ROWS;
      cur_bcast     : broadcast_rec;
      cur_event_reg : boolean;
      cur_event     : event_rec;
      sent_now      : boolean;
  begin
    -- inputs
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
    sts_valid := answer != 0;
    if sts_valid then
      sts_pc := (answer - 1) / (OUTSTANDING * 2);
      o := ((answer - 1) / 2) % OUTSTANDING;
      sts.valid := true;
      sts.entry := scheduler[sts_pc][o].entry;
      sts.gen := scheduler[sts_pc][o].gen;
      sts.poison := (answer - 1) % 2 = 1;
      sts.row := scheduler[sts_pc][o].row;
      sts.seq := scheduler[sts_pc][o].seq;
      sts.issue := scheduler[sts_pc][o].issue;
      for oo : out_t do
        if oo >= o & oo < OUTSTANDING - 1 then
          scheduler[sts_pc][oo] := scheduler[sts_pc][oo + 1];
        end;
      end;
      scheduler[sts_pc][OUTSTANDING - 1].valid := false;
      undefine scheduler[sts_pc][OUTSTANDING - 1].entry;
      undefine scheduler[sts_pc][OUTSTANDING - 1].gen;
      undefine scheduler[sts_pc][OUTSTANDING - 1].row;
      undefine scheduler[sts_pc][OUTSTANDING - 1].seq;
      undefine scheduler[sts_pc][OUTSTANDING - 1].issue;
      if sts.poison then
        poison_left := poison_left - 1;
      end;
    else
      undefine sts_pc;
      undefine o;
      undefine sts;
    end;
    cur_bcast := bcast_in;
    for pp : pc_t do
      free_start[pp] := free_entries(pp) - (request_reg[pp].valid ? 1 : 0);
    end;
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
    if credit_reg then
      credits := credits + 1;
    end;
    credit_reg := false;
    if admit then
      event := fifo[0];
      for j : fifo_t do
        if j < fifo_count - 1 then
          fifo[j] := fifo[j + 1];
        end;
      end;
      undefine fifo[fifo_count - 1];
      fifo_count := fifo_count - 1;
      credit_reg := true;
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
    -- Group: status decode (cycle 1)
    -- ------------------------------------------------------------------
    undefine new_hold;
    new_hold.valid := false;
    for pp : pc_t do
      if status_reg[pp].valid then
        i := status_reg[pp].entry;
        alias e : entries[pp][i] do
          assert e.state != FREE "status for a free entry";
          if status_reg[pp].gen = e.gen & e.state = ISSUED then
            assert status_reg[pp].seq = e.seq & status_reg[pp].issue = e.issues
                   "stale status completes an entry";
            if status_reg[pp].poison then
              -- event names the entry's physical row
              row := e.phys;
              assert row = status_reg[pp].row "event names a row the command did not carry";
              if !held(pp, row) & !new_hold.valid &
                 !(cur_bcast.valid & cur_bcast.pc = pp & cur_bcast.old_row = row) then
                new_hold.valid := true;
                new_hold.sent := false;
                new_hold.phase := false;
                new_hold.event.pc := pp;
                new_hold.event.row := row;
                new_hold.event.original := row;
                new_hold.event.slot := 0;
                new_hold.event.slot_hit := false;
                for j : slot_t do
                  if group_table[j].valid & group_table[j].pc = pp &
                     (spare_row(group_table[j].spare) = row | group_table[j].original = row) then
                    new_hold.event.slot := j;
                    new_hold.event.slot_hit := true;
                    new_hold.event.original := group_table[j].original;
                  end;
                end;
              end;
            else
              -- data of the last write accepted before the read
              if e.expected = 0 then
                assert (e.value = 0 & status_reg[pp].row < ROWS) |
                       (e.value = NO_DATA & status_reg[pp].row >= ROWS) "read returns data it should not";
              else
                assert !isundefined(write_row[e.expected]) "read overtook an older write";
                if write_row[e.expected] = status_reg[pp].row then
                  assert e.value = e.expected "read returns data of another write";
                else
                  assert status_reg[pp].row >= ROWS & e.value = NO_DATA "read misses its write";
                end;
              end;
            end;
            if e.owed = 0 then
              clear_entry(e);
            else
              e.state := DONE;
            end;
          else
            assert e.gen != status_reg[pp].gen & e.owed > 0 "stray status";
            e.owed := e.owed - 1;
            if e.owed = 0 & e.state = DONE then
              clear_entry(e);
            end;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Group: egress and select (cycles 2 to 4)
    -- ------------------------------------------------------------------
    for pp : pc_t do
      if output_reg[pp].valid then
        output_reg[pp].fresh := false;
      end;
    end;
    for pp : pc_t do
      if output_reg[pp].valid & ((pp = 0 & ready % 2 = 1) | (pp = 1 & ready >= 2)) then
        i := output_reg[pp].entry;
        alias e : entries[pp][i] do
          if output_reg[pp].write then
            for j : entry_t do
              if j != i & entries[pp][j].state = REPLAY & !entries[pp][j].write &
                 entries[pp][j].phys = output_reg[pp].phys & entries[pp][j].seq < e.seq then
                error "younger write overtakes a read waiting for replay";
              end;
            end;
            memory[pp][output_reg[pp].phys] := e.seq;
            write_row[e.seq] := output_reg[pp].phys;
            clear_entry(e);
          else
            found := false;
            for oo : out_t do
              if !found & !scheduler[pp][oo].valid then
                found := true;
                scheduler[pp][oo].valid := true;
                scheduler[pp][oo].entry := i;
                scheduler[pp][oo].gen := output_reg[pp].gen;
                scheduler[pp][oo].row := output_reg[pp].phys;
                scheduler[pp][oo].seq := e.seq;
                scheduler[pp][oo].issue := (e.issues + 1) % 4;
              end;
            end;
            assert found "scheduler model full";
            e.issues := (e.issues + 1) % 4;
            if e.state = SELECTED & e.gen = output_reg[pp].gen then
              e.state := ISSUED;
              e.value := memory[pp][output_reg[pp].phys];
            end;
          end;
        end;
        clear_command(output_reg[pp]);
      end;
      if !output_reg[pp].valid & select_reg[pp].valid then
        output_reg[pp] := select_reg[pp];
        output_reg[pp].fresh := true;
        clear_command(select_reg[pp]);
      end;

      -- oldest-first select of entries not held and not behind a replay
      if !select_reg[pp].valid then
        found := false;
        for j : entry_t do
          alias e : entries[pp][j] do
            if (e.state = WAIT | (e.state = REPLAY & e.owed = 0)) & !select_blocked(pp, e) then
              blocked := false;
              for m : entry_t do
                if m != j & entries[pp][m].state = REPLAY & entries[pp][m].phys = e.phys &
                   entries[pp][m].seq < e.seq & (!HOLD_PHASE | (PHASE_OLDEST_FIRST & entries[pp][m].marked)) then
                  blocked := true;
                end;
              end;
              if !blocked & (!found | e.seq < entries[pp][best].seq) then
                found := true;
                best := j;
              end;
            end;
          end;
        end;
        if found then
          alias e : entries[pp][best] do
            if e.state = REPLAY then
              for m : entry_t do
                if m != best & entries[pp][m].state = REPLAY & !entries[pp][m].write &
                   entries[pp][m].original = e.original & entries[pp][m].seq < e.seq then
                  error "reissue out of acceptance order";
                end;
              end;
            end;
            select_reg[pp].replay := e.state = REPLAY;
            e.state := SELECTED;
            e.marked := false;
            select_reg[pp].valid := true;
            select_reg[pp].fresh := true;
            select_reg[pp].entry := best;
            select_reg[pp].write := e.write;
            select_reg[pp].phys := e.phys;
            select_reg[pp].gen := e.gen;
          end;
        end;
      end;
    end;

    -- retired-row lookup against the table before this cycle's write
    for pp : pc_t do
      if request_reg[pp].valid then
        lookup[pp] := table_map(pp, request_reg[pp].original);
        if INGRESS_BYPASS & cur_bcast.valid & cur_bcast.pc = pp & cur_bcast.kind != REFUSAL &
           cur_bcast.original = request_reg[pp].original then
          lookup[pp] := cur_bcast.new_row;
        end;
      else
        undefine lookup[pp];
      end;
    end;

    -- ------------------------------------------------------------------
    -- Group: broadcast in the input register (cycle 7)
    -- ------------------------------------------------------------------
    if cur_bcast.valid then
      q := cur_bcast.pc;
      matches := 0;
      undefine answered_row;
      marked_now := false;
      for h : hold_t do
        if hold[h].valid & !hold[h].phase & hold[h].event.pc = q & hold[h].event.row = cur_bcast.old_row then
          assert hold[h].sent "broadcast for an unsent event";
          matches := matches + 1;
          answered_row := h;
        end;
      end;
      assert matches = 1 "event not answered by exactly one broadcast";
      clear_hold(answered_row);
      if cur_bcast.kind != REFUSAL then
        k := cur_bcast.slot;
        group_table[k].valid := true;
        group_table[k].pc := q;
        group_table[k].original := cur_bcast.original;
        group_table[k].spare := cur_bcast.new_row - ROWS;
        for j : entry_t do
          alias e : entries[q][j] do
            if e.state != FREE & e.phys = cur_bcast.old_row then
              e.phys := cur_bcast.new_row;
              if !e.write & (e.state = ISSUED |
                             (PRESENTED_READ_REISSUE & e.state = SELECTED & output_reg[q].valid &
                              output_reg[q].entry = j & !output_reg[q].fresh)) then
                e.owed := e.owed + 1;
                e.gen := (e.gen + 1) % 4;
                e.state := REPLAY;
                e.marked := HOLD_PHASE;
                marked_now := true;
              end;
            end;
          end;
        end;
        -- phase rows follow their entries, and the answered row enters the phase
        if HOLD_PHASE then
          for h : hold_t do
            if hold[h].valid & hold[h].phase & hold[h].event.pc = q & hold[h].event.row = cur_bcast.old_row then
              hold[h].event.row := cur_bcast.new_row;
            end;
          end;
          if marked_now then
            hold[answered_row].valid := true;
            hold[answered_row].sent := true;
            hold[answered_row].phase := true;
            hold[answered_row].event.pc := q;
            hold[answered_row].event.row := cur_bcast.new_row;
            hold[answered_row].event.original := cur_bcast.original;
            hold[answered_row].event.slot := cur_bcast.slot;
            hold[answered_row].event.slot_hit := true;
            if PHASE_ROWS > 0 then
              assert phase_count() <= PHASE_ROWS "phase rows overflow";
            end;
          end;
        end;

        if COMMAND_WITHDRAW then
          if select_reg[q].valid & select_reg[q].phys = cur_bcast.old_row then
            i := select_reg[q].entry;
            entries[q][i].state := (select_reg[q].replay ? REPLAY : WAIT);
            entries[q][i].marked := HOLD_PHASE & select_reg[q].replay;
            clear_command(select_reg[q]);
          end;
          if output_reg[q].valid & output_reg[q].fresh & output_reg[q].phys = cur_bcast.old_row then
            i := output_reg[q].entry;
            entries[q][i].state := (output_reg[q].replay ? REPLAY : WAIT);
            entries[q][i].marked := HOLD_PHASE & output_reg[q].replay;
            clear_command(output_reg[q]);
          end;
        else
          if select_reg[q].valid & select_reg[q].phys = cur_bcast.old_row then
            select_reg[q].phys := cur_bcast.new_row;
          end;
          if output_reg[q].valid & output_reg[q].fresh & output_reg[q].phys = cur_bcast.old_row then
            output_reg[q].phys := cur_bcast.new_row;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Group: ingress lookup and allocation (cycle 1), not seen by the match
    -- ------------------------------------------------------------------
    for pp : pc_t do
      if request_reg[pp].valid then
        row := lookup[pp];
        found := false;
        for j : entry_t do
          if !found & entries[pp][j].state = FREE then
            found := true;
            entries[pp][j].state := WAIT;
            entries[pp][j].write := request_reg[pp].write;
            entries[pp][j].original := request_reg[pp].original;
            entries[pp][j].phys := row;
            entries[pp][j].gen := 0;
            entries[pp][j].owed := 0;
            entries[pp][j].seq := request_reg[pp].seq;
            entries[pp][j].expected := request_reg[pp].expected;
            entries[pp][j].issues := 0;
            entries[pp][j].marked := false;
            undefine entries[pp][j].value;
          end;
        end;
        assert found "request accepted without a free entry";
        request_reg[pp].valid := false;
        undefine request_reg[pp].write;
        undefine request_reg[pp].original;
        undefine request_reg[pp].seq;
        undefine request_reg[pp].expected;
      end;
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

    -- end of a phase
    for h : hold_t do
      if hold[h].valid & hold[h].phase then
        if !(exists j : entry_t do entries[hold[h].event.pc][j].state != FREE & entries[hold[h].event.pc][j].marked &
                                   entries[hold[h].event.pc][j].phys = hold[h].event.row end) then
          clear_hold(h);
        end;
      end;
    end;

    -- hold insertion and uplink (cycle 1)
    if new_hold.valid then
      found := false;
      for h : hold_t do
        if !found & !hold[h].valid then
          found := true;
          hold[h] := new_hold;
        end;
      end;
      assert found "hold overflow";
    end;
    event_reg.valid := false;
    undefine event_reg.event;
    sent_now := false;
    if credits > 0 then
      for h : hold_t do
        if !sent_now & hold[h].valid & !hold[h].sent then
          sent_now := true;
          hold[h].sent := true;
          event_reg.valid := true;
          event_reg.event := hold[h].event;
          credits := credits - 1;
        end;
      end;
    end;

    -- status handshake (cycle 0)
    for pp : pc_t do
      status_reg[pp].valid := false;
      undefine status_reg[pp].entry;
      undefine status_reg[pp].gen;
      undefine status_reg[pp].poison;
      undefine status_reg[pp].row;
      undefine status_reg[pp].seq;
      undefine status_reg[pp].issue;
    end;
    if sts_valid then
      status_reg[sts_pc] := sts;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "physical row owned by one original row"
  forall p : pc_t do forall i : entry_t do
    (entries[p][i].state != FREE & entries[p][i].phys >= ROWS) ->
      (owner[p][entries[p][i].phys - ROWS].given &
       owner[p][entries[p][i].phys - ROWS].original = entries[p][i].original)
  end end;

invariant "entries follow the retired-row table"
  forall p : pc_t do forall i : entry_t do
    entries[p][i].state != FREE -> entries[p][i].phys = table_map(p, entries[p][i].original)
  end end;

invariant "selected command follows its entry"
  forall p : pc_t do
    select_reg[p].valid -> select_reg[p].phys = entries[p][select_reg[p].entry].phys
  end;

invariant "fresh output follows its entry"
  forall p : pc_t do
    (output_reg[p].valid & output_reg[p].fresh) -> output_reg[p].phys = entries[p][output_reg[p].entry].phys
  end;

invariant "table slots distinct"
  forall j : slot_t do forall k : slot_t do
    (j != k & group_table[j].valid & group_table[k].valid & group_table[j].pc = group_table[k].pc) ->
      (group_table[j].original != group_table[k].original & group_table[j].spare != group_table[k].spare)
  end end;

invariant "owed count bounded"
  forall p : pc_t do forall i : entry_t do
    entries[p][i].state != FREE -> entries[p][i].owed <= 1
  end end;

invariant "credits conserved"
  credits + fifo_count + (event_reg.valid ? 1 : 0) + (credit_reg ? 1 : 0) = CREDITS;

cover "remap applied" bcast_in.valid & bcast_in.kind = REMAP;
cover "spare failure remap" bcast_in.valid & bcast_in.kind = REMAP & bcast_in.old_row >= ROWS;
cover "refusal applied" bcast_in.valid & bcast_in.kind = REFUSAL;
cover "status in the match cycle"
  bcast_in.valid & exists p : pc_t do status_reg[p].valid &
    entries[p][status_reg[p].entry].state = ISSUED & entries[p][status_reg[p].entry].gen = status_reg[p].gen &
    entries[p][status_reg[p].entry].phys = bcast_in.old_row end;
cover "request meets the broadcast"
  bcast_in.valid & bcast_in.kind != REFUSAL & exists p : pc_t do request_reg[p].valid &
    request_reg[p].original = bcast_in.original end;
cover "presented read at the match"
  bcast_in.valid & exists p : pc_t do output_reg[p].valid & !output_reg[p].fresh & !output_reg[p].write &
    output_reg[p].phys = bcast_in.old_row end;
cover "selected command at the match"
  bcast_in.valid & exists p : pc_t do select_reg[p].valid & select_reg[p].phys = bcast_in.old_row end;
cover "stale status"
  exists p : pc_t do status_reg[p].valid & entries[p][status_reg[p].entry].state != FREE &
    entries[p][status_reg[p].entry].gen != status_reg[p].gen end;
cover "event waits for admission" fifo_count > 0 & admit_timer > 0;
cover "hold full" hold_full();

liveness "everything drains"
  idle_everywhere();
