-- ============================================================================
-- ras_messages.m
-- Retirement messages between group, spine and stack
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PCS          : 2;
  BANKS        : 2;
  ROWS         : 2;
  SPARES       : 2;
  HOLD_ROWS    : 2;
  TABLE_SLOTS  : 2;
  CREDITS      : 2;
  POISON_LIMIT : 4;
  RESET_LIMIT  : 1;

  -- Firmware writes the saved free masks during a restore
  RESTORE_MASKS : true;

  -- Firmware may write a remap entry while traffic runs
  APB_LIVE : false;

type
  pc_t     : 0..PCS-1;
  bank_t   : 0..BANKS-1;
  row_t    : 0..ROWS+SPARES-1;
  spare_t  : 0..SPARES-1;
  hold_t   : 0..HOLD_ROWS-1;
  slot_t   : 0..TABLE_SLOTS-1;
  fifo_t   : 0..CREDITS-1;
  count_t  : 0..CREDITS;
  kind_t   : enum { REMAP, REPEAT, REFUSAL };

  event_t : record
    pc       : pc_t;
    bank     : bank_t;
    row      : row_t;
    original : row_t;
    slot     : slot_t;
    slot_hit : boolean;
  end;

  hold_row_t : record
    valid : boolean;
    sent  : boolean;
    event : event_t;
  end;

  slot_entry_t : record
    valid    : boolean;
    pc       : pc_t;
    bank     : bank_t;
    original : row_t;
    spare    : spare_t;
  end;

  table_t : array [slot_t] of slot_entry_t;
  mask_t  : array [pc_t] of array [bank_t] of array [spare_t] of boolean;

  broadcast_t : record
    valid    : boolean;
    kind     : kind_t;
    pc       : pc_t;
    bank     : bank_t;
    slot     : slot_t;
    original : row_t;
    old_row  : row_t;
    new_row  : row_t;
    from_apb : boolean;
    slot_hit : boolean;
  end;

  status_t : record
    valid : boolean;
    bank  : bank_t;
    row   : row_t;
  end;

  owner_t : record
    given    : boolean;
    failed   : boolean;
    original : row_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- group
  status       : array [pc_t] of status_t;
  hold         : array [hold_t] of hold_row_t;
  group_table  : table_t;
  credits      : count_t;
  event_reg    : record valid : boolean; event : event_t; end;
  mapped_once  : mask_t;

  -- stack
  fifo         : array [fifo_t] of event_t;
  fifo_count   : count_t;
  credit_wire  : count_t;
  stack_table  : table_t;
  free_mask    : mask_t;
  broadcast    : broadcast_t;

  -- firmware and APB
  traffic      : boolean;
  saved_table  : table_t;
  saved_mask   : mask_t;
  mask_done    : boolean;
  slot_done    : array [slot_t] of boolean;
  apb_request  : record valid : boolean; slot : slot_t; entry : slot_entry_t; end;

  -- checker
  owner        : array [pc_t] of array [bank_t] of array [spare_t] of owner_t;
  poison_left  : 0..POISON_LIMIT;
  reset_left   : 0..RESET_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function spare_row(s : spare_t) : row_t;
begin
  return ROWS + s;
end;

function is_held(p : pc_t; b : bank_t; r : row_t) : boolean;
begin
  return exists h : hold_t do
    hold[h].valid & hold[h].event.pc = p & hold[h].event.bank = b & hold[h].event.row = r
  end;
end;

function answered(p : pc_t; b : bank_t; r : row_t) : boolean;
begin
  return broadcast.valid & broadcast.pc = p & broadcast.bank = b & broadcast.old_row = r;
end;

function hold_free() : boolean;
begin
  return exists h : hold_t do !hold[h].valid end;
end;

-- A current-generation status names an original row or a spare that the
-- group's table has pointed at since the last reset.
function readable(p : pc_t; b : bank_t; r : row_t) : boolean;
begin
  if r < ROWS then
    return true;
  end;
  return mapped_once[p][b][r - ROWS];
end;

function free_spare_exists(p : pc_t; b : bank_t) : boolean;
begin
  return exists s : spare_t do !free_mask[p][b][s] end;
end;

function free_slot_exists() : boolean;
begin
  return exists k : slot_t do !stack_table[k].valid end;
end;

function all_spares_given(p : pc_t; b : bank_t) : boolean;
begin
  return forall s : spare_t do owner[p][b][s].given end;
end;

function all_slots_used() : boolean;
begin
  return forall k : slot_t do stack_table[k].valid end;
end;

function sent_rows() : 0..HOLD_ROWS;
var n : 0..HOLD_ROWS;
begin
  n := 0;
  for h : hold_t do
    if hold[h].valid & hold[h].sent then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_hold(h : hold_t);
begin
  hold[h].valid := false;
  undefine hold[h].sent;
  undefine hold[h].event;
end;

procedure clear_broadcast();
begin
  broadcast.valid := false;
  undefine broadcast.kind;
  undefine broadcast.pc;
  undefine broadcast.bank;
  undefine broadcast.slot;
  undefine broadcast.original;
  undefine broadcast.old_row;
  undefine broadcast.new_row;
  undefine broadcast.from_apb;
  undefine broadcast.slot_hit;
end;

procedure clear_slot(var entry : slot_entry_t);
begin
  entry.valid := false;
  undefine entry.pc;
  undefine entry.bank;
  undefine entry.original;
  undefine entry.spare;
end;

procedure give_spare(p : pc_t; b : bank_t; s : spare_t; original : row_t);
begin
  assert !owner[p][b][s].failed "failed spare given again";
  assert !owner[p][b][s].given | owner[p][b][s].original = original "spare given to two rows";
  owner[p][b][s].given := true;
  owner[p][b][s].original := original;
end;

procedure send_broadcast(kind : kind_t; p : pc_t; b : bank_t; k : slot_t; original : row_t;
                         old_row : row_t; new_row : row_t; from_apb : boolean; slot_hit : boolean);
begin
  broadcast.valid := true;
  broadcast.kind := kind;
  broadcast.pc := p;
  broadcast.bank := b;
  broadcast.slot := k;
  broadcast.original := original;
  broadcast.old_row := old_row;
  broadcast.new_row := new_row;
  broadcast.from_apb := from_apb;
  broadcast.slot_hit := slot_hit;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "traffic enabled"
begin
  for p : pc_t do
    status[p].valid := false;
    undefine status[p].bank;
    undefine status[p].row;
    for b : bank_t do
      for s : spare_t do
        mapped_once[p][b][s] := false;
        free_mask[p][b][s] := false;
        owner[p][b][s].given := false;
        owner[p][b][s].failed := false;
        undefine owner[p][b][s].original;
      end;
    end;
  end;
  for h : hold_t do
    clear_hold(h);
  end;
  for k : slot_t do
    clear_slot(group_table[k]);
    clear_slot(stack_table[k]);
    clear_slot(saved_table[k]);
    undefine slot_done[k];
  end;
  credits := CREDITS;
  event_reg.valid := false;
  undefine event_reg.event;
  undefine fifo;
  fifo_count := 0;
  credit_wire := 0;
  clear_broadcast();
  traffic := true;
  undefine saved_mask;
  undefine mask_done;
  apb_request.valid := false;
  undefine apb_request.slot;
  undefine apb_request.entry;
  poison_left := POISON_LIMIT;
  reset_left := RESET_LIMIT;
end;

-- ----------------------------------------------------------------------------
-- Group: poisoned status and hold
-- ----------------------------------------------------------------------------

ruleset p : pc_t; b : bank_t; r : row_t do
  rule "poisoned status"
    traffic & poison_left > 0 & !status[p].valid & readable(p, b, r)
  ==>
  begin
    status[p].valid := true;
    status[p].bank := b;
    status[p].row := r;
    poison_left := poison_left - 1;
  end;
endruleset;

-- A status that would need a new hold row while the hold is full waits
-- with its ready low, so the rule stays disabled.
ruleset p : pc_t do
  rule "status decode"
    status[p].valid &
    (is_held(p, status[p].bank, status[p].row) |
     answered(p, status[p].bank, status[p].row) |
     hold_free())
  ==>
  var b : bank_t;
      r : row_t;
      placed : boolean;
  begin
    b := status[p].bank;
    r := status[p].row;
    if !is_held(p, b, r) & !answered(p, b, r) then
      placed := false;
      for h : hold_t do
        if !placed & !hold[h].valid then
          placed := true;
          hold[h].valid := true;
          hold[h].sent := false;
          hold[h].event.pc := p;
          hold[h].event.bank := b;
          hold[h].event.row := r;
          hold[h].event.original := r;
          hold[h].event.slot_hit := false;
          undefine hold[h].event.slot;
          for k : slot_t do
            if group_table[k].valid & group_table[k].pc = p & group_table[k].bank = b &
               (spare_row(group_table[k].spare) = r | group_table[k].original = r) then
              assert !hold[h].event.slot_hit "row found in two table slots";
              hold[h].event.slot_hit := true;
              hold[h].event.slot := k;
              hold[h].event.original := group_table[k].original;
            end;
          end;
          if !hold[h].event.slot_hit then
            hold[h].event.slot := 0;
          end;
        end;
      end;
    end;
    status[p].valid := false;
    undefine status[p].bank;
    undefine status[p].row;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Uplink, spine and stack intake
-- ----------------------------------------------------------------------------

ruleset h : hold_t do
  rule "uplink"
    hold[h].valid & !hold[h].sent & credits > 0 & !event_reg.valid
  ==>
  begin
    event_reg.valid := true;
    event_reg.event := hold[h].event;
    hold[h].sent := true;
    credits := credits - 1;
  end;
endruleset;

rule "stack intake"
  event_reg.valid
==>
begin
  assert fifo_count < CREDITS "event into a full stack FIFO";
  fifo[fifo_count] := event_reg.event;
  fifo_count := fifo_count + 1;
  event_reg.valid := false;
  undefine event_reg.event;
end;

rule "credit return"
  credit_wire > 0
==>
begin
  assert credits < CREDITS "credit beyond the FIFO depth";
  credits := credits + 1;
  credit_wire := credit_wire - 1;
end;

-- ----------------------------------------------------------------------------
-- Stack admission and decision
-- ----------------------------------------------------------------------------

-- The broadcast register is free again before the next admission because
-- admission is one every three cycles and the group takes a broadcast in two.
rule "stack admit event"
  fifo_count > 0 & !broadcast.valid & !apb_request.valid
==>
var event : event_t;
    k : slot_t;
    s : spare_t;
    found : boolean;
begin
  event := fifo[0];
  for i : fifo_t do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  credit_wire := credit_wire + 1;

  if !event.slot_hit then
    for j : slot_t do
      if stack_table[j].valid & stack_table[j].pc = event.pc & stack_table[j].bank = event.bank then
        assert stack_table[j].original != event.row "new retirement of a row already in the remap table";
      end;
    end;
    if free_slot_exists() & free_spare_exists(event.pc, event.bank) then
      found := false;
      for j : slot_t do
        if !found & !stack_table[j].valid then
          found := true;
          k := j;
        end;
      end;
      found := false;
      for t : spare_t do
        if !found & !free_mask[event.pc][event.bank][t] then
          found := true;
          s := t;
        end;
      end;
      give_spare(event.pc, event.bank, s, event.row);
      free_mask[event.pc][event.bank][s] := true;
      stack_table[k].valid := true;
      stack_table[k].pc := event.pc;
      stack_table[k].bank := event.bank;
      stack_table[k].original := event.row;
      stack_table[k].spare := s;
      send_broadcast(REMAP, event.pc, event.bank, k, event.row, event.row, spare_row(s), false, false);
    else
      send_broadcast(REFUSAL, event.pc, event.bank, 0, event.row, event.row, event.row, false, false);
    end;
  else
    k := event.slot;
    assert stack_table[k].valid "slot hit on an empty remap slot";
    assert stack_table[k].pc = event.pc & stack_table[k].bank = event.bank &
           stack_table[k].original = event.original "slot hit on another row's slot";
    if event.row = spare_row(stack_table[k].spare) then
      if free_spare_exists(event.pc, event.bank) then
        found := false;
        for t : spare_t do
          if !found & !free_mask[event.pc][event.bank][t] then
            found := true;
            s := t;
          end;
        end;
        owner[event.pc][event.bank][stack_table[k].spare].failed := true;
        give_spare(event.pc, event.bank, s, event.original);
        free_mask[event.pc][event.bank][s] := true;
        stack_table[k].spare := s;
        send_broadcast(REMAP, event.pc, event.bank, k, event.original, event.row, spare_row(s), false, true);
      else
        send_broadcast(REFUSAL, event.pc, event.bank, k, event.original, event.row, event.row, false, true);
      end;
    else
      send_broadcast(REPEAT, event.pc, event.bank, k, event.original, event.row,
                     spare_row(stack_table[k].spare), false, true);
    end;
  end;
end;

-- A remap written over APB is admitted like an event and broadcast
rule "stack admit APB remap"
  apb_request.valid & !broadcast.valid
==>
var k : slot_t;
    entry : slot_entry_t;
begin
  k := apb_request.slot;
  entry := apb_request.entry;
  give_spare(entry.pc, entry.bank, entry.spare, entry.original);
  stack_table[k] := entry;
  free_mask[entry.pc][entry.bank][entry.spare] := true;
  send_broadcast(REMAP, entry.pc, entry.bank, k, entry.original, entry.original,
                 spare_row(entry.spare), true, false);
  if !traffic then
    slot_done[k] := true;
  end;
  apb_request.valid := false;
  undefine apb_request.slot;
  undefine apb_request.entry;
end;

-- ----------------------------------------------------------------------------
-- Group: broadcast
-- ----------------------------------------------------------------------------

rule "group broadcast"
  broadcast.valid
==>
var matches : 0..HOLD_ROWS;
    p : pc_t;
    b : bank_t;
begin
  p := broadcast.pc;
  b := broadcast.bank;
  matches := 0;
  for h : hold_t do
    if hold[h].valid & hold[h].event.pc = p & hold[h].event.bank = b &
       hold[h].event.row = broadcast.old_row then
      assert hold[h].sent "broadcast for a hold row whose event was not sent";
      matches := matches + 1;
      clear_hold(h);
    end;
  end;
  if broadcast.from_apb then
    assert matches = 0 "APB remap released a hold row";
  else
    assert matches = 1 "event not answered by exactly one broadcast";
  end;

  if broadcast.kind = REFUSAL then
    assert broadcast.new_row = broadcast.old_row "refusal moves a row";
    if broadcast.slot_hit then
      assert all_spares_given(p, b) "spare failure refused with a spare left";
    else
      assert all_slots_used() | all_spares_given(p, b) "refusal with a slot and a spare left";
    end;
  else
    assert broadcast.new_row >= ROWS "remap to a row that is not a spare";
    for k : slot_t do
      if k != broadcast.slot & group_table[k].valid & group_table[k].pc = p & group_table[k].bank = b then
        assert group_table[k].original != broadcast.original "row mapped to two spares";
        assert spare_row(group_table[k].spare) != broadcast.new_row "spare in two table slots";
      end;
    end;
    if broadcast.kind = REPEAT then
      assert group_table[broadcast.slot].valid &
             spare_row(group_table[broadcast.slot].spare) = broadcast.new_row "repeat changes the remap";
    end;
    group_table[broadcast.slot].valid := true;
    group_table[broadcast.slot].pc := p;
    group_table[broadcast.slot].bank := b;
    group_table[broadcast.slot].original := broadcast.original;
    group_table[broadcast.slot].spare := broadcast.new_row - ROWS;
    mapped_once[p][b][broadcast.new_row - ROWS] := true;
  end;
  clear_broadcast();
end;

-- ----------------------------------------------------------------------------
-- Core reset and firmware restore
-- ----------------------------------------------------------------------------

-- Firmware keeps a copy of the remap table and the free masks, read back
-- before the reset.
rule "core reset"
  reset_left > 0 & traffic
==>
begin
  reset_left := reset_left - 1;
  saved_table := stack_table;
  saved_mask := free_mask;
  for p : pc_t do
    status[p].valid := false;
    undefine status[p].bank;
    undefine status[p].row;
    for b : bank_t do
      for s : spare_t do
        mapped_once[p][b][s] := false;
        free_mask[p][b][s] := false;
      end;
    end;
  end;
  for h : hold_t do
    clear_hold(h);
  end;
  for k : slot_t do
    clear_slot(group_table[k]);
    clear_slot(stack_table[k]);
    slot_done[k] := !saved_table[k].valid;
  end;
  credits := CREDITS;
  event_reg.valid := false;
  undefine event_reg.event;
  undefine fifo;
  fifo_count := 0;
  credit_wire := 0;
  clear_broadcast();
  apb_request.valid := false;
  undefine apb_request.slot;
  undefine apb_request.entry;
  traffic := false;
  mask_done := !RESTORE_MASKS;
end;

rule "firmware free-mask write"
  !traffic & !mask_done & !apb_request.valid
==>
begin
  for p : pc_t do
    for b : bank_t do
      for s : spare_t do
        free_mask[p][b][s] := free_mask[p][b][s] | saved_mask[p][b][s];
      end;
    end;
  end;
  mask_done := true;
end;

ruleset k : slot_t do
  rule "firmware remap write"
    !traffic & !slot_done[k] & !apb_request.valid
  ==>
  begin
    apb_request.valid := true;
    apb_request.slot := k;
    apb_request.entry := saved_table[k];
  end;
endruleset;

-- Firmware picks a slot and a spare that the tables show as free, then
-- writes the entry while events keep arriving.
ruleset k : slot_t; p : pc_t; b : bank_t; r : 0..ROWS-1; s : spare_t do
  rule "firmware live remap write"
    APB_LIVE & traffic & poison_left > 0 & !apb_request.valid & !stack_table[k].valid &
    !free_mask[p][b][s] &
    (forall j : slot_t do !(stack_table[j].valid & stack_table[j].pc = p & stack_table[j].bank = b &
                              stack_table[j].original = r) end)
  ==>
  begin
    poison_left := poison_left - 1;
    apb_request.valid := true;
    apb_request.slot := k;
    apb_request.entry.valid := true;
    apb_request.entry.pc := p;
    apb_request.entry.bank := b;
    apb_request.entry.original := r;
    apb_request.entry.spare := s;
  end;
endruleset;

rule "firmware traffic enable"
  !traffic & mask_done & (forall k : slot_t do slot_done[k] end) &
  !apb_request.valid & !broadcast.valid
==>
begin
  traffic := true;
  undefine saved_table;
  undefine saved_mask;
  undefine mask_done;
  undefine slot_done;
end;

-- ----------------------------------------------------------------------------
-- Quiescence
-- ----------------------------------------------------------------------------

rule "idle"
  poison_left = 0 & !apb_request.valid & fifo_count = 0 & !event_reg.valid & credit_wire = 0 & !broadcast.valid &
  (forall p : pc_t do !status[p].valid end) & (forall h : hold_t do !hold[h].valid end)
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved"
  traffic -> credits + fifo_count + credit_wire + (event_reg.valid ? 1 : 0) = CREDITS;

invariant "every sent event in flight once"
  traffic -> sent_rows() = fifo_count + (event_reg.valid ? 1 : 0) +
                           (broadcast.valid & !broadcast.from_apb ? 1 : 0);

invariant "remap slot owns its spare"
  forall k : slot_t do
    stack_table[k].valid ->
      (owner[stack_table[k].pc][stack_table[k].bank][stack_table[k].spare].given &
       owner[stack_table[k].pc][stack_table[k].bank][stack_table[k].spare].original = stack_table[k].original &
       free_mask[stack_table[k].pc][stack_table[k].bank][stack_table[k].spare])
  end;

invariant "row never mapped to two spares"
  forall j : slot_t do forall k : slot_t do
    (j != k & stack_table[j].valid & stack_table[k].valid &
     stack_table[j].pc = stack_table[k].pc & stack_table[j].bank = stack_table[k].bank) ->
      (stack_table[j].original != stack_table[k].original & stack_table[j].spare != stack_table[k].spare)
  end end;

invariant "given spares marked used in traffic"
  traffic -> forall p : pc_t do forall b : bank_t do forall s : spare_t do
    owner[p][b][s].given -> free_mask[p][b][s]
  end end end;

invariant "group table follows remap table"
  (traffic & !broadcast.valid) -> forall k : slot_t do
    group_table[k].valid = stack_table[k].valid &
    (group_table[k].valid ->
      (group_table[k].pc = stack_table[k].pc & group_table[k].bank = stack_table[k].bank &
       group_table[k].original = stack_table[k].original & group_table[k].spare = stack_table[k].spare))
  end;

cover "remap after restore" broadcast.valid & broadcast.kind = REMAP & !broadcast.from_apb & reset_left = 0;
cover "spare failure remap" broadcast.valid & broadcast.kind = REMAP & broadcast.slot_hit;
cover "repeat" broadcast.valid & broadcast.kind = REPEAT;
cover "refusal for slots" broadcast.valid & broadcast.kind = REFUSAL & !broadcast.slot_hit & free_spare_exists(broadcast.pc, broadcast.bank);
cover "refusal for spares" broadcast.valid & broadcast.kind = REFUSAL & broadcast.slot_hit;
cover "status held back" exists p : pc_t do status[p].valid & !hold_free() & !is_held(p, status[p].bank, status[p].row) end;
cover "merge" exists p : pc_t do status[p].valid & is_held(p, status[p].bank, status[p].row) end;

liveness "hold drains"
  forall h : hold_t do !hold[h].valid end;
