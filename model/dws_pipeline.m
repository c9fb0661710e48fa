-- SIZES
const
  HOMES: 2;
  ADDRS: 3;                  -- line addresses 0 and 1 hash to home 0, 2 to home 1
  T: 2;                      -- tracker entries per home
  QUEUE_DEPTH: 2;
  IDS: 4;                    -- buffer lines, bank = id / 2
  LINES_PER_BANK: 2;
  TXNS: 2;
  MACROS: 1;                 -- every join op meets on one macro
  STREAMS: 2;
  MAX_CHUNKS: 2;
  MAX_BURSTS: 2;
  MAX_RESETS: 1;
  RETRY_LIMIT: 1;
  DRAIN_CYCLES: 2;           -- covers P0 and P1 of the modelled pull path
  HOME_RETRIES: 1;           -- homes may answer retry
  ECC_FAULTS: 1;             -- a read may be uncorrectable and go out poisoned

-- front op codes: 0 none, then sop lines, mid lines, eop alone, empty bursts, core reset
  OP_SOP_LAST: ADDRS * 2 * STREAMS;
  OP_MID_LAST: OP_SOP_LAST + ADDRS * 2;
  OP_EOP_ONLY: OP_MID_LAST + 1;
  OP_EMPTY_LAST: OP_EOP_ONLY + STREAMS;
  OP_RESET: OP_EMPTY_LAST + 1;

-- CHOICES UNDER TEST
-- Each is 1 for the behaviour that the design intends. The case targets in
-- model.mk set one of them to 0 and expect the run to fail.
  SAME_CYCLE_FREE: 1;        -- S5 sees an entry freed in the same cycle
  MASK_GRANTED: 1;           -- R0 masks the entry that R1 grants in the same cycle
  FORWARDING: 1;             -- join update reads the write stage's value
  STALL_ON_EMPTY_BANK: 1;    -- S4 stalls when the bank it must write has no free line
  DISCARD_HEADERLESS: 1;     -- beats without sop outside a burst are dropped
  DRAIN_PULLS: 1;            -- a core reset lets accepted pulls finish first

type
  home_t: 0..HOMES-1;
  addr_t: 0..ADDRS-1;
  entry_t: 0..T-1;
  slot_t: 0..QUEUE_DEPTH-1;
  depth_t: 0..QUEUE_DEPTH;
  id_t: 0..IDS-1;
  bank_t: 0..1;
  bank_count_t: 0..LINES_PER_BANK;
  txn_t: 0..TXNS-1;
  macro_t: 0..MACROS-1;
  stream_t: 0..STREAMS-1;
  seq_t: 0..MAX_CHUNKS;
  burst_seq_t: 0..MAX_BURSTS;
  count_t: 0..MAX_CHUNKS;
  retry_t: 0..RETRY_LIMIT;
  status_t: 0..3;            -- ok, retries exhausted, data error, protocol error

  phase_t: enum { RUN, QUIESCE, QUARANTINED };
  row_state_t: enum { FREE, HELD, ISSUED, PULLED };
  entry_state_t: enum { VACANT, WAIT, READY, SENT };
  home_state_t: enum { IDLE, REQUESTED, PULLING, WRITTEN };
  kind_t: enum { DONE, RETRY };
  op_kind_t: enum { INIT, FINAL, INIT_FINAL, COUNT };

  row_t: record
    state: row_state_t;
    addr: addr_t;
    seq: seq_t;
    txn: txn_t;
    entry: entry_t;
    retries: retry_t;
    data_error: boolean;
  end;

  entry_rec_t: record
    state: entry_state_t;
    id: id_t;
    dep: entry_t;
    tail: boolean;
  end;

  candidate_t: record
    valid: boolean;
    entry: entry_t;
  end;

  chunk_t: record
    valid: boolean;
    addr: addr_t;
    seq: seq_t;
    txn: txn_t;
  end;

  pull_t: record
    valid: boolean;
    id: id_t;
    poison: boolean;
    empty: boolean;
  end;

  response_t: record
    valid: boolean;
    id: id_t;
    kind: kind_t;
  end;

  join_value_t: record
    expected: count_t;
    returned: count_t;
    eop: boolean;
    failed: boolean;
    data_error: boolean;
  end;

  join_op_t: record
    valid: boolean;
    txn: txn_t;
    kind: op_kind_t;
    count: count_t;
    failed: boolean;
    data_error: boolean;
    read: join_value_t;      -- macro read data, valid in the write stage
  end;

  forward_t: record
    valid: boolean;
    txn: txn_t;
    value: join_value_t;
  end;

  home_slot_t: record
    state: home_state_t;
    addr: addr_t;
    seq: seq_t;
  end;

  op_t: 0..OP_RESET;
  pull_choice_t: 0..IDS * 2;
  response_choice_t: 0..IDS;

var
  -- INPUT STEP
  step: 0..1;
  idle_toggle: boolean;
  home_pull: pull_choice_t;
  home_response: response_choice_t;

  -- RESET
  phase: phase_t;
  drain_left: 0..DRAIN_CYCLES;
  resets: 0..MAX_RESETS;

  -- FRONT AND BUFFER
  s3: chunk_t;
  in_burst: boolean;
  burst_txn: txn_t;
  burst_count: count_t;
  rows: array [id_t] of row_t;
  free_line: array [id_t] of boolean;

  -- TRACKER AND ARBITER
  queue: array [home_t] of array [slot_t] of id_t;
  queue_count: array [home_t] of depth_t;
  entries: array [home_t] of array [entry_t] of entry_rec_t;
  candidates: array [home_t] of candidate_t;
  last_grant: home_t;

  -- PULL AND RESPONSE PATHS
  p0: pull_t;
  p1: pull_t;
  j1: response_t;
  j2: response_t;
  join_response: join_op_t;

  -- JOIN
  read_stage: array [macro_t] of join_op_t;
  write_stage: array [macro_t] of join_op_t;
  forward: array [macro_t] of forward_t;
  join_table: array [txn_t] of join_value_t;
  txn_used: array [txn_t] of boolean;
  txn_stream: array [txn_t] of stream_t;
  txn_next: array [txn_t] of txn_t;
  txn_done: array [txn_t] of boolean;
  txn_status: array [txn_t] of status_t;
  txn_seq: array [txn_t] of burst_seq_t;
  stream_head: array [stream_t] of txn_t;
  stream_tail: array [stream_t] of txn_t;
  stream_busy: array [stream_t] of boolean;

  -- ENVIRONMENT AND CHECKS
  arrivals: seq_t;
  bursts: burst_seq_t;
  upstream_in_burst: boolean;
  last_completed: array [stream_t] of burst_seq_t;
  homes: array [id_t] of home_slot_t;
  memory: array [addr_t] of seq_t;

-- HELPERS
function home_of(a: addr_t): home_t;
begin
  if a < 2 then return 0; else return 1; end;
end;

function bank_of(i: id_t): bank_t;
begin
  return i / LINES_PER_BANK;
end;

function macro_of(t: txn_t): macro_t;
begin
  return t % MACROS;
end;

function free_in_bank(b: bank_t): bank_count_t;
var n: bank_count_t;
begin
  n := 0;
  for i: id_t do
    if bank_of(i) = b & free_line[i] then n := n + 1; end;
  end;
  return n;
end;

function outstanding(a: addr_t): 0..IDS;
var n: 0..IDS;
begin
  n := 0;
  for i: id_t do
    if (rows[i].state = ISSUED | rows[i].state = PULLED) & rows[i].addr = a then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_txn_exists(): boolean;
begin
  return exists t: txn_t do !txn_used[t] endexists;
end;

function status_of(v: join_value_t): status_t;
begin
  if v.data_error then return 2; end;
  if v.failed then return 1; end;
  return 0;
end;

function quiet(): boolean;
begin
  if s3.valid | p0.valid | p1.valid | j1.valid | j2.valid | join_response.valid then
    return false;
  end;
  for m: macro_t do
    if read_stage[m].valid | write_stage[m].valid then return false; end;
  end;
  for i: id_t do
    if homes[i].state != IDLE then return false; end;
  end;
  return true;
end;

procedure clear_chunk(var c: chunk_t);
begin
  c.valid := false;
  undefine c.addr;
  undefine c.seq;
  undefine c.txn;
end;

procedure clear_pull(var p: pull_t);
begin
  p.valid := false;
  undefine p.id;
  undefine p.poison;
  undefine p.empty;
end;

procedure clear_response(var r: response_t);
begin
  r.valid := false;
  undefine r.id;
  undefine r.kind;
end;

procedure clear_op(var o: join_op_t);
begin
  o.valid := false;
  undefine o.txn;
  undefine o.kind;
  undefine o.count;
  undefine o.failed;
  undefine o.data_error;
  undefine o.read;
end;

procedure clear_forward(var f: forward_t);
begin
  f.valid := false;
  undefine f.txn;
  undefine f.value;
end;

procedure clear_row(var r: row_t);
begin
  r.state := FREE;
  undefine r.addr;
  undefine r.seq;
  undefine r.txn;
  undefine r.entry;
  undefine r.retries;
  undefine r.data_error;
end;

procedure clear_entry(var e: entry_rec_t);
begin
  e.state := VACANT;
  undefine e.id;
  undefine e.dep;
  undefine e.tail;
end;

procedure clear_candidate(var c: candidate_t);
begin
  c.valid := false;
  undefine c.entry;
end;

procedure clear_home(var s: home_slot_t);
begin
  s.state := IDLE;
  undefine s.addr;
  undefine s.seq;
end;

procedure clear_txn(t: txn_t);
begin
  txn_used[t] := false;
  undefine txn_stream[t];
  undefine txn_next[t];
  undefine txn_done[t];
  undefine txn_status[t];
  undefine txn_seq[t];
  undefine join_table[t];
end;

-- Core reset: every piece of splitter state goes back to its reset value.
procedure reset_core();
begin
  clear_chunk(s3);
  in_burst := false;
  undefine burst_txn;
  undefine burst_count;
  for i: id_t do
    clear_row(rows[i]);
    free_line[i] := true;
  end;
  for h: home_t do
    for s: slot_t do undefine queue[h][s]; end;
    queue_count[h] := 0;
    for e: entry_t do clear_entry(entries[h][e]); end;
    clear_candidate(candidates[h]);
  end;
  last_grant := HOMES - 1;
  clear_pull(p0);
  clear_pull(p1);
  clear_response(j1);
  clear_response(j2);
  clear_op(join_response);
  for m: macro_t do
    clear_op(read_stage[m]);
    clear_op(write_stage[m]);
    clear_forward(forward[m]);
  end;
  for t: txn_t do clear_txn(t); end;
  for s: stream_t do
    undefine stream_head[s];
    undefine stream_tail[s];
    stream_busy[s] := false;
    last_completed[s] := 0;
  end;
end;

-- JOIN UPDATE
function join_update(o: join_op_t; base: join_value_t): join_value_t;
var v: join_value_t;
begin
  if o.kind = INIT | o.kind = INIT_FINAL then
    v.expected := 0;
    v.returned := 0;
    v.eop := false;
    v.failed := false;
    v.data_error := false;
  else
    v := base;
  end;
  if o.kind = FINAL | o.kind = INIT_FINAL then
    v.eop := true;
    v.expected := o.count;
  end;
  if o.kind = COUNT then
    assert v.returned < MAX_CHUNKS "join count overflows";
    v.returned := v.returned + 1;
    if o.failed then v.failed := true; end;
    if o.data_error then v.data_error := true; end;
  end;
  return v;
end;

-- CLOCK
-- A cycle in which a home sends something is two rule firings: the first
-- latches the pull and the response, the second picks the op that leaves S2
-- and clocks every stage. A cycle with nothing from the homes is one firing,
-- so a stuck pipeline shows as a state whose only successor is itself.
ruleset pull_choice: pull_choice_t; response_choice: response_choice_t do
rule "home input"
  step = 0 & (pull_choice > 0 | response_choice > 0)
  & (pull_choice > 0 ->
       (phase != QUIESCE & homes[(pull_choice - 1) / 2].state = REQUESTED
        & ((pull_choice - 1) % 2 = 1 -> (phase = RUN & ECC_FAULTS = 1))))
  & (response_choice > 0 ->
       (phase != QUIESCE
        & (homes[response_choice - 1].state = WRITTEN
           | homes[response_choice - 1].state = REQUESTED & HOME_RETRIES = 1
             & (pull_choice = 0 | (pull_choice - 1) / 2 != response_choice - 1))))
==>
begin
  home_pull := pull_choice;
  home_response := response_choice;
  step := 1;
end;
end;

ruleset op: op_t do
rule "cycle"
  (op > 0 -> phase = RUN)
  & ((op > 0 & op <= OP_SOP_LAST) ->
       (!upstream_in_burst & free_txn_exists() & arrivals < MAX_CHUNKS & bursts < MAX_BURSTS))
  & ((op > OP_SOP_LAST & op <= OP_MID_LAST) -> (upstream_in_burst & arrivals < MAX_CHUNKS))
  & (op = OP_EOP_ONLY -> upstream_in_burst)
  & ((op > OP_EOP_ONLY & op <= OP_EMPTY_LAST) -> (!upstream_in_burst & free_txn_exists() & bursts < MAX_BURSTS))
  & (op = OP_RESET -> resets < MAX_RESETS)
==>
var
  -- decoded inputs
  op_line: boolean;
  op_sop: boolean;
  op_eop: boolean;
  op_addr: addr_t;
  op_stream: stream_t;
  op_reset: boolean;
  pull_choice: pull_choice_t;
  response_choice: response_choice_t;
  code: 0..OP_RESET;
  strm: stream_t;
  found: boolean;

  -- this cycle's decisions
  freed: boolean;
  freed_home: home_t;
  freed_entry: entry_t;
  new_response: join_op_t;
  granted: boolean;
  grant_home: home_t;
  grant_entry: entry_t;
  read_bank_valid: boolean;
  read_bank: bank_t;
  write_bank: bank_t;
  s4_stall: boolean;
  join_stall: boolean;
  front_stall: boolean;
  ingress_op: join_op_t;
  h: home_t;
  e: entry_t;
  id: id_t;
  t: txn_t;
  match: boolean;
  match_entry: entry_t;
  alloc: boolean;
  alloc_entry: entry_t;
  base: join_value_t;
  captured: array [macro_t] of join_value_t;
  value: join_value_t;
  next_rows: array [id_t] of row_t;
  next_entries: array [home_t] of array [entry_t] of entry_rec_t;
  next_free: array [id_t] of boolean;
  next_candidates: array [home_t] of candidate_t;
  picked: boolean;
  new_chunk: chunk_t;
  chosen_stream: stream_t;
  completing: boolean;
begin
  -- DECODE INPUTS
  if step = 1 then
    pull_choice := home_pull;
    response_choice := home_response;
  else
    pull_choice := 0;
    response_choice := 0;
  end;
  op_line := false;
  op_sop := false;
  op_eop := false;
  op_reset := false;
  code := op;
  if op = 0 then
  elsif op <= OP_SOP_LAST then
    code := op - 1;
    op_line := true;
    op_sop := true;
    op_addr := code % ADDRS;
    op_eop := (code / ADDRS) % 2 = 1;
    op_stream := code / (ADDRS * 2);
  elsif op <= OP_MID_LAST then
    code := op - 1 - OP_SOP_LAST;
    op_line := true;
    op_addr := code % ADDRS;
    op_eop := code / ADDRS = 1;
  elsif op = OP_EOP_ONLY then
    op_eop := true;
  elsif op <= OP_EMPTY_LAST then
    op_sop := true;
    op_eop := true;
    op_stream := op - OP_EOP_ONLY - 1;
  else
    op_reset := true;
  end;

  next_rows := rows;
  next_entries := entries;
  next_free := free_line;

  -- J2 RESPONSE DECISION
  freed := false;
  clear_op(new_response);
  if j2.valid & phase != QUARANTINED then
    id := j2.id;
    if j2.kind = DONE then
      assert rows[id].state = PULLED "done in an unexpected state";
      h := home_of(rows[id].addr);
      if !rows[id].data_error then
        assert memory[rows[id].addr] = rows[id].seq "done for data that the home does not hold";
      end;
      freed := true;
    else
      assert rows[id].state = ISSUED "retry in an unexpected state";
      h := home_of(rows[id].addr);
      if rows[id].retries < RETRY_LIMIT then
        next_rows[id].retries := rows[id].retries + 1;
        next_rows[id].state := HELD;
        next_entries[h][rows[id].entry].state := READY;
      else
        freed := true;
        new_response.failed := true;
      end;
    end;
    if freed then
      freed_home := h;
      freed_entry := rows[id].entry;
      new_response.valid := true;
      new_response.txn := rows[id].txn;
      new_response.kind := COUNT;
      new_response.count := 0;
      if j2.kind = DONE then new_response.failed := false; end;
      new_response.data_error := rows[id].data_error;
      clear_entry(next_entries[h][freed_entry]);
      clear_row(next_rows[id]);
      next_free[id] := true;
      -- dependency release
      for f: entry_t do
        if entries[h][f].state = WAIT then
          if entries[h][f].dep = freed_entry then
            next_entries[h][f].state := READY;
          end;
        end;
      end;
    end;
  end;

  -- R1 GRANT
  granted := false;
  if phase = RUN then
    for k: 1..HOMES do
      if !granted then
        h := (last_grant + k) % HOMES;
        if candidates[h].valid then
          granted := true;
          grant_home := h;
          grant_entry := candidates[h].entry;
        end;
      end;
    end;
  end;
  if granted then
    h := grant_home;
    e := grant_entry;
    assert entries[h][e].state = READY "granted entry is not ready";
    id := entries[h][e].id;
    assert outstanding(rows[id].addr) = 0 "second outstanding request to one line";
    assert homes[id].state = IDLE "request for an ID that the home still holds";
    for j: id_t do
      if homes[j].state != IDLE then
        assert homes[j].addr != rows[id].addr "home sees two requests to one line";
      end;
    end;
    next_entries[h][e].state := SENT;
    next_rows[id].state := ISSUED;
    last_grant := h;
  end;

  -- R0 CANDIDATES
  for g: home_t do
    clear_candidate(next_candidates[g]);
    if phase = RUN then
      for f: entry_t do
        if !next_candidates[g].valid & entries[g][f].state = READY then
          if !(MASK_GRANTED = 1 & granted & grant_home = g & grant_entry = f) then
            next_candidates[g].valid := true;
            next_candidates[g].entry := f;
          end;
        end;
      end;
    end;
  end;

  -- S5 COMPARE AND ALLOCATE
  for g: home_t do
    if queue_count[g] > 0 then
      id := queue[g][0];
      match := false;
      alloc := false;
      for f: entry_t do
        if entries[g][f].state != VACANT then
          if entries[g][f].tail & rows[entries[g][f].id].addr = rows[id].addr then
            if !(SAME_CYCLE_FREE = 1 & freed & freed_home = g & freed_entry = f) then
              assert !match "two tails for one line";
              match := true;
              match_entry := f;
            end;
          end;
        end;
      end;
      for f: entry_t do
        if !alloc then
          if entries[g][f].state = VACANT
             | (SAME_CYCLE_FREE = 1 & freed & freed_home = g & freed_entry = f) then
            alloc := true;
            alloc_entry := f;
          end;
        end;
      end;
      if alloc then
        clear_entry(next_entries[g][alloc_entry]);
        next_entries[g][alloc_entry].id := id;
        next_entries[g][alloc_entry].tail := true;
        if match then
          next_entries[g][alloc_entry].state := WAIT;
          next_entries[g][alloc_entry].dep := match_entry;
          next_entries[g][match_entry].tail := false;
        else
          next_entries[g][alloc_entry].state := READY;
        end;
        next_rows[id].entry := alloc_entry;
        for s: slot_t do
          if s + 1 < queue_count[g] then
            queue[g][s] := queue[g][s + 1];
          end;
        end;
        undefine queue[g][queue_count[g] - 1];
        queue_count[g] := queue_count[g] - 1;
      end;
    end;
  end;

  -- P0 LEGALITY AND P1 DATA OUT
  read_bank_valid := p0.valid;
  if p0.valid then
    read_bank := bank_of(p0.id);
  end;
  if p1.valid then
    id := p1.id;
    assert homes[id].state = PULLING "data that the home did not pull";
    if !p1.empty then
      assert homes[id].seq = rows[id].seq "data of another chunk";
      assert rows[id].seq > memory[homes[id].addr] "older write lands after a newer one";
      memory[homes[id].addr] := rows[id].seq;
      next_rows[id].data_error := p1.poison;
    end;
    homes[id].state := WRITTEN;
  end;
  clear_pull(p1);
  if p0.valid then
    p1 := p0;
    if phase = QUARANTINED then
      p1.empty := true;
      p1.poison := true;
    else
      assert rows[p0.id].state = ISSUED "pull in an unexpected state";
      next_rows[p0.id].state := PULLED;
    end;
  end;

  -- JOIN WRITE STAGE
  -- The macro read of this cycle returns the entry as it was before this
  -- cycle's write, so the op behind a write to the same entry must forward.
  for m: macro_t do
    undefine captured[m];
    if read_stage[m].valid & read_stage[m].kind != INIT & read_stage[m].kind != INIT_FINAL then
      captured[m] := join_table[read_stage[m].txn];
    end;
  end;
  for m: macro_t do
    if write_stage[m].valid then
      t := write_stage[m].txn;
      base := write_stage[m].read;
      if FORWARDING = 1 & forward[m].valid then
        if forward[m].txn = t then base := forward[m].value; end;
      end;
      value := join_update(write_stage[m], base);
      join_table[t] := value;
      forward[m].valid := true;
      forward[m].txn := t;
      forward[m].value := value;
      if value.eop & value.returned = value.expected then
        assert !txn_done[t] "transaction completes twice";
        txn_done[t] := true;
        txn_status[t] := status_of(value);
        if value.failed | value.data_error then
          assert txn_status[t] != 0 "failed transaction completes with status ok";
        end;
      end;
    else
      clear_forward(forward[m]);
    end;
  end;

  -- S4 BANK CHOICE AND WRITE
  s4_stall := false;
  if s3.valid then
    h := home_of(s3.addr);
    if read_bank_valid then
      write_bank := 1 - read_bank;
    elsif free_in_bank(1) > free_in_bank(0) then
      write_bank := 1;
    else
      write_bank := 0;
    end;
    if queue_count[h] = QUEUE_DEPTH then
      s4_stall := true;
    elsif free_in_bank(write_bank) = 0 then
      assert STALL_ON_EMPTY_BANK = 1 "write to a bank with no free line";
      s4_stall := true;
    end;
  end;

  -- INGRESS JOIN OP
  clear_op(ingress_op);
  if (op_sop | op_eop) & (op_sop | in_burst) then
    ingress_op.valid := true;
    ingress_op.count := 0;
    ingress_op.failed := false;
    ingress_op.data_error := false;
    if op_sop then
      found := false;
      for u: txn_t do
        if !found & !txn_used[u] then
          found := true;
          ingress_op.txn := u;
        end;
      end;
      if op_eop then
        ingress_op.kind := INIT_FINAL;
        if op_line then ingress_op.count := 1; end;
      else
        ingress_op.kind := INIT;
      end;
    else
      ingress_op.txn := burst_txn;
      ingress_op.kind := FINAL;
      ingress_op.count := burst_count + (op_line ? 1 : 0);
    end;
  end;
  join_stall := false;
  if ingress_op.valid & join_response.valid then
    if macro_of(join_response.txn) = macro_of(ingress_op.txn) then
      join_stall := true;
    end;
  end;
  front_stall := s4_stall | join_stall;

  if s3.valid & !front_stall then
    h := home_of(s3.addr);
    id := 0;
    picked := false;
    for i: id_t do
      if !picked & bank_of(i) = write_bank & free_line[i] then
        picked := true;
        id := i;
      end;
    end;
    assert picked "free list empty";
    next_free[id] := false;
    clear_row(next_rows[id]);
    next_rows[id].state := HELD;
    next_rows[id].addr := s3.addr;
    next_rows[id].seq := s3.seq;
    next_rows[id].txn := s3.txn;
    next_rows[id].retries := 0;
    next_rows[id].data_error := false;
    queue[h][queue_count[h]] := id;
    queue_count[h] := queue_count[h] + 1;
  end;

  -- S2 TO S3
  clear_chunk(new_chunk);
  if !front_stall & !op_reset & op != 0 then
    if !op_sop & !in_burst then
      -- Rest of a burst cut by a core reset
      assert DISCARD_HEADERLESS = 1 | !op_line "beat without a header enters as a line";
    else
      if op_sop then
        t := ingress_op.txn;
        txn_used[t] := true;
        txn_stream[t] := op_stream;
        txn_done[t] := false;
        bursts := bursts + 1;
        txn_seq[t] := bursts;
        if stream_busy[op_stream] then
          txn_next[stream_tail[op_stream]] := t;
        else
          stream_head[op_stream] := t;
          stream_busy[op_stream] := true;
        end;
        stream_tail[op_stream] := t;
        in_burst := true;
        burst_txn := t;
        burst_count := 0;
      end;
      if op_line then
        arrivals := arrivals + 1;
        new_chunk.valid := true;
        new_chunk.addr := op_addr;
        new_chunk.seq := arrivals;
        new_chunk.txn := burst_txn;
        burst_count := burst_count + 1;
      end;
      if op_eop then
        in_burst := false;
        undefine burst_txn;
        undefine burst_count;
      end;
    end;
    upstream_in_burst := !op_eop;
  end;
  if !front_stall then
    s3 := new_chunk;
  end;

  -- JOIN READ STAGE AND ISSUE
  for m: macro_t do
    write_stage[m] := read_stage[m];
    if read_stage[m].valid & read_stage[m].kind != INIT & read_stage[m].kind != INIT_FINAL then
      write_stage[m].read := captured[m];
    end;
    clear_op(read_stage[m]);
    if join_response.valid & macro_of(join_response.txn) = m then
      read_stage[m] := join_response;
    elsif ingress_op.valid & !front_stall & macro_of(ingress_op.txn) = m then
      read_stage[m] := ingress_op;
    end;
  end;
  join_response := new_response;

  -- COMPLETION
  completing := false;
  if phase = RUN then
    for s: stream_t do
      if !completing & stream_busy[s] then
        if txn_done[stream_head[s]] then
          completing := true;
          chosen_stream := s;
        end;
      end;
    end;
  end;
  if completing then
    strm := chosen_stream;
    t := stream_head[strm];
    assert txn_seq[t] > last_completed[strm] "completion out of stream order";
    last_completed[strm] := txn_seq[t];
    if stream_tail[strm] = t then
      stream_busy[strm] := false;
      undefine stream_head[strm];
      undefine stream_tail[strm];
    else
      stream_head[strm] := txn_next[t];
    end;
    clear_txn(t);
  end;

  -- COMMIT TABLES
  rows := next_rows;
  entries := next_entries;
  free_line := next_free;
  candidates := next_candidates;

  -- HOMES
  if granted then
    id := entries[grant_home][grant_entry].id;
    homes[id].state := REQUESTED;
    homes[id].addr := rows[id].addr;
    homes[id].seq := rows[id].seq;
  end;
  j2 := j1;
  clear_response(j1);
  clear_pull(p0);
  if pull_choice > 0 then
    id := (pull_choice - 1) / 2;
    homes[id].state := PULLING;
    p0.valid := true;
    p0.id := id;
    p0.poison := (pull_choice - 1) % 2 = 1;
    p0.empty := false;
  end;
  if response_choice > 0 then
    id := response_choice - 1;
    j1.valid := true;
    j1.id := id;
    if homes[id].state = WRITTEN then
      j1.kind := DONE;
    else
      j1.kind := RETRY;
    end;
    clear_home(homes[id]);
  end;

  undefine home_pull;
  undefine home_response;
  step := 0;

  -- CORE RESET SEQUENCE
  if phase = QUIESCE then
    if drain_left = 0 | DRAIN_PULLS = 0 then
      reset_core();
      phase := QUARANTINED;
    else
      drain_left := drain_left - 1;
    end;
  elsif phase = QUARANTINED then
    -- The 1,024-cycle count is taken to outlast every old answer.
    if quiet() then phase := RUN; end;
  elsif op_reset then
    resets := resets + 1;
    phase := QUIESCE;
    drain_left := DRAIN_CYCLES;
  end;
end;
end;

-- START
startstate
begin
  step := 0;
  idle_toggle := false;
  undefine home_pull;
  undefine home_response;
  phase := RUN;
  drain_left := 0;
  resets := 0;
  reset_core();
  arrivals := 0;
  bursts := 0;
  upstream_in_burst := false;
  for i: id_t do
    clear_home(homes[i]);
  end;
  for a: addr_t do
    memory[a] := 0;
  end;
end;

-- IDLE
-- Deadlock is checked as a state whose every successor is itself. A finished
-- run toggles this bit so that its final state is not taken for one.
rule "idle"
  step = 0 & phase = RUN & quiet() & !upstream_in_burst & !in_burst
  & forall t: txn_t do !txn_used[t] endforall
  & forall i: id_t do rows[i].state = FREE endforall
==>
begin
  idle_toggle := !idle_toggle;
end;

-- PROPERTIES
invariant "one outstanding request per line"
  forall a: addr_t do outstanding(a) <= 1 endforall;

invariant "lines held within the buffer"
  forall i: id_t do free_line[i] = (rows[i].state = FREE) endforall;
