const
  COUNTERS: 3;
  ENTRIES: 2;
  COUNT_MAX: 3;
  WRITE_VALUE: 2;

  -- bank issue, read, correct, add and writeback
  DEPTH: 5;

  -- counts are held from lookup to the add stage
  COUNTED: 4;

  -- three slots limit the pipeline to three operations in flight, which
  -- keeps the liveness run short. The deep target checks five without it.
  SLOTS: 3;

  -- the witness target sets this to list a shortest path to the stall
  FULL_TABLE_STALL_IS_ERROR: false;

type
  counter_t: scalarset(COUNTERS);
  entry_t: 0..ENTRIES - 1;
  value_t: 0..COUNT_MAX;
  sequence_t: 0..1;
  opcode_t: enum { fetch_add, write };

  operation_t: record
    valid: boolean;
    opcode: opcode_t;
    counter: counter_t;
    sequence: sequence_t;
    entry: entry_t;
    miss: boolean;
    data: value_t;
    data_uncorrectable: boolean;
    sample_valid: boolean;
    sample: value_t;
    sample_uncorrectable: boolean;
  end;

  result_t: record
    valid: boolean;
    counter: counter_t;
    write_enable: boolean;
    sum: value_t;
    uncorrectable: boolean;
  end;

  hazard_entry_t: record
    counter: counter_t;
    sum: value_t;
    sum_valid: boolean;
    uncorrectable: boolean;
    count: 0..COUNTED;
    age: entry_t;
  end;

  word_t: record
    value: value_t;
    uncorrectable: boolean;
  end;

  table_t: array [entry_t] of hazard_entry_t;

var
  lookup: operation_t;
  issue: operation_t;
  read: operation_t;
  correct: operation_t;
  add: operation_t;
  writeback: result_t;

  hazard: table_t;
  sram: array [counter_t] of word_t;
  waiting: 0..SLOTS;

  -- checking state
  reference: array [counter_t] of word_t;
  next_sequence: sequence_t;
  expected_sequence: sequence_t;
  injected: boolean;

-- table queries

function in_use(entry: hazard_entry_t): boolean;
begin
  return entry.count > 0 | entry.sum_valid;
end;

function holds(c: counter_t): boolean;
begin
  return exists e: entry_t do in_use(hazard[e]) & hazard[e].counter = c end;
end;

function busy(c: counter_t): boolean;
begin
  return (writeback.valid & writeback.counter = c) |
         exists e: entry_t do hazard[e].count > 0 & hazard[e].counter = c end;
end;

function in_flight(): 0..DEPTH;
var
  count: 0..DEPTH;
begin
  count := 0;
  if issue.valid then count := count + 1; end;
  if read.valid then count := count + 1; end;
  if correct.valid then count := count + 1; end;
  if add.valid then count := count + 1; end;
  if writeback.valid then count := count + 1; end;
  return count;
end;

function holding(e: entry_t): 0..COUNTED;
var
  count: 0..COUNTED;
begin
  count := 0;
  if issue.valid then if issue.entry = e then count := count + 1; end; end;
  if read.valid then if read.entry = e then count := count + 1; end; end;
  if correct.valid then if correct.entry = e then count := count + 1; end; end;
  if add.valid then if add.entry = e then count := count + 1; end; end;
  return count;
end;

procedure empty(var stage: operation_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure touch(e: entry_t);
begin
  for other: entry_t do
    if hazard[other].age < hazard[e].age then
      hazard[other].age := hazard[other].age + 1;
    end;
  end;
  hazard[e].age := 0;
end;

-- one clock cycle

procedure cycle(accept: boolean);
var
  before: table_t;
  slots_used: 0..SLOTS + DEPTH;
  bank_busy: boolean;
  issue_free: boolean;
  operand: word_t;
  result: result_t;
  found: boolean;
  chosen: entry_t;
begin
  before := hazard;
  slots_used := waiting + in_flight();

  -- response queue, drained while the top has a free slot
  if waiting > 0 & accept then
    waiting := waiting - 1;
  end;

  -- writeback
  bank_busy := false;
  if writeback.valid then
    if writeback.write_enable then
      sram[writeback.counter].value := writeback.sum;
      sram[writeback.counter].uncorrectable := false;
      bank_busy := true;
    end;
    assert waiting < SLOTS "response queue overflow";
    waiting := waiting + 1;
  end;

  -- add, operand from the own register, the entry or the read data
  undefine result;
  result.valid := false;
  if add.valid then
    if writeback.valid & writeback.counter = add.counter then
      operand.uncorrectable := writeback.uncorrectable;
      if !operand.uncorrectable then
        operand.value := writeback.sum;
      end;
    elsif add.sample_valid then
      operand.uncorrectable := add.sample_uncorrectable;
      if !operand.uncorrectable then
        operand.value := add.sample;
      end;
    else
      assert add.miss "hit without a forwarded sum";
      operand.uncorrectable := add.data_uncorrectable;
      if !operand.uncorrectable then
        operand.value := add.data;
      end;
    end;

    assert add.sequence = expected_sequence "operation out of order";
    expected_sequence := (expected_sequence + 1) % 2;
    alias expected: reference[add.counter] do
      assert operand.uncorrectable = expected.uncorrectable "uncorrectable bit lost or invented";
      if !operand.uncorrectable then
        assert operand.value = expected.value "operand differs from the sequential result";
      end;
    end;

    result.valid := true;
    result.counter := add.counter;
    switch add.opcode
    case fetch_add:
      result.uncorrectable := operand.uncorrectable;
      if !operand.uncorrectable then
        if operand.value < COUNT_MAX then
          result.sum := operand.value + 1;
        else
          result.sum := COUNT_MAX;
        end;
      end;
    case write:
      result.uncorrectable := false;
      result.sum := WRITE_VALUE;
    end;
    result.write_enable := !result.uncorrectable;

    reference[add.counter].uncorrectable := result.uncorrectable;
    if result.uncorrectable then
      undefine reference[add.counter].value;
    else
      reference[add.counter].value := result.sum;
    end;

    -- the count falls here, so the entry can be replaced while this
    -- result is still in writeback
    alias entry: hazard[add.entry] do
      assert entry.counter = add.counter "entry reused while in flight";
      entry.count := entry.count - 1;
      entry.sum_valid := true;
      entry.uncorrectable := result.uncorrectable;
      if result.uncorrectable then
        undefine entry.sum;
      else
        entry.sum := result.sum;
      end;
    end;
  end;
  writeback := result;

  -- correct registers the entry for add, so a result from add in the
  -- same cycle is seen only through the distance 1 path
  add := correct;
  if add.valid then
    alias entry: before[correct.entry] do
      add.sample_valid := entry.sum_valid;
      if entry.sum_valid then
        add.sample_uncorrectable := entry.uncorrectable;
        if !entry.uncorrectable then
          add.sample := entry.sum;
        end;
      end;
    end;
  end;

  correct := read;

  -- bank issue, writeback first
  if issue.valid & issue.miss & bank_busy then
    empty(read);
    issue_free := false;
  else
    read := issue;
    if issue.valid & issue.miss then
      read.data_uncorrectable := sram[issue.counter].uncorrectable;
      if !read.data_uncorrectable then
        read.data := sram[issue.counter].value;
      end;
    end;
    empty(issue);
    issue_free := true;
  end;

  -- lookup, on the counts registered at the start of the cycle
  if lookup.valid & issue_free & slots_used < SLOTS then
    found := false;
    for e: entry_t do
      if !found & in_use(before[e]) & before[e].counter = lookup.counter then
        found := true;
        chosen := e;
      end;
    end;
    if found then
      hazard[chosen].count := hazard[chosen].count + 1;
      lookup.miss := false;
    else
      for e: entry_t do
        if !found & !in_use(before[e]) then
          found := true;
          chosen := e;
        end;
      end;
      if !found then
        for e: entry_t do
          if before[e].count = 0 then
            if !found then
              found := true;
              chosen := e;
            elsif before[e].age > before[chosen].age then
              chosen := e;
            end;
          end;
        end;
      end;
      if found then
        assert before[chosen].count = 0 "entry reused while in flight";
        hazard[chosen].counter := lookup.counter;
        hazard[chosen].sum_valid := false;
        hazard[chosen].uncorrectable := false;
        undefine hazard[chosen].sum;
        hazard[chosen].count := 1;
        lookup.miss := true;
      end;
    end;
    if !found & FULL_TABLE_STALL_IS_ERROR then
      error "full-table stall";
    end;
    if found then
      touch(chosen);
      lookup.entry := chosen;
      issue := lookup;
      empty(lookup);
    end;
  end;
end;

startstate "after initialization"
begin
  empty(lookup);
  empty(issue);
  empty(read);
  empty(correct);
  empty(add);
  undefine writeback;
  writeback.valid := false;
  for e: entry_t do
    undefine hazard[e];
    hazard[e].sum_valid := false;
    hazard[e].uncorrectable := false;
    hazard[e].count := 0;
    hazard[e].age := e;
  end;
  for c: counter_t do
    sram[c].value := 0;
    sram[c].uncorrectable := false;
    reference[c].value := 0;
    reference[c].uncorrectable := false;
  end;
  waiting := 0;
  next_sequence := 0;
  expected_sequence := 0;
  injected := false;
end;

-- cycles

ruleset accept: boolean do
  rule "cycle"
  begin
    cycle(accept);
  end;
end;

-- the intake head is presented to lookup in the cycle it is chosen, and
-- stays in the lookup register only while lookup stalls
ruleset opcode: opcode_t; c: counter_t; accept: boolean do
  rule "cycle with request"
    !lookup.valid
  ==>
  begin
    lookup.valid := true;
    lookup.opcode := opcode;
    lookup.counter := c;
    lookup.sequence := next_sequence;
    next_sequence := (next_sequence + 1) % 2;
    cycle(accept);
  end;
end;

-- one double-bit error, placed in a word the table does not hold

ruleset c: counter_t do
  rule "double-bit error"
    !injected & !holds(c)
  ==>
  begin
    injected := true;
    sram[c].uncorrectable := true;
    undefine sram[c].value;
    reference[c].uncorrectable := true;
    undefine reference[c].value;
  end;
end;

-- ownership

invariant "counts match the pipeline"
  forall e: entry_t do hazard[e].count = holding(e) end;

invariant "operations stay with their entry"
  (issue.valid -> hazard[issue.entry].counter = issue.counter) &
  (read.valid -> hazard[read.entry].counter = read.counter) &
  (correct.valid -> hazard[correct.entry].counter = correct.counter) &
  (add.valid -> hazard[add.entry].counter = add.counter);

invariant "one entry per counter"
  forall e: entry_t do forall f: entry_t do
    (e != f & in_use(hazard[e]) & in_use(hazard[f])) ->
    hazard[e].counter != hazard[f].counter
  end end;

-- data at rest

invariant "idle words hold the sequential result"
  forall c: counter_t do
    !busy(c) ->
    (sram[c].uncorrectable = reference[c].uncorrectable &
     (sram[c].uncorrectable | sram[c].value = reference[c].value))
  end;

invariant "retained entries hold the sequential result"
  forall e: entry_t do
    (hazard[e].count = 0 & hazard[e].sum_valid) ->
    (hazard[e].uncorrectable = reference[hazard[e].counter].uncorrectable &
     (hazard[e].uncorrectable | hazard[e].sum = reference[hazard[e].counter].value))
  end;

-- progress

liveness "pipeline drains"
  !lookup.valid & in_flight() = 0 & waiting = 0;
