-- checkpoint protocol between the sequencer, two lanes and the store, with block masks

const
  LANES: 2;
  SLOTS: 1;
  TABLES: 5;
  BLOCKS: 3;
  CANDS: 6;
  QUEUE: 2;
  RESULTS: 5;

  -- rules of the design, each turned off in turn by a seeded run to see the model fail
  PASS_READS_UNION: true;
  LANE_WRITES_OWN_BLOCKS: true;
  MASKED_RESTORE_WAITS_FOR_SAVE: true;
  HOLD_RESTORE_FOR_SAVE: true;
  SAVE_DROPS_RECORDS: true;
  INIT_DROPS_RECORDS: true;
  INIT_MARKS_BLOCKS: true;
  BUSY_COVERS_TRANSFERS: true;
  PASS_WAITS_FOR_SAVE: true;
  -- stands for the timing that keeps a later save into a table behind the earlier one
  SAVE_WAITS_FOR_SAVE: true;
  EVALUATE_ON_ARRIVAL: true;

  INIT0: 0;
  INIT1: CANDS + 1;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  table_t: 0..TABLES-1;
  block_t: 0..BLOCKS-1;
  count_t: 0..BLOCKS;
  cand_t: 0..CANDS-1;
  header_t: 0..CANDS;
  version_t: 0..INIT1;
  refs_t: 0..LANES*SLOTS;
  mask_t: array[slot_t] of boolean;
  blocks_t: array[block_t] of boolean;

  op_t: enum { OP_RESTORE, OP_SAVE, OP_START, OP_BEAT };
  command_t: record
    op: op_t;
    slot: slot_t;
    mask: mask_t;
    blocks: blocks_t;
    tbl: table_t;
    cand: cand_t;
  end;

  kind_t: enum { RES_RATE, RES_RESTORED, RES_SAVED };
  result_t: record
    kind: kind_t;
    slot: slot_t;
    blocks: blocks_t;
  end;

  lane_slot_t: record
    cand: cand_t;
    beat: boolean;
    restoring: boolean;
    data: array[block_t] of version_t;
    written: blocks_t;
  end;

  save_state_t: enum { SV_IDLE, SV_REQ, SV_GRANTED };

  lane_state_t: record
    queue: array[0..QUEUE-1] of command_t;
    queued: 0..QUEUE;
    results: array[0..RESULTS-1] of result_t;
    pending: 0..RESULTS;
    slot: array[slot_t] of lane_slot_t;
    restore_active: boolean;
    restore_table: table_t;
    restore_mask: mask_t;
    restore_blocks: blocks_t;
    restore_beat: count_t;
    save_state: save_state_t;
    save_slot: slot_t;
    save_table: table_t;
    save_cand: cand_t;
    save_blocks: blocks_t;
    save_word: count_t;
  end;

  pass_state_t: enum { P_IDLE, P_OPEN, P_RUN };
  pass_t: record
    state: pass_state_t;
    joined: array[lane_t] of boolean;
    waiting: array[lane_t] of boolean;
    block: block_t;
  end;

  store_save_state_t: enum { SS_IDLE, SS_WAIT, SS_OPEN };
  store_save_t: record
    state: store_save_state_t;
    tbl: table_t;
    cand: cand_t;
    gathered: array[block_t] of version_t;
  end;

  cand_state_t: enum { C_WAIT, C_RUN, C_RATED };
  cand_rec_t: record
    state: cand_state_t;
    lane: lane_t;
    slot: slot_t;
    tbl: table_t;
    saved: boolean;
  end;

  slot_rec_t: record
    busy: boolean;
    cand: cand_t;
    saving: cand_t;
    source: table_t;
    holds: table_t;
    dirty: boolean;
    fresh: boolean;
  end;

  table_rec_t: record
    used: boolean;
    ready: boolean;
    saving: boolean;
    dying: boolean;
    refs: refs_t;
    base: table_t;
    mask: blocks_t;
  end;

  offer_t: enum { NO_OFFER, OFFER_HEADER };
  software_t: enum { SW_WAIT, SW_WRITE, SW_DONE };

var
  lane: array[lane_t] of lane_state_t;

  pass: array[table_t] of pass_t;
  save_request: array[lane_t] of table_t;
  store_save: array[lane_t] of store_save_t;
  store_data: array[table_t] of array[block_t] of version_t;

  offer: offer_t;
  offer_cand: cand_t;
  next_header: header_t;
  payload_sent: array[cand_t] of boolean;

  cand: array[cand_t] of cand_rec_t;
  slot_rec: array[lane_t] of array[slot_t] of slot_rec_t;
  table_rec: array[table_t] of table_rec_t;

  entry_root: table_t;
  entry_b: table_t;
  entry_next: table_t;
  best_root: cand_t;
  eval_step: 0..8;
  folded: array[0..1] of boolean;
  closed_a: boolean;
  closed_b: boolean;
  expect: array[cand_t] of version_t;

  software: software_t;
  init_block: count_t;

-- blocks that each candidate's bins write

function writes(c: cand_t; b: block_t): boolean;
begin
  switch c
  case 0: return b = 0;
  case 1: return b = 2;
  case 2: return b = 1;
  case 3: return b != 1;
  case 4: return b = 2;
  else return b != 2;
  end;
end;

-- a block of a table that starts as v holds the version of the last candidate along the chain
-- that wrote it
function content(v: version_t; b: block_t): version_t;
var x: version_t;
begin
  x := v;
  while x >= 1 & x <= CANDS & !writes(x - 1, b) do
    x := expect[x - 1];
  end;
  return x;
end;

function saves(c: cand_t): boolean;
begin
  return c != 3 & c != 5;
end;

-- helpers

function holds(l: lane_t; s: slot_t; t: table_t): boolean;
begin
  return !isundefined(slot_rec[l][s].holds) & slot_rec[l][s].holds = t;
end;

function clean(l: lane_t; s: slot_t; t: table_t): boolean;
begin
  return holds(l, s, t) & !slot_rec[l][s].dirty;
end;

function hop(l: lane_t; s: slot_t; t: table_t): boolean;
begin
  return !isundefined(table_rec[t].base) & holds(l, s, table_rec[t].base);
end;

function all_blocks(m: blocks_t): boolean;
begin
  return forall b: block_t do m[b] end;
end;

function entry_of(c: cand_t): table_t;
begin
  if c <= 3 then return entry_root; end;
  if c = 4 then return entry_b; end;
  return entry_next;
end;

function entry_known(c: cand_t): boolean;
begin
  if c <= 3 then return true; end;
  if c = 4 then return !isundefined(entry_b); end;
  return !isundefined(entry_next) & software != SW_WRITE;
end;

function open_count(): 0..CANDS;
var n: 0..CANDS;
begin
  n := 0;
  for c: cand_t do
    if c < next_header & !payload_sent[c] then n := n + 1; end;
  end;
  return n;
end;

function transfers_busy(): boolean;
begin
  for l: lane_t do
    if lane[l].restore_active | lane[l].save_state != SV_IDLE then return true; end;
    if store_save[l].state != SS_IDLE then return true; end;
    if !isundefined(save_request[l]) then return true; end;
    for i: 0..QUEUE-1 do
      if i < lane[l].queued then
        if lane[l].queue[i].op = OP_RESTORE | lane[l].queue[i].op = OP_SAVE then return true; end;
      end;
    end;
  end;
  for t: table_t do
    if pass[t].state != P_IDLE then return true; end;
  end;
  return false;
end;

function core_busy(): boolean;
begin
  if eval_step < 7 & next_header > 0 then return true; end;
  return BUSY_COVERS_TRANSFERS & transfers_busy();
end;

function evaluated(c: cand_t): boolean;
begin
  return cand[c].state = C_RATED & (cand[c].saved | !saves(c));
end;

-- a lane asks for the command's blocks and every block that its named slots have written
function requested(l: lane_t): blocks_t;
var r: blocks_t;
begin
  r := lane[l].queue[0].blocks;
  for s: slot_t do
    if lane[l].queue[0].mask[s] then
      for b: block_t do r[b] := r[b] | lane[l].slot[s].written[b]; end;
    end;
  end;
  return r;
end;

function asks_for(l: lane_t; b: block_t): boolean;
var r: blocks_t;
begin
  r := requested(l);
  return r[b];
end;

function in_union(t: table_t; b: block_t): boolean;
begin
  if !PASS_READS_UNION then
    for l: lane_t do
      if pass[t].joined[l] then return lane[l].restore_blocks[b]; end;
    end;
  end;
  return exists l: lane_t do pass[t].joined[l] & lane[l].restore_blocks[b] end;
end;

procedure push_command(l: lane_t; cmd: command_t);
begin
  assert lane[l].queued < QUEUE "dispatch queue overflow";
  lane[l].queue[lane[l].queued] := cmd;
  lane[l].queued := lane[l].queued + 1;
end;

procedure pop_command(l: lane_t);
begin
  for i: 0..QUEUE-2 do
    lane[l].queue[i] := lane[l].queue[i+1];
  end;
  undefine lane[l].queue[QUEUE-1];
  lane[l].queued := lane[l].queued - 1;
end;

procedure push_result(l: lane_t; k: kind_t; s: slot_t);
begin
  assert lane[l].pending < RESULTS "result queue overflow";
  lane[l].results[lane[l].pending].kind := k;
  lane[l].results[lane[l].pending].slot := s;
  lane[l].pending := lane[l].pending + 1;
end;

procedure pop_result(l: lane_t);
begin
  for i: 0..RESULTS-2 do
    lane[l].results[i] := lane[l].results[i+1];
  end;
  undefine lane[l].results[RESULTS-1];
  lane[l].pending := lane[l].pending - 1;
end;

-- records that name t: slots that hold it and tables whose base it is
procedure drop_records(t: table_t);
begin
  for l: lane_t do
    for s: slot_t do
      if holds(l, s, t) then
        undefine slot_rec[l][s].holds;
        undefine slot_rec[l][s].dirty;
      end;
    end;
  end;
  for u: table_t do
    if !isundefined(table_rec[u].base) then
      if table_rec[u].base = t then undefine table_rec[u].base; end;
    end;
  end;
end;

-- a request joins a pass of its table until the pass begins, and waits for the next one after
procedure join_pass(l: lane_t; t: table_t);
begin
  assert !pass[t].joined[l] & !pass[t].waiting[l] "lane asks twice";
  if pass[t].state = P_RUN then
    pass[t].waiting[l] := true;
  else
    pass[t].state := P_OPEN;
    pass[t].joined[l] := true;
  end;
end;

procedure free_table(t: table_t);
begin
  cover "a table is freed while its pass runs" pass[t].state = P_RUN;
  table_rec[t].dying := true;
end;

-- own blocks when the slot holds t, its own and t's mask on a hop, else every block
procedure send_restore(l: lane_t; m: mask_t; t: table_t);
var cmd: command_t;
begin
  undefine cmd;
  cmd.op := OP_RESTORE;
  cmd.mask := m;
  cmd.tbl := t;
  for b: block_t do cmd.blocks[b] := true; end;
  for s: slot_t do
    if m[s] then
      if holds(l, s, t) then
        for b: block_t do cmd.blocks[b] := false; end;
      elsif hop(l, s, t) then
        cover "a hop restore" !all_blocks(table_rec[t].mask);
        cmd.blocks := table_rec[t].mask;
      end;
    end;
  end;
  push_command(l, cmd);
  for s: slot_t do
    if m[s] then
      slot_rec[l][s].holds := t;
      slot_rec[l][s].dirty := false;
      slot_rec[l][s].fresh := false;
      slot_rec[l][s].source := t;
      table_rec[t].refs := table_rec[t].refs + 1;
    end;
  end;
end;

procedure save_read(l: lane_t);
begin
  alias x: lane[l] do
    assert store_save[l].state = SS_OPEN "save beat without a grant";
    assert isundefined(store_save[l].gathered[x.save_word]) "save beat overruns the gather";
    store_save[l].gathered[x.save_word] := x.slot[x.save_slot].data[x.save_word];
    if x.save_word = BLOCKS - 1 then
      push_result(l, RES_SAVED, x.save_slot);
      x.results[x.pending - 1].blocks := x.save_blocks;
      x.save_state := SV_IDLE;
      undefine x.save_slot;
      undefine x.save_table;
      undefine x.save_cand;
      undefine x.save_blocks;
      x.save_word := 0;
    else
      x.save_word := x.save_word + 1;
    end;
  end;
end;

-- neighbor
-- root R at depth 0 has leaves 0 and 1 and a split into A and B at depth 1, the last chained
-- depth here. A has leaf 2 and a split whose only candidate is 3, below the chain, so 3 starts
-- from A's entry and saves nothing. B's leaf 4 starts from A's best, which is 2's table whichever
-- choice wins A. Leaf 5 is the next CTU's root leaf, which starts from R's best or from rewritten
-- initial states.

rule "neighbor offers the next header"
  offer = NO_OFFER & next_header < CANDS & open_count() < LANES * SLOTS
  & (next_header != 4 | payload_sent[2])
  & (next_header != 5 | (forall c: 0..4 do payload_sent[c] end) & software != SW_WRITE & eval_step >= 7)
==>
begin
  offer := OFFER_HEADER;
  offer_cand := next_header;
end;

-- sequencer front end

ruleset l: lane_t; s: slot_t do
  rule "header taken"
    offer = OFFER_HEADER & entry_known(offer_cand)
    & !slot_rec[l][s].busy
    & (clean(l, s, entry_of(offer_cand)) | isundefined(slot_rec[l][s].source))
    & lane[l].queued + 2 <= QUEUE
    & table_rec[entry_of(offer_cand)].ready
    & !table_rec[entry_of(offer_cand)].dying
    & (clean(l, s, entry_of(offer_cand))
       | !exists l2: lane_t do exists s2: slot_t do
            !slot_rec[l2][s2].busy & clean(l2, s2, entry_of(offer_cand)) end end)
  ==>
  var c: cand_t;
      e: table_t;
      m: mask_t;
      cmd: command_t;
  begin
    c := offer_cand;
    e := entry_of(c);

    cover "a node's entry is passed on while its deeper candidate runs" c = 4 & cand[3].state = C_RUN;

    if !clean(l, s, e) then
      for i: slot_t do m[i] := (i = s); end;
      send_restore(l, m, e);
    end;

    undefine cmd;
    cmd.op := OP_START;
    cmd.slot := s;
    cmd.cand := c;
    push_command(l, cmd);

    slot_rec[l][s].busy := true;
    slot_rec[l][s].cand := c;
    if !isundefined(slot_rec[l][s].holds) then slot_rec[l][s].dirty := true; end;
    slot_rec[l][s].fresh := false;
    cand[c].state := C_RUN;
    cand[c].lane := l;
    cand[c].slot := s;
    next_header := next_header + 1;
    offer := NO_OFFER;
    undefine offer_cand;
  end;
end;

ruleset c: cand_t do
  rule "payload beat taken"
    offer = NO_OFFER & c < next_header & !payload_sent[c] & lane[cand[c].lane].queued < QUEUE
  ==>
  var cmd: command_t;
  begin
    undefine cmd;
    cmd.op := OP_BEAT;
    cmd.slot := cand[c].slot;
    push_command(cand[c].lane, cmd);
    payload_sent[c] := true;
  end;
end;

-- free slots are loaded from a known entry table ahead of its header, except from the next
-- CTU's, which only its own headers load
ruleset l: lane_t do
  rule "slots loaded ahead"
    next_header < 5 & entry_known(next_header)
    & table_rec[entry_of(next_header)].ready
    & !table_rec[entry_of(next_header)].dying
    & lane[l].queued < QUEUE
    & exists s: slot_t do !slot_rec[l][s].busy & !clean(l, s, entry_of(next_header))
        & isundefined(slot_rec[l][s].source) end
  ==>
  var m: mask_t;
  begin
    for s: slot_t do
      m[s] := !slot_rec[l][s].busy & !clean(l, s, entry_of(next_header))
        & isundefined(slot_rec[l][s].source);
    end;
    send_restore(l, m, entry_of(next_header));
  end;
end;

-- sequencer results

ruleset l: lane_t do
  rule "rate result"
    lane[l].pending > 0 & lane[l].results[0].kind = RES_RATE
  ==>
  var s: slot_t;
      c: cand_t;
  begin
    s := lane[l].results[0].slot;
    assert slot_rec[l][s].busy & !isundefined(slot_rec[l][s].cand) "rate result from an idle slot";
    c := slot_rec[l][s].cand;
    assert cand[c].state = C_RUN "rate result twice";
    cand[c].state := C_RATED;
    if !saves(c) then
      slot_rec[l][s].busy := false;
      undefine slot_rec[l][s].cand;
    end;
    pop_result(l);
  end;

  rule "restored result"
    lane[l].pending > 0 & lane[l].results[0].kind = RES_RESTORED
  ==>
  var s: slot_t;
      t: table_t;
  begin
    s := lane[l].results[0].slot;
    assert !isundefined(slot_rec[l][s].source) "restored result without a restore";
    t := slot_rec[l][s].source;
    assert table_rec[t].refs > 0 "restored result not counted";
    table_rec[t].refs := table_rec[t].refs - 1;
    undefine slot_rec[l][s].source;
    pop_result(l);
  end;

  -- the slot holds the saved table only if nothing was sent to it since its SAVE
  rule "saved result"
    lane[l].pending > 0 & lane[l].results[0].kind = RES_SAVED
  ==>
  var s: slot_t;
      c: cand_t;
      t: table_t;
  begin
    s := lane[l].results[0].slot;
    assert !isundefined(slot_rec[l][s].saving) "saved result without a save";
    c := slot_rec[l][s].saving;
    t := cand[c].tbl;
    assert cand[c].state = C_RATED & !cand[c].saved "saved result out of order";
    cand[c].saved := true;
    table_rec[t].ready := true;
    table_rec[t].saving := false;
    table_rec[t].mask := lane[l].results[0].blocks;
    undefine slot_rec[l][s].saving;
    if slot_rec[l][s].fresh then
      slot_rec[l][s].holds := t;
      slot_rec[l][s].dirty := false;
    end;
    slot_rec[l][s].fresh := false;
    pop_result(l);
  end;
end;

ruleset t: table_t do
  rule "table released"
    table_rec[t].dying & table_rec[t].refs = 0 & !table_rec[t].saving
  ==>
  begin
    table_rec[t].used := false;
    table_rec[t].ready := false;
    table_rec[t].dying := false;
  end;
end;

-- a finished candidate at the chained depths takes a free table for its save, and every record
-- of that table's number is dropped, since records outlive a free

ruleset c: cand_t do
  rule "save issued"
    saves(c) & cand[c].state = C_RATED & isundefined(cand[c].tbl)
    & lane[cand[c].lane].queued < QUEUE
    & exists t: table_t do !table_rec[t].used end
  ==>
  var done: boolean;
      cmd: command_t;
      l: lane_t;
      s: slot_t;
  begin
    l := cand[c].lane;
    s := cand[c].slot;
    done := false;
    for t: table_t do
      if !done & !table_rec[t].used then
        cover "a table is saved into while a slot holds it"
          exists l2: lane_t do exists s2: slot_t do holds(l2, s2, t) end end;
        if SAVE_DROPS_RECORDS then drop_records(t); end;
        table_rec[t].used := true;
        table_rec[t].ready := false;
        table_rec[t].saving := true;
        table_rec[t].base := slot_rec[l][s].holds;
        undefine table_rec[t].mask;
        cand[c].tbl := t;
        done := true;
      end;
    end;
    undefine cmd;
    cmd.op := OP_SAVE;
    cmd.slot := s;
    cmd.tbl := cand[c].tbl;
    cmd.cand := c;
    push_command(l, cmd);
    slot_rec[l][s].busy := false;
    undefine slot_rec[l][s].cand;
    slot_rec[l][s].saving := c;
    slot_rec[l][s].fresh := true;
  end;
end;

-- evaluator, in the order in which results arrive

ruleset c: 0..1; better: boolean do
  rule "fold a root leaf"
    eval_step = 0 & !folded[c] & evaluated(c)
    & (EVALUATE_ON_ARRIVAL | c = 0 | folded[0])
    & (better | !isundefined(best_root))
  ==>
  begin
    if isundefined(best_root) then
      best_root := c;
    elsif better then
      free_table(cand[best_root].tbl);
      best_root := c;
    else
      free_table(cand[c].tbl);
    end;
    folded[c] := true;
  end;
end;

-- A is at the last chained depth, so its best table is leaf 2's whichever choice wins, and it
-- is passed on once leaf 2 is folded and A's close marker (behind header 3) has been taken
rule "first child passes its best table on"
  eval_step = 0 & !closed_a & evaluated(2) & next_header > 3
  & (EVALUATE_ON_ARRIVAL | folded[0] & folded[1])
==>
begin
  entry_b := cand[2].tbl;
  expect[4] := 3;
  closed_a := true;
end;

rule "close second child"
  eval_step = 0 & closed_a & !closed_b & evaluated(4)
==>
begin
  closed_b := true;
end;

ruleset split_wins: boolean do
  rule "close root"
    eval_step = 0 & closed_b & folded[0] & folded[1] & evaluated(3)
  ==>
  begin
    free_table(entry_root);
    free_table(cand[2].tbl);
    if split_wins then
      free_table(cand[best_root].tbl);
      entry_next := cand[4].tbl;
      expect[5] := 5;
    else
      free_table(cand[4].tbl);
      entry_next := cand[best_root].tbl;
      expect[5] := best_root + 1;
    end;
    eval_step := 7;
  end;
end;

rule "next root leaf rated"
  eval_step = 7 & cand[5].state = C_RATED
==>
begin
  eval_step := 8;
end;

-- every rule moves the script or a transfer forward, so the state graph has no cycle and a
-- state with no enabled rule other than this one is the only way to miss the end
rule "finished"
  eval_step = 8
==>
begin
end;

-- software rewrites the next entry table between CTUs

rule "software starts initial states"
  software = SW_WAIT & eval_step = 7 & next_header = 5 & offer = NO_OFFER
==>
begin
  software := SW_WRITE;
  expect[5] := INIT1;
end;

rule "software skips initial states"
  software = SW_WAIT & eval_step = 7
==>
begin
  software := SW_DONE;
end;

rule "initial state block written"
  software = SW_WRITE & !core_busy()
==>
var t: table_t;
begin
  t := entry_next;
  for l: lane_t do
    assert lane[l].save_state = SV_IDLE & !lane[l].restore_active "initial write during a transfer";
    assert store_save[l].state = SS_IDLE "initial write during a save";
  end;
  assert pass[t].state = P_IDLE "initial write into a table being restored";
  cover "an initial-state write finds a slot that holds its table"
    exists l: lane_t do exists s: slot_t do holds(l, s, t) end end;
  cover "an initial-state write finds a slot that holds its table's base"
    exists l: lane_t do exists s: slot_t do hop(l, s, t) end end;
  store_data[t][init_block] := INIT1;
  if INIT_DROPS_RECORDS then drop_records(t); end;
  if INIT_MARKS_BLOCKS then
    for b: block_t do table_rec[t].mask[b] := true; end;
  end;
  if init_block = BLOCKS - 1 then
    software := SW_DONE;
    init_block := 0;
  else
    init_block := init_block + 1;
  end;
end;

-- lanes

ruleset l: lane_t do
  -- a full restore into a slot whose save reads follows it a block behind, but a masked one
  -- skips blocks, so it waits until the save has read every block that it writes
  rule "lane takes RESTORE"
    lane[l].queued > 0 & lane[l].queue[0].op = OP_RESTORE & !lane[l].restore_active
    & !(lane[l].save_state != SV_IDLE & lane[l].queue[0].mask[lane[l].save_slot]
        & ((HOLD_RESTORE_FOR_SAVE & lane[l].save_word = 0)
           | (MASKED_RESTORE_WAITS_FOR_SAVE & !all_blocks(requested(l))
              & exists b: block_t do asks_for(l, b) & b >= lane[l].save_word end)))
  ==>
  var r: blocks_t;
  begin
    alias x: lane[l] do
      r := requested(l);
      for s: slot_t do
        if x.queue[0].mask[s] then
          assert isundefined(x.slot[s].cand) "RESTORE names a busy slot";
        end;
      end;
      assert exists b: block_t do r[b] end "restore asks for no block";
      cover "a masked restore into a slot whose save reads"
        x.save_state != SV_IDLE & x.queue[0].mask[x.save_slot] & !all_blocks(r);
      for s: slot_t do
        if x.queue[0].mask[s] then
          x.slot[s].restoring := true;
          for b: block_t do x.slot[s].written[b] := false; end;
        end;
      end;
      x.restore_active := true;
      x.restore_table := x.queue[0].tbl;
      x.restore_mask := x.queue[0].mask;
      x.restore_blocks := r;
      x.restore_beat := 0;
    end;
    join_pass(l, lane[l].queue[0].tbl);
    pop_command(l);
  end;

  rule "lane takes SAVE"
    lane[l].queued > 0 & lane[l].queue[0].op = OP_SAVE & lane[l].save_state = SV_IDLE
  ==>
  begin
    alias x: lane[l] do
      assert isundefined(x.slot[x.queue[0].slot].cand) "SAVE before the rate result";
      x.save_state := SV_REQ;
      x.save_slot := x.queue[0].slot;
      x.save_table := x.queue[0].tbl;
      x.save_cand := x.queue[0].cand;
      x.save_blocks := x.slot[x.queue[0].slot].written;
      x.save_word := 0;
      assert isundefined(save_request[l]) "save request lost";
      save_request[l] := x.queue[0].tbl;
    end;
    pop_command(l);
  end;

  rule "lane takes START"
    lane[l].queued > 0 & lane[l].queue[0].op = OP_START
  ==>
  begin
    alias x: lane[l].slot[lane[l].queue[0].slot] do
      assert isundefined(x.cand) "START on a busy slot";
      x.cand := lane[l].queue[0].cand;
      x.beat := false;
    end;
    pop_command(l);
  end;

  rule "lane takes BEAT"
    lane[l].queued > 0 & lane[l].queue[0].op = OP_BEAT
  ==>
  begin
    alias x: lane[l].slot[lane[l].queue[0].slot] do
      assert !isundefined(x.cand) "BEAT to an idle slot";
      assert !x.beat "beat buffer overflow";
      x.beat := true;
    end;
    pop_command(l);
  end;

  -- a masked restore can end before the slot's save has read every block, so bins also wait
  -- for that save
  ruleset s: slot_t do
    rule "slot codes its candidate"
      !isundefined(lane[l].slot[s].cand) & lane[l].slot[s].beat & !lane[l].slot[s].restoring
      & !(lane[l].save_state != SV_IDLE & lane[l].save_slot = s)
    ==>
    var c: cand_t;
    begin
      alias x: lane[l].slot[s] do
        c := x.cand;
        for b: block_t do
          assert !isundefined(x.data[b]) "bins on an unloaded table";
          assert x.data[b] = content(expect[c], b) "bins read a stale block";
        end;
        for b: block_t do
          if writes(c, b) then
            x.data[b] := c + 1;
            x.written[b] := true;
          end;
        end;
        undefine x.cand;
        x.beat := false;
      end;
      push_result(l, RES_RATE, s);
    end;
  end;

  rule "save reads a block"
    lane[l].save_state = SV_GRANTED
  ==>
  begin
    save_read(l);
  end;
end;

-- store

ruleset l: lane_t do
  -- a request waits in its capture register while the lane's previous save is still written
  rule "store takes save request"
    !isundefined(save_request[l]) & store_save[l].state = SS_IDLE
  ==>
  begin
    store_save[l].state := SS_WAIT;
    store_save[l].tbl := save_request[l];
    store_save[l].cand := lane[l].save_cand;
    undefine save_request[l];
  end;

  -- a loser's table can be freed and given out again while its last blocks are still gathered
  rule "store grants save"
    store_save[l].state = SS_WAIT & pass[store_save[l].tbl].state != P_RUN
    & !(SAVE_WAITS_FOR_SAVE & exists l2: lane_t do
          store_save[l2].state = SS_OPEN & store_save[l2].tbl = store_save[l].tbl end)
  ==>
  begin
    assert lane[l].save_state = SV_REQ "grant to a lane that did not ask";
    store_save[l].state := SS_OPEN;
    lane[l].save_state := SV_GRANTED;
  end;

  rule "store writes a saved table"
    store_save[l].state = SS_OPEN
    & forall b: block_t do !isundefined(store_save[l].gathered[b]) end
  ==>
  begin
    alias x: store_save[l] do
      assert pass[x.tbl].state != P_RUN "table written while a restore reads it";
      for b: block_t do
        store_data[x.tbl][b] := x.gathered[b];
        assert store_data[x.tbl][b] = content(x.cand + 1, b) "saved table differs from its slot";
      end;
      undefine x.gathered;
      x.state := SS_IDLE;
      undefine x.tbl;
      undefine x.cand;
    end;
  end;
end;

ruleset t: table_t do
  rule "restore pass begins"
    pass[t].state = P_OPEN
    & !(PASS_WAITS_FOR_SAVE & exists l: lane_t do
          store_save[l].state = SS_OPEN & store_save[l].tbl = t end)
  ==>
  var done: boolean;
  begin
    cover "a masked pass" exists b: block_t do !in_union(t, b) end;
    cover "two lanes with different blocks share a pass"
      pass[t].joined[0] & pass[t].joined[1] & lane[0].restore_blocks != lane[1].restore_blocks;
    pass[t].state := P_RUN;
    done := false;
    for b: block_t do
      if !done & in_union(t, b) then
        pass[t].block := b;
        done := true;
      end;
    end;
  end;

  -- one beat of a block in the union, with its block number and the last-beat flag
  rule "restore pass beat"
    pass[t].state = P_RUN
  ==>
  var b: block_t;
      v: version_t;
      last: boolean;
  begin
    b := pass[t].block;
    assert table_rec[t].used & !isundefined(store_data[t][b]) "restore of a free or empty table";
    v := store_data[t][b];
    last := !exists n: block_t do n > b & in_union(t, n) end;
    for l: lane_t do
      if pass[t].joined[l] then
        alias x: lane[l] do
          assert x.restore_active & x.restore_table = t "unexpected restore beat";

          -- a save that has started reads one block a cycle ahead of the restore's beats
          if x.save_state = SV_GRANTED & x.restore_mask[x.save_slot] & x.save_word >= 1 then
            while x.save_state = SV_GRANTED & x.save_word <= x.restore_beat do save_read(l); end;
          end;

          if x.restore_blocks[b] | !LANE_WRITES_OWN_BLOCKS then
            for s: slot_t do
              if x.restore_mask[s] then x.slot[s].data[b] := v; end;
            end;
          end;
          x.restore_beat := x.restore_beat + 1;

          if last then
            for s: slot_t do
              if x.restore_mask[s] then
                for n: block_t do
                  assert !isundefined(x.slot[s].data[n]) & x.slot[s].data[n] = store_data[t][n]
                    "restored slot differs from its table";
                end;
                x.slot[s].restoring := false;
                push_result(l, RES_RESTORED, s);
              end;
            end;
            x.restore_active := false;
            undefine x.restore_table;
            undefine x.restore_mask;
            undefine x.restore_blocks;
            x.restore_beat := 0;
          end;
        end;
      end;
    end;
    if last then
      for l: lane_t do
        pass[t].joined[l] := pass[t].waiting[l];
        pass[t].waiting[l] := false;
      end;
      if exists l: lane_t do pass[t].joined[l] end then
        pass[t].state := P_OPEN;
      else
        pass[t].state := P_IDLE;
      end;
      undefine pass[t].block;
    else
      for n: block_t do
        if n > b & in_union(t, n) & pass[t].block = b then pass[t].block := n; end;
      end;
    end;
  end;
end;

startstate
begin
  undefine lane;
  for l: lane_t do
    lane[l].queued := 0;
    lane[l].pending := 0;
    for s: slot_t do
      lane[l].slot[s].beat := false;
      lane[l].slot[s].restoring := false;
      for b: block_t do lane[l].slot[s].written[b] := false; end;
    end;
    lane[l].restore_active := false;
    lane[l].restore_beat := 0;
    lane[l].save_state := SV_IDLE;
    lane[l].save_word := 0;
  end;

  undefine pass;
  for t: table_t do
    pass[t].state := P_IDLE;
    for l: lane_t do
      pass[t].joined[l] := false;
      pass[t].waiting[l] := false;
    end;
  end;
  undefine save_request;
  undefine store_save;
  for l: lane_t do
    store_save[l].state := SS_IDLE;
  end;
  undefine store_data;
  for b: block_t do store_data[0][b] := INIT0; end;

  offer := NO_OFFER;
  undefine offer_cand;
  next_header := 0;
  undefine cand;
  for c: cand_t do
    payload_sent[c] := false;
    cand[c].state := C_WAIT;
    cand[c].saved := false;
  end;
  undefine slot_rec;
  for l: lane_t do
    for s: slot_t do
      slot_rec[l][s].busy := false;
      slot_rec[l][s].fresh := false;
    end;
  end;
  undefine table_rec;
  for t: table_t do
    table_rec[t].used := (t = 0);
    table_rec[t].ready := (t = 0);
    table_rec[t].saving := false;
    table_rec[t].dying := false;
    table_rec[t].refs := 0;
  end;

  entry_root := 0;
  undefine entry_b;
  undefine entry_next;
  undefine best_root;
  eval_step := 0;
  folded[0] := false;
  folded[1] := false;
  closed_a := false;
  closed_b := false;
  undefine expect;
  for c: 0..3 do expect[c] := INIT0; end;

  software := SW_WAIT;
  init_block := 0;
end;

invariant "a table is freed while a restore reads it"
  forall t: table_t do
    !table_rec[t].used -> (pass[t].state = P_IDLE & table_rec[t].refs = 0)
  end;

invariant "a table is saved into while a restore reads it"
  forall l: lane_t do
    store_save[l].state = SS_OPEN -> pass[store_save[l].tbl].state != P_RUN
  end;

invariant "a later save into a table can pass the earlier one"
  forall l: lane_t do forall k: lane_t do
    (l != k & store_save[l].state = SS_OPEN & store_save[k].state = SS_OPEN)
      -> store_save[l].tbl != store_save[k].tbl
  end end;
