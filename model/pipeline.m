const
  ENTRIES: 2;
  MIN_SLOTS: 1;
  MAX_SLOTS: 2;
  MODULUS: 3;
  REBUILD_VALUE: 2;
  A1: false;
  MAINTENANCE_LIMIT: 2;

type
  entry_t: scalarset(ENTRIES);
  slot_t: 0..MAX_SLOTS-1;
  count_t: 0..MODULUS-1;
  age_t: 0..4;
  kind_t: enum { UPDATE, SCRAPE, SCRAPE_CLEAR, SCRUB, INJECT, REBUILD };
  dest_t: enum { MEMORY, SLOT };

  word_t: record
    written: boolean;
    poisoned: boolean;
    count: count_t;
  end;

  delta_slot_t: record
    valid: boolean;
    reported: boolean;
    rebuilding: boolean;
    entry: entry_t;
    delta: count_t;
  end;

  -- one operation as it moves from P1 to H7
  op_t: record
    valid: boolean;
    kind: kind_t;
    entry: entry_t;
    slot: slot_t;
    addend: count_t;
    read: word_t;
    base: count_t;
    near: boolean;
    gated: boolean;
    dest: dest_t;
    dropped: boolean;
    cleared: boolean;
    injected: boolean;
    recovering: boolean;
    new_ue: boolean;
    tainted: boolean;
    held: count_t;
    held_near: boolean;
    expected: count_t;
    result: count_t;
  end;

  -- reference history of a clear, for the A0 rule
  clear_mark_t: record
    open: boolean;
    age: age_t;
  end;

var
  slot_count: MIN_SLOTS..MAX_SLOTS;
  memory: array [entry_t] of word_t;
  slots: array [slot_t] of delta_slot_t;
  p1: op_t;
  p2: op_t;
  p3: op_t;
  p4: op_t;
  p5: op_t;
  h6: op_t;
  h7: op_t;
  reference: array [entry_t] of count_t;
  clear_mark: array [entry_t] of clear_mark_t;

function add(a: count_t; b: count_t): count_t;
begin
  return (a + b) % MODULUS;
end;

function source(o: op_t; e: entry_t): boolean;
begin
  return o.valid & o.entry = e & !o.dropped;
end;

function in_flight(e: entry_t): boolean;
begin
  return (p1.valid & p1.entry = e) | (p2.valid & p2.entry = e) |
         (p3.valid & p3.entry = e) | (p4.valid & p4.entry = e) |
         (p5.valid & p5.entry = e);
end;

function maintenance(o: op_t): 0..1;
begin
  return (o.valid & o.kind != UPDATE) ? 1 : 0;
end;

-- the state space is cut by allowing few maintenance operations in P1 to P5
function maintenance_free(): boolean;
begin
  return maintenance(p1) + maintenance(p2) + maintenance(p3) + maintenance(p4) + maintenance(p5) < MAINTENANCE_LIMIT;
end;

function scrape_in_flight(): boolean;
begin
  return (p1.valid & (p1.kind = SCRAPE | p1.kind = SCRAPE_CLEAR)) |
         (p2.valid & (p2.kind = SCRAPE | p2.kind = SCRAPE_CLEAR)) |
         (p3.valid & (p3.kind = SCRAPE | p3.kind = SCRAPE_CLEAR)) |
         (p4.valid & (p4.kind = SCRAPE | p4.kind = SCRAPE_CLEAR)) |
         (p5.valid & (p5.kind = SCRAPE | p5.kind = SCRAPE_CLEAR));
end;

function inject_in_flight(): boolean;
begin
  return (p1.valid & p1.kind = INJECT) | (p2.valid & p2.kind = INJECT) |
         (p3.valid & p3.kind = INJECT) | (p4.valid & p4.kind = INJECT) |
         (p5.valid & p5.kind = INJECT);
end;

procedure empty(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

-- only the fields that the stage has produced are defined
procedure issue(var o: op_t; k: kind_t; e: entry_t; s: slot_t; a: count_t);
begin
  undefine o;
  o.valid := true;
  o.kind := k;
  o.entry := e;
  o.addend := a;
  if k = REBUILD then
    o.slot := s;
  end;
end;

-- reference model, applied in slot order as each operation leaves P3
procedure reference_step(var o: op_t);
var
  e: entry_t;
  drop: boolean;
begin
  e := o.entry;

  drop := !A1 & clear_mark[e].open;
  if o.dropped then
  elsif o.new_ue then
    reference[e] := o.addend;
  else
    switch o.kind
    case UPDATE:
      if drop then
        assert o.gated "A0 rule: update behind a clear was added";
      else
        assert !o.gated "update dropped outside the A0 rule";
        reference[e] := add(reference[e], o.addend);
      end;
    case SCRAPE:
      if !o.recovering then
        o.expected := reference[e];
      end;
    case SCRAPE_CLEAR:
      if o.cleared then
        o.expected := reference[e];
        reference[e] := 0;
      end;
    case REBUILD:
      reference[e] := add(reference[e], o.addend);
    else
    end;
  end;

  -- the clear opens the A0 window, and an update of the entry closes it
  if o.dropped then
  elsif o.kind = SCRAPE_CLEAR & o.cleared then
    clear_mark[e].open := true;
    clear_mark[e].age := 0;
  elsif o.kind = UPDATE then
    clear_mark[e].open := false;
    undefine clear_mark[e].age;
  end;
end;

procedure age_marks();
begin
  for e: entry_t do
    if clear_mark[e].open then
      if clear_mark[e].age = 4 then
        clear_mark[e].open := false;
        undefine clear_mark[e].age;
      else
        clear_mark[e].age := clear_mark[e].age + 1;
      end;
    end;
  end;
end;

-- P3: destination, base select, slot lookup and allocation
procedure stage_p3(var o: op_t);
var
  e: entry_t;
  found: boolean;
  far: boolean;
  far_op: op_t;
  free: boolean;
  free_slot: slot_t;
  inherited: boolean;
  counted: boolean;
begin
  e := o.entry;
  o.near := source(p4, e);
  o.dropped := false;
  o.cleared := false;
  o.recovering := false;
  o.new_ue := false;
  o.gated := false;
  o.tainted := false;
  o.injected := false;

  -- youngest match among d = 2 to 4
  far := true;
  if source(p5, e) then
    far_op := p5;
  elsif source(h6, e) then
    far_op := h6;
  elsif source(h7, e) then
    far_op := h7;
  else
    far := false;
  end;

  -- slot that holds the entry
  found := false;
  for s: slot_t do
    if slots[s].valid & slots[s].entry = e then
      assert !found "two slots hold one entry";
      found := true;
      o.slot := s;
    end;
  end;

  -- base select, unused when the d = 1 flag is set
  if far then
    o.base := far_op.result;
    o.tainted := far_op.tainted;
  elsif o.near then
    undefine o.base;
  elsif found then
    o.base := slots[o.slot].delta;
  elsif !o.read.written then
    o.base := 0;
  elsif !o.read.poisoned then
    o.base := o.read.count;
  else
    undefine o.base;
  end;

  -- destination follows the youngest source
  if o.near then
    o.dest := p4.dest;
    if p4.dest = SLOT then
      o.slot := p4.slot;
    end;
    o.tainted := p4.tainted;
  elsif far then
    o.dest := far_op.dest;
    if far_op.dest = SLOT then
      o.slot := far_op.slot;
    end;
  elsif found then
    o.dest := SLOT;
  else
    o.dest := MEMORY;
  end;

  if o.kind = REBUILD then
    assert o.dest = SLOT "rebuild of an entry that is not in its slot";
    o.dest := MEMORY;
  end;

  -- an operation behind an injection takes the flipped word over, because it
  -- forwards the good count and would otherwise write over the error unseen
  if o.near then
    inherited := p4.injected;
  elsif far then
    inherited := far_op.injected;
  else
    inherited := false;
  end;

  -- double-bit error in a word that is used
  if inherited | (!o.near & !far & !found & o.read.written & o.read.poisoned) then
    o.tainted := true;
    free := false;
    for s: slot_t do
      if !free & s < slot_count & !slots[s].valid then
        free := true;
        free_slot := s;
      end;
    end;
    if free & o.kind != INJECT then
      o.tainted := false;
      o.new_ue := true;
      o.dest := SLOT;
      o.slot := free_slot;
      o.base := 0;
      o.near := false;
      slots[free_slot].valid := true;
      slots[free_slot].reported := false;
      slots[free_slot].rebuilding := false;
      slots[free_slot].entry := e;
      undefine slots[free_slot].delta;
    else
      o.tainted := false;
      o.recovering := (o.kind = SCRAPE | o.kind = SCRAPE_CLEAR);
      o.dropped := true;
    end;
  end;

  if o.dest = SLOT & (o.kind = SCRAPE | o.kind = SCRAPE_CLEAR) then
    o.recovering := true;
  end;

  -- clear: zero base, d = 1 flag cleared, read value held aside
  if o.kind = SCRAPE_CLEAR & !o.recovering & !o.dropped then
    o.cleared := true;
    if !o.near then
      o.held := o.base;
    end;
    o.held_near := o.near;
    o.base := 0;
    o.near := false;
  end;

  -- A0: the youngest update or clear ahead is a clear
  if o.kind = UPDATE & !A1 & !o.dropped & !o.new_ue then
    counted := false;
    if source(p4, e) & (p4.kind = UPDATE | p4.cleared) then
      counted := true;
      o.gated := p4.cleared;
    end;
    if !counted & source(p5, e) & (p5.kind = UPDATE | p5.cleared) then
      counted := true;
      o.gated := p5.cleared;
    end;
    if !counted & source(h6, e) & (h6.kind = UPDATE | h6.cleared) then
      counted := true;
      o.gated := h6.cleared;
    end;
    if !counted & source(h7, e) & (h7.kind = UPDATE | h7.cleared) then
      o.gated := h7.cleared;
    end;
  end;

  o.injected := o.kind = INJECT & o.dest = MEMORY & !o.dropped;


  if o.dropped then
    undefine o.base;
    undefine o.slot;
  elsif o.dest = MEMORY & o.kind != REBUILD then
    undefine o.slot;
  end;

  reference_step(o);
end;

-- P4: the loop
procedure stage_p4(var o: op_t);
var
  a: count_t;
begin
  if o.dropped then
    return;
  end;
  a := o.addend;
  if o.gated then
    a := 0;
  end;
  if o.near then
    o.result := add(p5.result, a);
  else
    o.result := add(o.base, a);
  end;
  undefine o.base;
end;

-- P5: write and scrape answer
procedure stage_p5(o: op_t);
var
  answer: count_t;
begin
  if o.kind = SCRAPE & !o.recovering then
    assert o.result = o.expected "scrape value";
  elsif o.kind = SCRAPE_CLEAR & o.cleared then
    if o.held_near then
      answer := h6.result;
    else
      answer := o.held;
    end;
    assert answer = o.expected "scrape with clear value";
  end;

  if o.dropped then
    return;
  end;

  if o.dest = MEMORY then
    assert !o.tainted "miscorrected word written with a good code";
    memory[o.entry].written := true;
    memory[o.entry].poisoned := (o.kind = INJECT);
    memory[o.entry].count := o.result;
    if o.kind = INJECT then
      undefine memory[o.entry].count;
    end;
    if o.kind = REBUILD then
      undefine slots[o.slot];
      slots[o.slot].valid := false;
    end;
  else
    assert slots[o.slot].valid & slots[o.slot].entry = o.entry "write to a slot that the entry does not hold";
    slots[o.slot].delta := o.result;
    if o.new_ue then
      slots[o.slot].reported := true;
    end;
  end;
end;

-- one clock edge, with o entering P1
procedure edge(o: op_t);
var
  moving: op_t;
  next4: op_t;
  next5: op_t;
begin
  -- P1 read sees the word before the P5 write at the same edge
  moving := p1;
  if moving.valid then
    moving.read := memory[moving.entry];
    if !moving.read.written then
      undefine moving.read.poisoned;
    end;
  end;

  -- stages see the registers before the edge
  next5 := p4;
  if next5.valid then
    stage_p4(next5);
    undefine next5.addend;
    undefine next5.gated;
    undefine next5.near;
  end;

  age_marks();
  next4 := p3;
  if next4.valid then
    stage_p3(next4);
    undefine next4.read;
  end;

  if p5.valid then
    stage_p5(p5);
  end;

  -- history keeps only what a forwarding source needs
  h7 := h6;
  if p5.valid & !p5.dropped then
    h6 := p5;
    undefine h6.recovering;
    undefine h6.new_ue;
    undefine h6.held;
    undefine h6.held_near;
    undefine h6.expected;
  else
    empty(h6);
  end;

  p5 := next5;
  p4 := next4;
  p3 := p2;
  p2 := moving;
  p1 := o;
end;

ruleset n: MIN_SLOTS..MAX_SLOTS do startstate
begin
  slot_count := n;
  for e: entry_t do
    undefine memory[e];
    memory[e].written := false;
    reference[e] := 0;
    undefine clear_mark[e];
    clear_mark[e].open := false;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].valid := false;
  end;
  empty(p1);
  empty(p2);
  empty(p3);
  empty(p4);
  empty(p5);
  empty(h6);
  empty(h7);
end; end;

ruleset e: entry_t do
  rule "event"
  var o: op_t;
  begin
    issue(o, UPDATE, e, 0, 1 % MODULUS);
    edge(o);
  end;

  rule "scrub step"
    maintenance_free()
  ==>
  var o: op_t;
  begin
    issue(o, SCRUB, e, 0, 0);
    edge(o);
  end;

  rule "scrape"
    maintenance_free() & !scrape_in_flight()
  ==>
  var o: op_t;
  begin
    issue(o, SCRAPE, e, 0, 0);
    edge(o);
  end;

  rule "scrape with clear"
    maintenance_free() & !scrape_in_flight()
  ==>
  var o: op_t;
  begin
    issue(o, SCRAPE_CLEAR, e, 0, 0);
    edge(o);
  end;

  rule "inject double-bit error"
    maintenance_free() & !inject_in_flight()
  ==>
  var o: op_t;
  begin
    issue(o, INJECT, e, 0, 0);
    edge(o);
  end;
end;

ruleset s: slot_t do
  rule "rebuild write"
    maintenance_free() & slots[s].valid & slots[s].reported & !slots[s].rebuilding
  ==>
  var o: op_t;
  begin
    slots[s].rebuilding := true;
    issue(o, REBUILD, slots[s].entry, s, REBUILD_VALUE % MODULUS);
    edge(o);
  end;
end;


-- the count of a quiet entry matches the reference
ruleset e: entry_t do
  invariant "quiet entry holds the reference count"
    in_flight(e) |
    (exists s: slot_t do slots[s].valid & slots[s].entry = e endexists
      ? (exists s: slot_t do slots[s].valid & slots[s].entry = e & slots[s].delta = reference[e] endexists)
      : (!memory[e].written ? reference[e] = 0
         : (memory[e].poisoned | memory[e].count = reference[e])));
end;
