const
  SLICES: 2;
  REQUEST_CREDITS: 2;

  -- the deep target checks three intake entries and five order queue entries
  INTAKE_DEPTH: 2;

  SLOT_DEPTH: 1;
  FIFO_DEPTH: 2;
  RESPONSE_CREDITS: 2;

  -- smaller than the intakes, slots and top fifos together, so that the
  -- dispatcher must hold on it
  ORDER_DEPTH: 4;

  LANES: 2;
  OUTSTANDING_MAX: REQUEST_CREDITS + LANES + ORDER_DEPTH + RESPONSE_CREDITS;

  -- at least the deepest of intake, slots, top fifo and egress
  MARK_DEPTH: 4;

type
  slice_t: scalarset(SLICES);

  request_t: record
    slice: slice_t;
    marked: boolean;
  end;

  request_fifo_t: record
    count: 0..REQUEST_CREDITS;
    entry: array [0..REQUEST_CREDITS - 1] of request_t;
  end;

  dispatch_t: record
    count: 0..LANES;
    entry: array [0..LANES - 1] of request_t;
  end;

  order_fifo_t: record
    count: 0..ORDER_DEPTH;
    entry: array [0..ORDER_DEPTH - 1] of slice_t;
  end;

  mark_fifo_t: record
    count: 0..MARK_DEPTH;
    entry: array [0..MARK_DEPTH - 1] of boolean;
  end;

  slice_state_t: record
    ready: boolean;
    intake: mark_fifo_t;
    slots: mark_fifo_t;
    credits: 0..FIFO_DEPTH;
  end;

  pcs_state_t: record
    link_up: boolean;
    request_credits: 0..REQUEST_CREDITS;
    granted: 0..RESPONSE_CREDITS;
    outstanding: 0..OUTSTANDING_MAX;
    marked: boolean;
    ahead: 0..OUTSTANDING_MAX;
  end;

var
  pcs: pcs_state_t;

  core_reset: boolean;
  resets_left: 0..1;
  pcs_ready: boolean;
  buffer: request_fifo_t;
  dispatch: dispatch_t;
  order: order_fifo_t;
  intake_credits: array [slice_t] of 0..INTAKE_DEPTH;
  slot_owed: array [slice_t] of 0..FIFO_DEPTH;
  fifo: array [slice_t] of mark_fifo_t;
  response_credits: 0..RESPONSE_CREDITS;
  egress: mark_fifo_t;
  slice: array [slice_t] of slice_state_t;

-- fifo helpers

procedure clear_marks(var queue: mark_fifo_t);
begin
  queue.count := 0;
  undefine queue.entry;
end;

procedure push_mark(var queue: mark_fifo_t; marked: boolean);
begin
  queue.entry[queue.count] := marked;
  queue.count := queue.count + 1;
end;

procedure pop_mark(var queue: mark_fifo_t);
begin
  for i := 1 to MARK_DEPTH - 1 do
    if i < queue.count then
      queue.entry[i - 1] := queue.entry[i];
    end;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure pop_order();
begin
  for i := 1 to ORDER_DEPTH - 1 do
    if i < order.count then
      order.entry[i - 1] := order.entry[i];
    end;
  end;
  undefine order.entry[order.count - 1];
  order.count := order.count - 1;
end;

function held_by(s: slice_t): 0..ORDER_DEPTH;
begin
  return slice[s].intake.count + slice[s].slots.count + fifo[s].count;
end;

function dispatched_to(s: slice_t): 0..LANES;
var
  count: 0..LANES;
begin
  count := 0;
  for i := 0 to LANES - 1 do
    if i < dispatch.count then
      if dispatch.entry[i].slice = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function ordered_for(s: slice_t): 0..ORDER_DEPTH;
var
  count: 0..ORDER_DEPTH;
begin
  count := 0;
  for i := 0 to ORDER_DEPTH - 1 do
    if i < order.count then
      if order.entry[i] = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- engine reset

procedure reset_engine();
begin
  core_reset := true;
  pcs_ready := false;
  buffer.count := 0;
  undefine buffer.entry;
  dispatch.count := 0;
  undefine dispatch.entry;
  order.count := 0;
  undefine order.entry;
  undefine intake_credits;
  undefine slot_owed;
  response_credits := 0;
  clear_marks(egress);
  for s: slice_t do
    clear_marks(fifo[s]);
    slice[s].ready := false;
    clear_marks(slice[s].intake);
    clear_marks(slice[s].slots);
    slice[s].credits := 0;
  end;
end;

procedure drop_link();
begin
  pcs.link_up := false;
  pcs.request_credits := 0;
  pcs.granted := 0;
  pcs.outstanding := 0;
  pcs.marked := false;
  undefine pcs.ahead;
end;

startstate "power on"
begin
  reset_engine();
  drop_link();
  resets_left := 1;
end;

rule "core reset in mid-traffic"
  resets_left > 0
==>
begin
  reset_engine();
  resets_left := resets_left - 1;
end;

rule "core reset ends"
  core_reset
==>
begin
  core_reset := false;
  for s: slice_t do
    intake_credits[s] := INTAKE_DEPTH;
    slot_owed[s] := FIFO_DEPTH;
  end;
end;

-- slice initialization

ruleset s: slice_t do
  rule "slice ready"
    !core_reset & !slice[s].ready
  ==>
  begin
    slice[s].ready := true;
  end;
end;

-- the top returns a slot credit, including the initial ones, only to a
-- ready slice, because a slice that is still in reset drops the pulse
ruleset s: slice_t do
  rule "top returns slot credit"
    !core_reset & slice[s].ready & slot_owed[s] > 0
  ==>
  begin
    slot_owed[s] := slot_owed[s] - 1;
    assert slice[s].credits < FIFO_DEPTH "slice slot credits overflow";
    slice[s].credits := slice[s].credits + 1;
  end;
end;

-- pcs_ready stays low for the reset and the 256 initialization cycles,
-- far longer than the PCS takes to see it low
rule "pcs_ready rises"
  !core_reset & !pcs_ready & !pcs.link_up &
  forall s: slice_t do slice[s].ready end
==>
begin
  pcs_ready := true;
end;

-- pcs

rule "pcs sees pcs_ready low"
  pcs.link_up & !pcs_ready
==>
begin
  drop_link();
end;

rule "pcs sees pcs_ready high"
  !pcs.link_up & pcs_ready
==>
begin
  pcs.link_up := true;
  pcs.request_credits := REQUEST_CREDITS;
end;

-- at most one marked request is outstanding, and the pcs counts the
-- responses due before it
ruleset s: slice_t; marked: boolean do
  rule "pcs sends request"
    pcs.link_up & pcs.request_credits > 0 & !(marked & pcs.marked)
  ==>
  begin
    pcs.request_credits := pcs.request_credits - 1;
    if marked then
      pcs.marked := true;
      pcs.ahead := pcs.outstanding;
    end;
    pcs.outstanding := pcs.outstanding + 1;
    if pcs_ready then
      assert buffer.count < REQUEST_CREDITS "request buffer overflow";
      buffer.entry[buffer.count].slice := s;
      buffer.entry[buffer.count].marked := marked;
      buffer.count := buffer.count + 1;
    end;
  end;
end;

rule "pcs grants response credit"
  pcs.link_up & pcs.granted < RESPONSE_CREDITS
==>
begin
  pcs.granted := pcs.granted + 1;
  if pcs_ready then
    assert response_credits < RESPONSE_CREDITS "response credits overflow";
    response_credits := response_credits + 1;
  end;
end;

rule "pcs takes response"
  egress.count > 0
==>
begin
  assert pcs.link_up "response while the link is down";
  assert pcs.outstanding > 0 "response without a request";
  assert pcs.granted > 0 "response without a credit";
  if pcs.marked then
    if pcs.ahead = 0 then
      assert egress.entry[0] "response out of order";
      pcs.marked := false;
      undefine pcs.ahead;
    else
      assert !egress.entry[0] "response out of order";
      pcs.ahead := pcs.ahead - 1;
    end;
  else
    assert !egress.entry[0] "unexpected marked response";
  end;
  pcs.outstanding := pcs.outstanding - 1;
  pcs.granted := pcs.granted - 1;
  pop_mark(egress);
end;

-- dispatcher

function issuable(count: 0..LANES): boolean;
begin
  if count > buffer.count then
    return false;
  end;
  if count = 0 then
    return true;
  end;
  if count = 1 then
    return intake_credits[buffer.entry[0].slice] > 0;
  end;
  if buffer.entry[0].slice = buffer.entry[1].slice then
    return intake_credits[buffer.entry[0].slice] > 1;
  end;
  return intake_credits[buffer.entry[0].slice] > 0 &
         intake_credits[buffer.entry[1].slice] > 0;
end;

procedure pop_buffer();
begin
  for i := 1 to REQUEST_CREDITS - 1 do
    if i < buffer.count then
      buffer.entry[i - 1] := buffer.entry[i];
    end;
  end;
  undefine buffer.entry[buffer.count - 1];
  buffer.count := buffer.count - 1;
end;

-- one dispatch cycle. The dispatch register is written into the order
-- queue and the intakes at the edge at which the next requests enter it,
-- so the hold must count the requests that it holds.
ruleset issued: 0..LANES do
  rule "dispatch cycle"
    pcs_ready & (issued > 0 | dispatch.count > 0) & issuable(issued) &
    order.count + dispatch.count + issued <= ORDER_DEPTH
  ==>
  begin
    for i := 0 to LANES - 1 do
      if i < dispatch.count then
        alias request: dispatch.entry[i]; target: slice[request.slice] do
          assert order.count < ORDER_DEPTH "order queue overflow";
          order.entry[order.count] := request.slice;
          order.count := order.count + 1;
          assert target.intake.count < INTAKE_DEPTH "slice intake overflow";
          push_mark(target.intake, request.marked);
        end;
      end;
    end;
    dispatch.count := 0;
    undefine dispatch.entry;

    for i := 0 to LANES - 1 do
      if i < issued then
        dispatch.entry[i] := buffer.entry[0];
        dispatch.count := dispatch.count + 1;
        intake_credits[buffer.entry[0].slice] := intake_credits[buffer.entry[0].slice] - 1;
        pop_buffer();
        assert pcs.link_up "request credit while the link is down";
        assert pcs.request_credits < REQUEST_CREDITS "pcs request credits overflow";
        pcs.request_credits := pcs.request_credits + 1;
      end;
    end;
  end;
end;

-- slice

ruleset s: slice_t do
  rule "slice lookup takes a slot"
    slice[s].intake.count > 0 & slice[s].slots.count < SLOT_DEPTH
  ==>
  begin
    assert slice[s].ready "request in a slice that is not ready";
    push_mark(slice[s].slots, slice[s].intake.entry[0]);
    pop_mark(slice[s].intake);
    assert intake_credits[s] < INTAKE_DEPTH "intake credits overflow";
    intake_credits[s] := intake_credits[s] + 1;
  end;

  rule "slice sends response"
    slice[s].slots.count > 0 & slice[s].credits > 0
  ==>
  begin
    assert fifo[s].count < FIFO_DEPTH "top response fifo overflow";
    push_mark(fifo[s], slice[s].slots.entry[0]);
    pop_mark(slice[s].slots);
    slice[s].credits := slice[s].credits - 1;
  end;
end;

-- response merge

procedure merge_one();
begin
  alias s: order.entry[0] do
    assert egress.count < RESPONSE_CREDITS "egress overflow";
    push_mark(egress, fifo[s].entry[0]);
    pop_mark(fifo[s]);
    assert slot_owed[s] < FIFO_DEPTH "slot credit counter overflow";
    slot_owed[s] := slot_owed[s] + 1;
  end;
  pop_order();
  response_credits := response_credits - 1;
end;

rule "merge one response"
  order.count > 0 & fifo[order.entry[0]].count > 0 & response_credits > 0
==>
begin
  merge_one();
end;

-- both lanes can carry responses of one slice, which frees two of its
-- slots in a cycle while rsp_credit returns one
rule "merge two responses"
  order.count > 1 & response_credits > 1 &
  fifo[order.entry[0]].count > 0 &
  (order.entry[0] != order.entry[1] | fifo[order.entry[0]].count > 1) &
  fifo[order.entry[1]].count > 0
==>
begin
  merge_one();
  merge_one();
end;

-- credit agreement

invariant "request credits agree"
  (pcs_ready & pcs.link_up) ->
  pcs.request_credits + buffer.count = REQUEST_CREDITS;

invariant "response credits agree"
  (pcs_ready & pcs.link_up) ->
  pcs.granted = response_credits + egress.count;

invariant "requests agree"
  (pcs_ready & pcs.link_up) ->
  pcs.outstanding = buffer.count + dispatch.count + order.count + egress.count;

invariant "intake credits agree"
  !core_reset ->
  forall s: slice_t do
    intake_credits[s] + dispatched_to(s) + slice[s].intake.count = INTAKE_DEPTH
  end;

invariant "slot credits agree"
  !core_reset ->
  forall s: slice_t do
    slot_owed[s] + slice[s].credits + fifo[s].count = FIFO_DEPTH
  end;

invariant "order queue matches slices"
  forall s: slice_t do ordered_for(s) = held_by(s) end;

-- progress

liveness "every request answered"
  resets_left = 0 & pcs.link_up & pcs.outstanding = 0;
