const
  ENTRIES: 2;
  MAX_SLOTS: 2;
  MODULUS: 2;
  LOG_SIZE: 3;
  LOG_KEPT: 1;
  LANE_DEPTH: 2;

type
  entry_t: scalarset(ENTRIES);
  slot_t: 0..MAX_SLOTS-1;
  count_t: 0..MODULUS-1;
  addend_t: 0..2;
  log_count_t: 0..LOG_SIZE;
  lane_count_t: 0..LANE_DEPTH;
  word_state_t: enum { GOOD, SINGLE, DOUBLE };
  message_kind_t: enum { SCRAPE_ANSWER, CE, UE, NO_SLOT, REBUILD_DONE, INJECT_DONE };
  pending_state_t: enum { NONE, WAITING, ISSUED };
  scrape_state_t: enum { IDLE, OUTSTANDING, WAIT_REBUILD, WAIT_SLOT };

  word_t: record
    state: word_state_t;
    count: count_t;
  end;

  delta_slot_t: record
    valid: boolean;
    entry: entry_t;
    delta: count_t;
  end;

  scrape_request_t: record
    valid: boolean;
    entry: entry_t;
    with_clear: boolean;
  end;

  inject_request_t: record
    valid: boolean;
    entry: entry_t;
    double: boolean;
  end;

  rebuild_request_t: record
    valid: boolean;
    value: count_t;
  end;

  message_t: record
    kind: message_kind_t;
    entry: entry_t;
    slot: slot_t;
    recovering: boolean;
    new_ue: boolean;
    slot_valid: boolean;
    ce: boolean;
    count: count_t;
  end;

  pending_t: record
    state: pending_state_t;
    entry: entry_t;
  end;

  scrape_engine_t: record
    state: scrape_state_t;
    entry: entry_t;
    with_clear: boolean;
    slot: slot_t;
  end;

  snapshot_word_t: record
    count: count_t;
    cleared: boolean;
    uncorrectable: boolean;
  end;

var
  -- pool
  slot_count: 1..MAX_SLOTS;
  memory: array [entry_t] of word_t;
  slots: array [slot_t] of delta_slot_t;
  scrape_request: scrape_request_t;
  inject_request: inject_request_t;
  rebuild_request: array [slot_t] of rebuild_request_t;
  scrape_turn: boolean;

  -- return lane, in order
  lane: array [0..LANE_DEPTH-1] of message_t;
  lane_count: lane_count_t;

  -- rec
  pending: array [slot_t] of pending_t;
  scrape_engine: scrape_engine_t;
  inject_busy: boolean;
  log_held: log_count_t;
  log_reserved: log_count_t;
  snapshot: array [entry_t] of snapshot_word_t;

  -- reference
  truth: array [entry_t] of count_t;
  since_error: array [entry_t] of count_t;

function add(a: count_t; b: addend_t): count_t;
begin
  return (a + b) % MODULUS;
end;

function lane_free(): boolean;
begin
  return lane_count < LANE_DEPTH;
end;

procedure send(m: message_t);
begin
  assert lane_count < LANE_DEPTH "return lane overrun";
  lane[lane_count] := m;
  lane_count := lane_count + 1;
end;

procedure send_simple(k: message_kind_t; e: entry_t; s: slot_t; with_slot: boolean);
var
  m: message_t;
begin
  undefine m;
  m.kind := k;
  m.entry := e;
  if with_slot then
    m.slot := s;
  end;
  send(m);
end;

function held_slot(e: entry_t): boolean;
begin
  return exists s: slot_t do slots[s].valid & slots[s].entry = e endexists;
end;

function slot_of(e: entry_t): slot_t;
begin
  for s: slot_t do
    if slots[s].valid & slots[s].entry = e then
      return s;
    end;
  end;
  error "entry holds no slot";
end;

function has_free_slot(): boolean;
begin
  return exists s: slot_t do s < slot_count & !slots[s].valid endexists;
end;

function free_slot(): slot_t;
begin
  for s: slot_t do
    if s < slot_count & !slots[s].valid then
      return s;
    end;
  end;
  error "no free slot";
end;

-- a word found uncorrectable takes the lowest free slot
procedure take_slot(e: entry_t; addend: addend_t; var s: slot_t);
begin
  s := free_slot();
  slots[s].valid := true;
  slots[s].entry := e;
  slots[s].delta := addend % MODULUS;
  undefine truth[e];
  since_error[e] := addend % MODULUS;
end;

function snapshot_base(e: entry_t): count_t;
begin
  if snapshot[e].uncorrectable | snapshot[e].cleared then
    return 0;
  end;
  return snapshot[e].count;
end;

-- pool operations

procedure pool_update(e: entry_t);
var
  s: slot_t;
begin
  if held_slot(e) then
    s := slot_of(e);
    slots[s].delta := add(slots[s].delta, 1);
    since_error[e] := add(since_error[e], 1);
  elsif memory[e].state = DOUBLE then
    if has_free_slot() then
      take_slot(e, 1, s);
      send_simple(UE, e, s, true);
    else
      send_simple(NO_SLOT, e, 0, false);
    end;
  else
    if memory[e].state = SINGLE then
      send_simple(CE, e, 0, false);
    end;
    memory[e].state := GOOD;
    memory[e].count := add(memory[e].count, 1);
    truth[e] := add(truth[e], 1);
  end;
end;

procedure pool_scrub(e: entry_t);
var
  s: slot_t;
begin
  if held_slot(e) then
  elsif memory[e].state = DOUBLE then
    if has_free_slot() then
      take_slot(e, 0, s);
      send_simple(UE, e, s, true);
    else
      send_simple(NO_SLOT, e, 0, false);
    end;
  elsif memory[e].state = SINGLE then
    memory[e].state := GOOD;
    send_simple(CE, e, 0, false);
  end;
end;

procedure pool_rebuild(s: slot_t);
var
  e: entry_t;
begin
  assert slots[s].valid "rebuild write for a free slot";
  e := slots[s].entry;
  assert rebuild_request[s].value = (snapshot[e].cleared ? 0 : snapshot[e].count) |
         (snapshot[e].uncorrectable & rebuild_request[s].value = 0) "rebuild value is not the snapshot or zero";
  assert slots[s].delta = since_error[e] "slot lost a delta";

  memory[e].state := GOOD;
  memory[e].count := add(rebuild_request[s].value, slots[s].delta);
  truth[e] := memory[e].count;
  undefine since_error[e];
  undefine slots[s];
  slots[s].valid := false;
  undefine rebuild_request[s];
  rebuild_request[s].valid := false;
  send_simple(REBUILD_DONE, e, s, true);
end;

-- an injection that finds its entry in recovery writes nothing, because the
-- pool has no good word to flip, and a ce that it corrects goes unreported
procedure pool_inject();
var
  e: entry_t;
  m: message_t;
begin
  e := inject_request.entry;
  undefine m;
  m.kind := INJECT_DONE;
  m.entry := e;
  if !(held_slot(e) | memory[e].state = DOUBLE) then
    if inject_request.double then
      memory[e].state := DOUBLE;
      undefine memory[e].count;
    else
      memory[e].state := SINGLE;
    end;
  end;
  undefine inject_request;
  inject_request.valid := false;
  send(m);
end;

procedure pool_scrape();
var
  e: entry_t;
  s: slot_t;
  m: message_t;
begin
  e := scrape_request.entry;
  undefine m;
  m.kind := SCRAPE_ANSWER;
  m.entry := e;
  m.recovering := false;
  m.new_ue := false;
  m.slot_valid := false;
  m.ce := false;

  if held_slot(e) then
    m.recovering := true;
    m.slot_valid := true;
    m.slot := slot_of(e);
  elsif memory[e].state = DOUBLE then
    m.recovering := true;
    m.new_ue := true;
    if has_free_slot() then
      take_slot(e, 0, s);
      m.slot_valid := true;
      m.slot := s;
    end;
  else
    m.ce := memory[e].state = SINGLE;
    m.count := memory[e].count;
    assert m.count = truth[e] "scrape value is not the count";
    memory[e].state := GOOD;
    if scrape_request.with_clear then
      memory[e].count := 0;
      truth[e] := 0;
    end;
  end;

  undefine scrape_request;
  scrape_request.valid := false;
  send(m);
end;

-- rec

function log_room(): boolean;
begin
  return log_held + log_reserved < LOG_SIZE - LOG_KEPT;
end;

-- ce and no-slot records never take the places kept for rebuilt records
procedure log_minor();
begin
  if log_room() then
    log_held := log_held + 1;
  end;
end;

procedure issue_scrape();
begin
  assert !scrape_request.valid "second scrape sent to the pool";
  scrape_engine.state := OUTSTANDING;
  undefine scrape_engine.slot;
  scrape_request.valid := true;
  scrape_request.entry := scrape_engine.entry;
  scrape_request.with_clear := scrape_engine.with_clear;
end;

procedure open_row(s: slot_t; e: entry_t);
begin
  assert pending[s].state = NONE "pending row of a held slot reused";
  pending[s].state := WAITING;
  pending[s].entry := e;
end;

procedure receive(m: message_t);
begin
  switch m.kind
  case CE, NO_SLOT:
    log_minor();

  case UE:
    open_row(m.slot, m.entry);

  case SCRAPE_ANSWER:
    assert scrape_engine.state = OUTSTANDING & scrape_engine.entry = m.entry "unexpected scrape answer";
    if m.ce then
      log_minor();
    end;
    if !m.recovering then
      snapshot[m.entry].count := m.count;
      snapshot[m.entry].cleared := scrape_engine.with_clear;
      snapshot[m.entry].uncorrectable := false;
      undefine scrape_engine;
      scrape_engine.state := IDLE;
    elsif m.slot_valid then
      if m.new_ue then
        open_row(m.slot, m.entry);
      else
        assert pending[m.slot].state != NONE & pending[m.slot].entry = m.entry "recovering answer names a slot without a row";
      end;
      scrape_engine.state := WAIT_REBUILD;
      scrape_engine.slot := m.slot;
    else
      log_minor();
      scrape_engine.state := WAIT_SLOT;
    end;

  case REBUILD_DONE:
    assert pending[m.slot].state = ISSUED & pending[m.slot].entry = m.entry "unexpected rebuild done";
    assert log_reserved > 0 "rebuilt record without a place";
    log_reserved := log_reserved - 1;
    log_held := log_held + 1;
    undefine pending[m.slot];
    pending[m.slot].state := NONE;
    if (scrape_engine.state = WAIT_REBUILD & scrape_engine.slot = m.slot) | scrape_engine.state = WAIT_SLOT then
      issue_scrape();
    end;

  case INJECT_DONE:
    assert inject_busy "unexpected inject done";
    inject_busy := false;
  end;
end;

ruleset n: 1..MAX_SLOTS do startstate
begin
  slot_count := n;
  for e: entry_t do
    memory[e].state := GOOD;
    memory[e].count := 0;
    snapshot[e].count := 0;
    snapshot[e].cleared := false;
    snapshot[e].uncorrectable := false;
    truth[e] := 0;
    undefine since_error[e];
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].valid := false;
    undefine rebuild_request[s];
    rebuild_request[s].valid := false;
    undefine pending[s];
    pending[s].state := NONE;
  end;
  undefine scrape_request;
  scrape_request.valid := false;
  undefine inject_request;
  inject_request.valid := false;
  scrape_turn := true;
  undefine lane;
  lane_count := 0;
  undefine scrape_engine;
  scrape_engine.state := IDLE;
  inject_busy := false;
  log_held := 0;
  log_reserved := 0;
end; end;

-- pool slots

ruleset e: entry_t do
  rule "event"
    lane_free()
  ==>
  begin
    pool_update(e);
  end;
end;

ruleset s: slot_t do
  rule "free slot: rebuild write"
    lane_free() & rebuild_request[s].valid
  ==>
  begin
    pool_rebuild(s);
  end;
end;

rule "free slot: injection"
  lane_free() & inject_request.valid &
  !(exists s: slot_t do rebuild_request[s].valid endexists)
==>
begin
  pool_inject();
end;

-- scrape and scrub alternate when both wait, and the scrub entry is free
ruleset e: entry_t do
  rule "free slot: scrape or scrub"
    lane_free() & !inject_request.valid &
    !(exists s: slot_t do rebuild_request[s].valid endexists)
  ==>
  begin
    if scrape_request.valid & scrape_turn then
      pool_scrape();
      scrape_turn := false;
    else
      pool_scrub(e);
      scrape_turn := true;
    end;
  end;
end;

-- rec

rule "rec takes a message"
  lane_count > 0
==>
var
  m: message_t;
begin
  m := lane[0];
  for i := 0 to LANE_DEPTH-2 do
    lane[i] := lane[i+1];
  end;
  undefine lane[LANE_DEPTH-1];
  lane_count := lane_count - 1;
  receive(m);
end;

ruleset s: slot_t do
  rule "rec reserves a log place and sends the rebuild"
    pending[s].state = WAITING & log_held + log_reserved < LOG_SIZE
  ==>
  begin
    assert !rebuild_request[s].valid "second rebuild write for one slot";
    log_reserved := log_reserved + 1;
    pending[s].state := ISSUED;
    rebuild_request[s].valid := true;
    rebuild_request[s].value := snapshot_base(pending[s].entry);
  end;
end;

-- host

ruleset e: entry_t; with_clear: boolean do
  rule "host starts a scrape"
    scrape_engine.state = IDLE
  ==>
  begin
    scrape_engine.entry := e;
    scrape_engine.with_clear := with_clear;
    issue_scrape();
  end;
end;

ruleset e: entry_t; double: boolean do
  rule "host injects a counter error"
    !inject_busy
  ==>
  begin
    assert !inject_request.valid "second injection sent to the pool";
    inject_busy := true;
    inject_request.valid := true;
    inject_request.entry := e;
    inject_request.double := double;
  end;
end;

ruleset e: entry_t do
  rule "host injects a snapshot error"
    !snapshot[e].uncorrectable
  ==>
  begin
    snapshot[e].uncorrectable := true;
  end;
end;

rule "host pops the log"
  log_held > 0
==>
begin
  log_held := log_held - 1;
end;

-- checks

invariant "log places"
  log_held + log_reserved <= LOG_SIZE;

invariant "one slot per entry"
  forall s: slot_t do forall t: slot_t do
    s = t | !slots[s].valid | !slots[t].valid | slots[s].entry != slots[t].entry
  endforall endforall;

invariant "a waiting row belongs to its slot"
  forall s: slot_t do
    pending[s].state != WAITING | (slots[s].valid & slots[s].entry = pending[s].entry)
  endforall;

-- one property for both, since each liveness property costs a pass over every state
liveness "every held slot is rebuilt and every scrape answered"
  scrape_engine.state = IDLE &
  forall s: slot_t do !slots[s].valid & pending[s].state = NONE endforall;
