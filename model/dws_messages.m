-- SIZES
const
  HOMES: 2;
  LINES: 2;                  -- line l belongs to home l
  IDS: 2;                    -- buffer lines, which are also the fabric IDs
  TXNS: 2;
  MAX_CHUNKS: 3;
  MAX_RESETS: 1;
  RETRY_LIMIT: 1;
  CREDITS: 2;

-- CHOICES UNDER TEST
-- Each is 1 for the behaviour that the design intends. The case targets in
-- model.mk set one of them to 0 and expect the run to fail.
  DRAIN_PULLS: 1;            -- pulls accepted before a core reset still get their data
  QUARANTINE: 1;             -- after a core reset nothing issues until every old answer is gone
  EARLY_DONE_RETURNS: 1;     -- a done before data counts the chunk returned with a protocol error
  FAULTY_HOME: 0;            -- home 0 may answer one request with a done before data
  ECC_FAULTS: 1;             -- a read may be uncorrectable and go out poisoned

type
  home_t: 0..HOMES-1;
  line_t: 0..LINES-1;
  id_t: 0..IDS-1;
  txn_t: 0..TXNS-1;
  seq_t: 0..MAX_CHUNKS;
  count_t: 0..MAX_CHUNKS;
  retry_t: 0..RETRY_LIMIT;
  credit_t: 0..CREDITS;
  flight_t: 0..HOMES * IDS;
  status_t: 0..3;            -- ok, retries exhausted, data error, protocol error

  row_state_t: enum { FREE, HELD, ISSUED, PULLED };
  home_state_t: enum { IDLE, REQUESTED, PULLING, WRITTEN };
  phase_t: enum { RUN, QUIESCE, IN_RESET, QUARANTINED };
  kind_t: enum { DONE, RETRY };

  row_t: record
    state: row_state_t;
    line: line_t;
    seq: seq_t;
    txn: txn_t;
    retries: retry_t;
    data_error: boolean;
  end;

  txn_entry_t: record
    open: boolean;
    seq: seq_t;              -- arrival order of its first chunk
    expected: count_t;
    returned: count_t;
    eop: boolean;
    failed: boolean;
    data_error: boolean;
    protocol_error: boolean;
  end;

  egress_t: record           -- pull accepted, data not yet on the pins
    valid: boolean;
    home: home_t;
    seq: seq_t;
    poison: boolean;
    empty: boolean;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
    seq: seq_t;
  end;

  data_t: record
    valid: boolean;
    seq: seq_t;
    poison: boolean;
    empty: boolean;
  end;

  response_t: record
    valid: boolean;
    kind: kind_t;
  end;

  home_slot_t: record
    state: home_state_t;
    line: line_t;
    seq: seq_t;
  end;

var
  -- SPLITTER
  phase: phase_t;
  rows: array [id_t] of row_t;
  egress: array [id_t] of egress_t;
  credits_in_use: credit_t;
  txns: array [txn_t] of txn_entry_t;
  in_burst: boolean;
  burst_txn: txn_t;
  burst_count: count_t;
  arrivals: seq_t;
  resets: 0..MAX_RESETS;
  last_completed: seq_t;
  protocol_errors: 0..7;

  -- FABRIC
  requests: array [home_t] of array [id_t] of request_t;
  credits_back: flight_t;
  pulls: array [home_t] of array [id_t] of boolean;
  data: array [home_t] of array [id_t] of data_t;
  responses: array [home_t] of array [id_t] of response_t;

  -- HOMES
  slots: array [home_t] of array [id_t] of home_slot_t;
  memory: array [line_t] of seq_t;
  memory_poisoned: array [line_t] of boolean;
  faults_left: 0..1;

-- HELPERS
function home_of(l: line_t): home_t;
begin
  return l;
end;

function outstanding(l: line_t): 0..IDS;
var n: 0..IDS;
begin
  n := 0;
  for i: id_t do
    if (rows[i].state = ISSUED | rows[i].state = PULLED) & rows[i].line = l then
      n := n + 1;
    end;
  end;
  return n;
end;

function head_of_line(i: id_t): boolean;
begin
  for j: id_t do
    if j != i & rows[j].state != FREE then
      if rows[j].line = rows[i].line & rows[j].seq < rows[i].seq then
        return false;
      end;
    end;
  end;
  return true;
end;

function fabric_empty(): boolean;
begin
  if credits_back != 0 then return false; end;
  for h: home_t do
    for i: id_t do
      if requests[h][i].valid | pulls[h][i] | data[h][i].valid | responses[h][i].valid then
        return false;
      end;
      if slots[h][i].state != IDLE then return false; end;
    end;
  end;
  for i: id_t do
    if egress[i].valid then return false; end;
  end;
  return true;
end;

function requests_in_flight(): 0..HOMES * IDS;
var n: 0..HOMES * IDS;
begin
  n := 0;
  for h: home_t do
    for i: id_t do
      if requests[h][i].valid then n := n + 1; end;
    end;
  end;
  return n;
end;

function status_of(t: txn_t): status_t;
begin
  if txns[t].protocol_error then return 3; end;
  if txns[t].data_error then return 2; end;
  if txns[t].failed then return 1; end;
  return 0;
end;

procedure count_protocol_error();
begin
  if protocol_errors < 7 then
    protocol_errors := protocol_errors + 1;
  end;
end;

procedure clear_row(i: id_t);
begin
  rows[i].state := FREE;
  undefine rows[i].line;
  undefine rows[i].seq;
  undefine rows[i].txn;
  undefine rows[i].retries;
  undefine rows[i].data_error;
end;

procedure clear_egress(i: id_t);
begin
  egress[i].valid := false;
  undefine egress[i].home;
  undefine egress[i].seq;
  undefine egress[i].poison;
  undefine egress[i].empty;
end;

procedure clear_txn(t: txn_t);
begin
  txns[t].open := false;
  undefine txns[t].seq;
  undefine txns[t].expected;
  undefine txns[t].returned;
  undefine txns[t].eop;
  undefine txns[t].failed;
  undefine txns[t].data_error;
  undefine txns[t].protocol_error;
end;

-- A done, a done before data or a failed chunk each count as returned.
procedure return_chunk(i: id_t; failed: boolean; protocol_error: boolean);
var t: txn_t;
begin
  t := rows[i].txn;
  txns[t].returned := txns[t].returned + 1;
  if failed then txns[t].failed := true; end;
  if protocol_error then txns[t].protocol_error := true; end;
  if rows[i].data_error then txns[t].data_error := true; end;
  clear_row(i);
end;

-- INGRESS
ruleset l: line_t; eop: boolean do
  rule "chunk arrives"
    phase = RUN & arrivals < MAX_CHUNKS & exists i: id_t do rows[i].state = FREE endexists
    & (in_burst | exists t: txn_t do !txns[t].open endexists)
  ==>
  var i: id_t;
  var t: txn_t;
  begin
    arrivals := arrivals + 1;

    if !in_burst then
      t := 0;
      while txns[t].open do t := t + 1; end;
      txns[t].open := true;
      txns[t].seq := arrivals;
      txns[t].expected := 0;
      txns[t].returned := 0;
      txns[t].eop := false;
      txns[t].failed := false;
      txns[t].data_error := false;
      txns[t].protocol_error := false;
      in_burst := true;
      burst_txn := t;
      burst_count := 0;
    end;

    i := 0;
    while rows[i].state != FREE do i := i + 1; end;
    rows[i].state := HELD;
    rows[i].line := l;
    rows[i].seq := arrivals;
    rows[i].txn := burst_txn;
    rows[i].retries := 0;
    rows[i].data_error := false;
    burst_count := burst_count + 1;

    if eop | arrivals = MAX_CHUNKS then
      txns[burst_txn].eop := true;
      txns[burst_txn].expected := burst_count;
      in_burst := false;
      undefine burst_txn;
      undefine burst_count;
    end;
  end;
end;

-- REQUEST ISSUE
ruleset i: id_t do
  rule "request issues"
    phase = RUN & rows[i].state = HELD & head_of_line(i) & credits_in_use < CREDITS
  ==>
  var h: home_t;
  begin
    assert outstanding(rows[i].line) = 0 "second outstanding request to one line";
    h := home_of(rows[i].line);
    assert !requests[h][i].valid "request slot reused";
    rows[i].state := ISSUED;
    credits_in_use := credits_in_use + 1;
    requests[h][i].valid := true;
    requests[h][i].line := rows[i].line;
    requests[h][i].seq := rows[i].seq;
  end;
end;

rule "credit returns"
  credits_back > 0
==>
begin
  credits_back := credits_back - 1;
  if phase = RUN | phase = QUIESCE then
    if credits_in_use > 0 then
      credits_in_use := credits_in_use - 1;
    end;
  end;
end;

-- PULLS AND DATA
ruleset h: home_t; i: id_t; poison: boolean do
  rule "pull accepted"
    pulls[h][i] & (phase = RUN | phase = QUARANTINED) & !egress[i].valid
    & (poison -> (ECC_FAULTS = 1 & phase = RUN))
  ==>
  begin
    pulls[h][i] := false;
    egress[i].valid := true;
    egress[i].home := h;
    if phase = QUARANTINED then
      egress[i].seq := 0;
      egress[i].poison := true;
      egress[i].empty := true;
    else
      assert rows[i].state = ISSUED "pull in an unexpected state";
      assert home_of(rows[i].line) = h "pull from a home that holds no request for the ID";
      rows[i].state := PULLED;
      rows[i].data_error := poison;
      egress[i].seq := rows[i].seq;
      egress[i].poison := poison;
      egress[i].empty := false;
    end;
  end;
end;

ruleset i: id_t do
  rule "data leaves"
    egress[i].valid & phase != IN_RESET
  ==>
  var h: home_t;
  begin
    h := egress[i].home;
    assert !data[h][i].valid "data slot reused";
    data[h][i].valid := true;
    data[h][i].seq := egress[i].seq;
    data[h][i].poison := egress[i].poison;
    data[h][i].empty := egress[i].empty;
    clear_egress(i);
  end;
end;

-- RESPONSES
ruleset h: home_t; i: id_t do
  rule "response accepted"
    responses[h][i].valid & (phase = RUN | phase = QUARANTINED)
  ==>
  var kind: kind_t;
  begin
    kind := responses[h][i].kind;
    responses[h][i].valid := false;
    undefine responses[h][i].kind;

    if phase = QUARANTINED then
      count_protocol_error();
    elsif kind = DONE then
      if rows[i].state = PULLED then
        assert home_of(rows[i].line) = h "done from a home that holds no request for the ID";
        if !rows[i].data_error then
          assert memory[rows[i].line] = rows[i].seq & !memory_poisoned[rows[i].line]
            "done for data that the home does not hold";
        end;
        return_chunk(i, false, false);
      elsif rows[i].state = ISSUED & FAULTY_HOME = 1 then
        count_protocol_error();
        if EARLY_DONE_RETURNS = 1 then
          return_chunk(i, false, true);
        end;
      else
        error "done in an unexpected state";
      end;
    else
      assert rows[i].state = ISSUED "retry in an unexpected state";
      if rows[i].retries < RETRY_LIMIT then
        rows[i].retries := rows[i].retries + 1;
        rows[i].state := HELD;
      else
        return_chunk(i, true, false);
      end;
    end;
  end;
end;

-- COMPLETION
-- The head of the stream is its oldest open transaction.
ruleset t: txn_t do
  rule "completion returns"
    phase = RUN & txns[t].open & txns[t].eop & txns[t].returned = txns[t].expected
    & forall u: txn_t do (txns[u].open & u != t) -> txns[u].seq > txns[t].seq endforall
  ==>
  begin
    assert txns[t].seq > last_completed "completion out of stream order";
    if txns[t].failed | txns[t].data_error | txns[t].protocol_error then
      assert status_of(t) != 0 "failed transaction completes with status ok";
    end;
    last_completed := txns[t].seq;
    clear_txn(t);
  end;
end;

-- CORE RESET
rule "core reset asserted"
  phase = RUN & resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  phase := QUIESCE;
end;

rule "core reset takes effect"
  phase = QUIESCE & (DRAIN_PULLS = 0 | forall i: id_t do !egress[i].valid endforall)
==>
begin
  phase := IN_RESET;
  for i: id_t do
    clear_row(i);
    clear_egress(i);
  end;
  for t: txn_t do
    clear_txn(t);
  end;
  in_burst := false;
  undefine burst_txn;
  undefine burst_count;
  credits_in_use := 0;
  protocol_errors := 0;
  last_completed := 0;
end;

rule "core reset released"
  phase = IN_RESET
==>
begin
  phase := QUARANTINED;
end;

-- The count of 1,024 cycles is taken to outlast every home round trip, so the
-- quarantine is modelled as ending once no old message or home state is left.
rule "quarantine ends"
  phase = QUARANTINED & (QUARANTINE = 0 | fabric_empty())
==>
begin
  phase := RUN;
end;

-- HOMES
ruleset h: home_t; i: id_t do
  rule "home takes request"
    requests[h][i].valid
  ==>
  begin
    assert slots[h][i].state = IDLE "request for an ID that the home still holds";
    for j: id_t do
      if slots[h][j].state != IDLE then
        assert slots[h][j].line != requests[h][i].line "home sees two requests to one line";
      end;
    end;
    slots[h][i].state := REQUESTED;
    slots[h][i].line := requests[h][i].line;
    slots[h][i].seq := requests[h][i].seq;
    requests[h][i].valid := false;
    undefine requests[h][i].line;
    undefine requests[h][i].seq;
    credits_back := credits_back + 1;
  end;

  rule "home retries"
    slots[h][i].state = REQUESTED & !responses[h][i].valid
  ==>
  begin
    slots[h][i].state := IDLE;
    undefine slots[h][i].line;
    undefine slots[h][i].seq;
    responses[h][i].valid := true;
    responses[h][i].kind := RETRY;
  end;

  rule "home pulls"
    slots[h][i].state = REQUESTED & !pulls[h][i]
  ==>
  begin
    slots[h][i].state := PULLING;
    pulls[h][i] := true;
  end;

  rule "home takes data"
    data[h][i].valid
  ==>
  var l: line_t;
  begin
    assert slots[h][i].state = PULLING "data that the home did not pull";
    l := slots[h][i].line;
    if !data[h][i].empty then
      assert data[h][i].seq = slots[h][i].seq "data of another chunk";
      assert data[h][i].seq > memory[l] "older write lands after a newer one";
      memory[l] := data[h][i].seq;
      memory_poisoned[l] := data[h][i].poison;
    end;
    slots[h][i].state := WRITTEN;
    data[h][i].valid := false;
    undefine data[h][i].seq;
    undefine data[h][i].poison;
    undefine data[h][i].empty;
  end;

  rule "home sends done"
    slots[h][i].state = WRITTEN & !responses[h][i].valid
  ==>
  begin
    slots[h][i].state := IDLE;
    undefine slots[h][i].line;
    undefine slots[h][i].seq;
    responses[h][i].valid := true;
    responses[h][i].kind := DONE;
  end;

  rule "faulty home sends done before data"
    FAULTY_HOME = 1 & h = 0 & faults_left > 0
    & slots[h][i].state = REQUESTED & !responses[h][i].valid
  ==>
  begin
    faults_left := faults_left - 1;
    slots[h][i].state := IDLE;
    undefine slots[h][i].line;
    undefine slots[h][i].seq;
    responses[h][i].valid := true;
    responses[h][i].kind := DONE;
  end;
end;

-- START
startstate
begin
  phase := RUN;
  for i: id_t do
    clear_row(i);
    clear_egress(i);
  end;
  for t: txn_t do
    clear_txn(t);
  end;
  in_burst := false;
  undefine burst_txn;
  undefine burst_count;
  credits_in_use := 0;
  arrivals := 0;
  resets := 0;
  last_completed := 0;
  protocol_errors := 0;
  credits_back := 0;
  for h: home_t do
    for i: id_t do
      requests[h][i].valid := false;
      undefine requests[h][i].line;
      undefine requests[h][i].seq;
      pulls[h][i] := false;
      data[h][i].valid := false;
      undefine data[h][i].seq;
      undefine data[h][i].poison;
      undefine data[h][i].empty;
      responses[h][i].valid := false;
      undefine responses[h][i].kind;
      slots[h][i].state := IDLE;
      undefine slots[h][i].line;
      undefine slots[h][i].seq;
    end;
  end;
  for l: line_t do
    memory[l] := 0;
    memory_poisoned[l] := false;
  end;
  faults_left := 1;
end;

-- PROPERTIES
invariant "requests within credits"
  requests_in_flight() <= CREDITS;

invariant "no request issues in reset or quarantine"
  phase = QUARANTINED -> forall i: id_t do rows[i].state = FREE endforall;

invariant "one outstanding request per line"
  forall l: line_t do outstanding(l) <= 1 endforall;

liveness "all work finishes"
  arrivals = MAX_CHUNKS & phase = RUN & fabric_empty()
  & forall i: id_t do rows[i].state = FREE endforall
  & forall t: txn_t do !txns[t].open endforall;
