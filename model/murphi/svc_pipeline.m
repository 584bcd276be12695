-- ============================================================================
-- svc_pipeline.m : bank pipeline cycle by cycle against an atomic reference
-- ============================================================================

-- One western bank behind the two port registers. Every rule is one clock
-- cycle. The reference executes each op atomically in acceptance order, in
-- the cycle in which the op sits in the result register, and sees the grants
-- and acknowledges of that cycle as the bank does.

-- ACQUIRE is offered with the release and INSTALL only, not with STORE and
-- WAIT_NE, to keep each run within five minutes on one core. The forcing of
-- its operand and expected value at the row register is not modelled, since
-- stage 4 here takes the op's meaning directly.

const
  VALUE_COUNT     : 4;
  WAKE_DEPTH      : 2;
  WT_DEPTH        : 2;
  TRANSIT_DEPTH   : 2;
  REQUEST_BUDGET  : 2;

  -- Hazard paths of the design
  BYPASS_RESULT   : true;   -- distance 1, result register into stage 4
  FORWARD_ROW     : true;   -- distance 2, result register into the row register
  SAME_ROW_READ   : true;   -- distance 3, array returns the row written at the same edge
  COALESCE        : true;

  -- Stage 4 judges free entries and the replacement guard on the queues as
  -- they stand after the current cycle (true) or on the registered queues.
  NEXT_QUEUE_VIEW : true;

  -- Requests that the ports offer, by code
  STORE_0         : 0;
  WAIT_NE_0       : 1;
  ADD_1           : 2;
  INSTALL_1       : 3;
  ACQUIRE_UNIT    : 4;

  -- The ports offer codes FIRST_REQUEST to LAST_REQUEST. Codes 2 to 4 are a
  -- semaphore's release (ADD 1), INSTALL and ACQUIRE.
  FIRST_REQUEST   : 0;
  LAST_REQUEST    : 3;

type
  index_t  : 0..1;
  tag_t    : 0..1;
  port_t   : 0..1;
  value_t  : 0..VALUE_COUNT-1;
  age_t    : 0..9;
  op_t     : enum { LOAD, STORE, ADD, WAIT_EQ, WAIT_NE, INSTALL, ACQUIRE };
  request_op_t : FIRST_REQUEST..LAST_REQUEST;
  status_t : enum { DONE, WAITING, NOT_RESIDENT, BUSY };

  request_t : record
    op    : op_t;
    index : index_t;
    tag   : tag_t;
  end;

  row_t : record
    valid   : boolean;
    tag     : tag_t;
    value   : value_t;
    waiters : array [port_t] of boolean;
  end;

  -- Port register, bank input register and stage 2 register
  slot_t : record
    valid : boolean;
    req   : request_t;
    port  : port_t;
    late  : boolean;
    hold  : boolean;
    age   : age_t;
    row   : row_t;
  end;

  result_t : record
    valid   : boolean;
    req     : request_t;
    port    : port_t;
    late    : boolean;
    age     : age_t;
    row     : row_t;
    status  : status_t;
    value   : value_t;
    writes  : boolean;
    wake    : boolean;
    targets : array [port_t] of boolean;
    through : boolean;
  end;

  lane_t : record
    valid : boolean;
    late  : boolean;
    age   : age_t;
  end;

  wake_t : record
    index   : index_t;
    tag     : tag_t;
    value   : value_t;
    targets : array [port_t] of boolean;
  end;

  wt_t : record
    index : index_t;
    tag   : tag_t;
    value : value_t;
    op    : op_t;
  end;

  queues_t : record
    wake          : array [0..WAKE_DEPTH-1] of wake_t;
    wake_count    : 0..WAKE_DEPTH;
    wt            : array [0..WT_DEPTH-1] of wt_t;
    wt_count      : 0..WT_DEPTH;
    transit       : array [0..TRANSIT_DEPTH-1] of index_t;
    transit_count : 0..TRANSIT_DEPTH;
  end;

  l2_t : record
    tag   : tag_t;
    value : value_t;
  end;

var
  requests_left : 0..REQUEST_BUDGET;
  blocked       : boolean;
  port          : array [port_t] of slot_t;
  input_stage   : slot_t;
  read_stage    : slot_t;
  row_stage     : slot_t;
  result_stage  : result_t;
  output_stage  : result_t;
  mid_lane      : array [port_t] of lane_t;
  catch_lane    : array [port_t] of lane_t;
  array_rows    : array [index_t] of row_t;
  queues        : queues_t;
  wake_grant    : boolean;
  wt_grant      : boolean;
  wt_ack        : boolean;
  ref_rows      : array [index_t] of row_t;
  l2            : array [index_t] of l2_t;

-- ============================================================================
-- Functions
-- ============================================================================

procedure clear_slot(var s : slot_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_result(var r : result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_lane(var l : lane_t);
begin
  undefine l;
  l.valid := false;
end;

-- Requests that the ports offer
function to_op(r : request_op_t) : op_t;
begin
  switch r
    case STORE_0      : return STORE;
    case WAIT_NE_0    : return WAIT_NE;
    case ADD_1        : return ADD;
    case ACQUIRE_UNIT : return ACQUIRE;
  end;
  return INSTALL;
end;

function operand(op : op_t) : value_t;
begin
  if op = INSTALL then
    return 1;
  end;
  return 0;
end;

function has_waiters(r : row_t) : boolean;
begin
  return r.valid & (r.waiters[0] | r.waiters[1]);
end;

function same_row(a : row_t; b : row_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & a.value = b.value
       & a.waiters[0] = b.waiters[0] & a.waiters[1] = b.waiters[1];
end;

function wt_slot(q : queues_t; i : index_t) : 0..WT_DEPTH;
begin
  if COALESCE then
    for k : 0..WT_DEPTH-1 do
      if k < q.wt_count & q.wt[k].index = i then
        return k;
      end;
    end;
  end;
  return WT_DEPTH;
end;

function index_pending(q : queues_t; i : index_t) : boolean;
begin
  return (exists k : 0..WT_DEPTH-1 do k < q.wt_count & q.wt[k].index = i end)
       | (exists k : 0..TRANSIT_DEPTH-1 do k < q.transit_count & q.transit[k] = i end);
end;

-- Pops of the cycle: the registered grants and acknowledge.
procedure pop_queues(var q : queues_t; var l2_next : array [index_t] of l2_t);
begin
  if wt_ack then
    assert q.transit_count > 0 "acknowledge with nothing in transit";
    for k : 0..TRANSIT_DEPTH-1 do
      if k + 1 < q.transit_count then
        q.transit[k] := q.transit[k+1];
      end;
    end;
    undefine q.transit[q.transit_count-1];
    q.transit_count := q.transit_count - 1;
  end;
  if wake_grant then
    assert q.wake_count > 0 "wake grant finds an empty queue";
    for k : 0..WAKE_DEPTH-1 do
      if k + 1 < q.wake_count then
        q.wake[k] := q.wake[k+1];
      end;
    end;
    undefine q.wake[q.wake_count-1];
    q.wake_count := q.wake_count - 1;
  end;
  if wt_grant then
    assert q.wt_count > 0 "write-through grant finds an empty queue";
    assert q.transit_count < TRANSIT_DEPTH "in-transit FIFO overflow";
    q.transit[q.transit_count] := q.wt[0].index;
    q.transit_count := q.transit_count + 1;
    l2_next[q.wt[0].index].tag   := q.wt[0].tag;
    l2_next[q.wt[0].index].value := q.wt[0].value;
    for k : 0..WT_DEPTH-1 do
      if k + 1 < q.wt_count then
        q.wt[k] := q.wt[k+1];
      end;
    end;
    undefine q.wt[q.wt_count-1];
    q.wt_count := q.wt_count - 1;
  end;
end;

procedure push_wake(var q : queues_t; i : index_t; t : tag_t; v : value_t; w0 : boolean; w1 : boolean);
begin
  assert q.wake_count < WAKE_DEPTH "wake queue overflow";
  q.wake[q.wake_count].index      := i;
  q.wake[q.wake_count].tag        := t;
  q.wake[q.wake_count].value      := v;
  q.wake[q.wake_count].targets[0] := w0;
  q.wake[q.wake_count].targets[1] := w1;
  q.wake_count := q.wake_count + 1;
end;

-- Coalesce into an entry that survived this cycle's pop, else take a new one.
procedure push_wt(var q : queues_t; i : index_t; t : tag_t; v : value_t; op : op_t);
var k : 0..WT_DEPTH;
begin
  k := wt_slot(q, i);
  if k = WT_DEPTH then
    assert q.wt_count < WT_DEPTH "write-through queue overflow";
    k := q.wt_count;
    q.wt_count := q.wt_count + 1;
  end;
  assert q.wt_count <= WT_DEPTH "write-through queue overflow";
  q.wt[k].index := i;
  q.wt[k].tag   := t;
  q.wt[k].value := v;
  q.wt[k].op    := op;
end;

function same_queues(a : queues_t; b : queues_t) : boolean;
begin
  if a.wake_count != b.wake_count | a.wt_count != b.wt_count | a.transit_count != b.transit_count then
    return false;
  end;
  for k : 0..WAKE_DEPTH-1 do
    if k < a.wake_count then
      if a.wake[k].index != b.wake[k].index | a.wake[k].tag != b.wake[k].tag
         | a.wake[k].value != b.wake[k].value
         | a.wake[k].targets[0] != b.wake[k].targets[0]
         | a.wake[k].targets[1] != b.wake[k].targets[1] then
        return false;
      end;
    end;
  end;
  for k : 0..WT_DEPTH-1 do
    if k < a.wt_count then
      if a.wt[k].index != b.wt[k].index | a.wt[k].tag != b.wt[k].tag
         | a.wt[k].value != b.wt[k].value | a.wt[k].op != b.wt[k].op then
        return false;
      end;
    end;
  end;
  for k : 0..TRANSIT_DEPTH-1 do
    if k < a.transit_count & a.transit[k] != b.transit[k] then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Atomic op semantics, shared by stage 4 and the reference
-- ============================================================================

-- Executes req on row r against the queue view q and fills res.
procedure execute(req : request_t; p : port_t; r : row_t; q : queues_t; var res : result_t);
var old     : value_t;
    new     : value_t;
    changes : boolean;
    wake    : boolean;
    through : boolean;
begin
  res.req     := req;
  res.port    := p;
  res.row     := r;
  res.value   := 0;
  res.writes  := false;
  res.wake    := false;
  res.through := false;
  res.targets[0] := false;
  res.targets[1] := false;

  if !(r.valid & r.tag = req.tag) then
    if req.op != INSTALL | has_waiters(r) then
      res.status := NOT_RESIDENT;
    elsif index_pending(q, req.index) then
      res.status := BUSY;
    elsif q.wt_count = WT_DEPTH then
      res.status := BUSY;
    else
      res.status     := DONE;
      res.row.valid  := true;
      res.row.tag    := req.tag;
      res.row.value  := operand(req.op);
      res.row.waiters[0] := false;
      res.row.waiters[1] := false;
      res.writes     := true;
      res.through    := true;
    end;
    return;
  end;

  old := r.value;
  new := old;
  switch req.op
    case STORE, INSTALL : new := operand(req.op);
    case ADD            : new := (old + 1) % VALUE_COUNT;
    case ACQUIRE :
      if old != 0 then
        new := old - 1;
      end;
  end;
  changes := new != old;
  wake    := changes & has_waiters(r);
  through := changes | req.op = INSTALL;

  -- An ACQUIRE of 0 is a wait, so whether it may return BUSY turns on the
  -- bypassed value.
  if wake & q.wake_count = WAKE_DEPTH then
    res.status := BUSY;
  elsif through & wt_slot(q, req.index) = WT_DEPTH & q.wt_count = WT_DEPTH then
    res.status := BUSY;
  elsif req.op = WAIT_EQ | req.op = WAIT_NE | (req.op = ACQUIRE & old = 0) then
    res.value := old;
    if req.op != ACQUIRE & ((req.op = WAIT_EQ) = (old = 0)) then
      res.status := DONE;
    else
      res.status := WAITING;
      if !r.waiters[p] then
        res.row.waiters[p] := true;
        res.writes := true;
      end;
    end;
  else
    res.value  := old;
    res.status := DONE;
    if wake then
      res.wake       := true;
      res.targets[0] := r.waiters[0];
      res.targets[1] := r.waiters[1];
      res.row.waiters[0] := false;
      res.row.waiters[1] := false;
    end;
    res.through   := through;
    res.row.value := new;
    res.writes    := changes;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure clock(accept0 : boolean; req0 : request_t; accept1 : boolean; req1 : request_t;
                wake_pin : boolean; wt_pin : boolean; ack_pin : boolean);
var q_next      : queues_t;
    q_ref       : queues_t;
    l2_next     : array [index_t] of l2_t;
    l2_ref      : array [index_t] of l2_t;
    reference   : result_t;
    new_read    : slot_t;
    new_row     : slot_t;
    new_result  : result_t;
    view        : queues_t;
    current     : row_t;
    bus         : slot_t;
    bus0        : boolean;
    bus1        : boolean;
begin
  -- Response lanes east of the bank
  for p : port_t do
    if catch_lane[p].valid then
      assert catch_lane[p].age + 1 = 8 "response latency differs from 9 cycles";
      assert !(mid_lane[p].valid & mid_lane[p].late) "two responses meet at the response queue";
    end;
    if mid_lane[p].valid & mid_lane[p].late then
      assert mid_lane[p].age + 1 = 8 "late response latency differs from 9 cycles";
    end;
    if mid_lane[p].valid & !mid_lane[p].late then
      catch_lane[p] := mid_lane[p];
      catch_lane[p].age := mid_lane[p].age + 1;
    else
      clear_lane(catch_lane[p]);
    end;
    if output_stage.valid & output_stage.port = p then
      mid_lane[p].valid := true;
      mid_lane[p].late  := output_stage.late;
      mid_lane[p].age   := output_stage.age + 1;
    else
      clear_lane(mid_lane[p]);
    end;
  end;

  -- Stage 5: enqueue from the result register
  q_next  := queues;
  l2_next := l2;
  pop_queues(q_next, l2_next);
  if result_stage.valid then
    if result_stage.wake then
      push_wake(q_next, result_stage.req.index, result_stage.req.tag, result_stage.row.value,
                result_stage.targets[0], result_stage.targets[1]);
    end;
    if result_stage.through then
      push_wt(q_next, result_stage.req.index, result_stage.req.tag, result_stage.row.value,
              result_stage.req.op);
    end;
  end;

  -- Reference: the op of the result register, on the queues at the start of this cycle
  q_ref  := queues;
  l2_ref := l2;
  pop_queues(q_ref, l2_ref);
  if result_stage.valid then
    clear_result(reference);
    execute(result_stage.req, result_stage.port, ref_rows[result_stage.req.index], queues, reference);
    assert reference.status = result_stage.status "response status differs from the reference";
    assert reference.value = result_stage.value "response value differs from the reference";
    if reference.wake then
      push_wake(q_ref, result_stage.req.index, result_stage.req.tag, reference.row.value,
                reference.targets[0], reference.targets[1]);
    end;
    if reference.through then
      push_wt(q_ref, result_stage.req.index, result_stage.req.tag, reference.row.value,
              result_stage.req.op);
    end;
    ref_rows[result_stage.req.index] := reference.row;
  end;
  assert same_queues(q_next, q_ref) "wake or write-through queues differ from the reference";

  -- Stage 2: array read at the edge that ends this cycle
  new_read := input_stage;
  if input_stage.valid then
    new_read.age := input_stage.age + 1;
    new_read.row := array_rows[input_stage.req.index];
    if SAME_ROW_READ & result_stage.valid & result_stage.writes
       & result_stage.req.index = input_stage.req.index then
      new_read.row := result_stage.row;
    end;
  end;

  -- Stage 3: row register, forwarding from the result register
  new_row := read_stage;
  if read_stage.valid then
    new_row.age := read_stage.age + 1;
    if FORWARD_ROW & result_stage.valid & result_stage.req.index = read_stage.req.index then
      new_row.row := result_stage.row;
    end;
  end;

  -- Stage 4: bypass and atomic
  clear_result(new_result);
  if row_stage.valid then
    current := row_stage.row;
    if BYPASS_RESULT & result_stage.valid & result_stage.req.index = row_stage.req.index then
      current := result_stage.row;
    end;
    if NEXT_QUEUE_VIEW then
      view := q_next;
    else
      view := queues;
    end;
    execute(row_stage.req, row_stage.port, current, view, new_result);
    new_result.valid := true;
    new_result.late  := row_stage.late;
    new_result.age   := row_stage.age + 1;
  end;

  -- Array write from the result register
  if result_stage.valid & result_stage.writes then
    array_rows[result_stage.req.index] := result_stage.row;
  end;

  -- Bank output register, whose response was compared above
  clear_result(output_stage);
  if result_stage.valid then
    output_stage.valid := true;
    output_stage.port  := result_stage.port;
    output_stage.late  := result_stage.late;
    output_stage.age   := result_stage.age + 1;
  end;

  result_stage := new_result;
  row_stage    := new_row;
  read_stage   := new_read;
  queues       := q_next;
  l2           := l2_next;

  -- Request buses into the bank input register
  bus0 := port[0].valid;
  bus1 := port[1].valid & !port[1].hold;
  assert !(bus0 & bus1) "two requests reach one bank in one cycle";
  clear_slot(bus);
  if bus0 then
    bus := port[0];
  elsif bus1 then
    bus := port[1];
  end;
  if bus.valid then
    bus.age := bus.age + 1;
    undefine bus.hold;
  end;
  input_stage := bus;

  -- Port registers and acceptance
  if port[1].valid & port[1].hold then
    port[1].hold := false;
    port[1].age  := port[1].age + 1;
    clear_slot(port[0]);
  else
    clear_slot(port[0]);
    clear_slot(port[1]);
    if accept0 then
      port[0].valid := true;
      port[0].req   := req0;
      port[0].port  := 0;
      port[0].late  := false;
      port[0].hold  := false;
      port[0].age   := 0;
      requests_left := requests_left - 1;
    end;
    if accept1 then
      port[1].valid := true;
      port[1].req   := req1;
      port[1].port  := 1;
      port[1].late  := accept0;
      port[1].hold  := accept0;
      port[1].age   := 0;
      requests_left := requests_left - 1;
    end;
  end;
  blocked := accept0 & accept1;

  -- Grant and acknowledge pins, registered
  wake_grant := wake_pin;
  wt_grant   := wt_pin;
  wt_ack     := ack_pin;
end;

-- The top grants only what the bank holds after the pending pop, and keeps
-- the in-transit FIFO within its depth.
function pins_legal(wake_pin : boolean; wt_pin : boolean; ack_pin : boolean) : boolean;
var wake_after : 0..WAKE_DEPTH;
    wt_after   : 0..WT_DEPTH;
begin
  if wake_pin & queues.wake_count <= (wake_grant ? 1 : 0) then
    return false;
  end;
  if wt_pin & (queues.wt_count <= (wt_grant ? 1 : 0)
               | queues.transit_count + (wt_grant ? 1 : 0) >= TRANSIT_DEPTH) then
    return false;
  end;
  if ack_pin & queues.transit_count <= (wt_ack ? 1 : 0) then
    return false;
  end;
  return true;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset wake_pin : boolean; wt_pin : boolean; ack_pin : boolean do

  rule "cycle without request"
    pins_legal(wake_pin, wt_pin, ack_pin)
  ==>
  var none : request_t;
  begin
    undefine none;
    clock(false, none, false, none, wake_pin, wt_pin, ack_pin);
  end;

  ruleset p : port_t; op : request_op_t; i : index_t; t : tag_t do
    rule "one request"
      !blocked & requests_left >= 1 & pins_legal(wake_pin, wt_pin, ack_pin)
    ==>
    var r    : request_t;
        none : request_t;
    begin
      undefine none;
      r.op    := to_op(op);
      r.index := i;
      r.tag   := t;
      if p = 0 then
        clock(true, r, false, none, wake_pin, wt_pin, ack_pin);
      else
        clock(false, none, true, r, wake_pin, wt_pin, ack_pin);
      end;
    end;
  end;

  -- A pair carries one address on both ports, so that the two requests collide.
  ruleset op0 : request_op_t; op1 : request_op_t; i0 : index_t; t0 : tag_t do
    rule "same-bank pair"
      !blocked & requests_left >= 2 & pins_legal(wake_pin, wt_pin, ack_pin)
    ==>
    var r0 : request_t;
        r1 : request_t;
    begin
      r0.op := to_op(op0);  r0.index := i0;  r0.tag := t0;
      r1.op := to_op(op1);  r1.index := i0;  r1.tag := t0;
      clock(true, r0, true, r1, wake_pin, wt_pin, ack_pin);
    end;
  end;

end;

-- ============================================================================
-- Start states: any row contents, empty pipeline and queues
-- ============================================================================

function row_code(r : row_t) : 0..8;
begin
  if !r.valid then
    return 0;
  end;
  return 1 + r.value * 4 + (r.waiters[0] ? 2 : 0) + (r.waiters[1] ? 1 : 0);
end;

-- Tags are symmetric, so a valid row starts with tag 0. Indexes are
-- symmetric too, so index 0 takes the higher-coded row of each pair and the
-- swapped pair is not explored twice.
ruleset v0 : boolean; x0 : 0..1; a0 : boolean; b0 : boolean;
        v1 : boolean; x1 : 0..1; a1 : boolean; b1 : boolean do
  startstate "rows"
  var swap : row_t;
  begin
    requests_left := REQUEST_BUDGET;
    blocked       := false;
    for p : port_t do
      clear_slot(port[p]);
      clear_lane(mid_lane[p]);
      clear_lane(catch_lane[p]);
    end;
    clear_slot(input_stage);
    clear_slot(read_stage);
    clear_slot(row_stage);
    clear_result(result_stage);
    clear_result(output_stage);
    undefine queues;
    queues.wake_count    := 0;
    queues.wt_count      := 0;
    queues.transit_count := 0;
    wake_grant := false;
    wt_grant   := false;
    wt_ack     := false;
    undefine array_rows;
    undefine l2;
    array_rows[0].valid := v0;
    array_rows[1].valid := v1;
    if v0 then
      array_rows[0].tag        := 0;
      array_rows[0].value      := x0;
      array_rows[0].waiters[0] := a0;
      array_rows[0].waiters[1] := b0;
      l2[0].tag   := 0;
      l2[0].value := x0;
    end;
    if v1 then
      array_rows[1].tag        := 0;
      array_rows[1].value      := x1;
      array_rows[1].waiters[0] := a1;
      array_rows[1].waiters[1] := b1;
      l2[1].tag   := 0;
      l2[1].value := x1;
    end;
    if row_code(array_rows[1]) > row_code(array_rows[0]) then
      swap          := array_rows[0];
      array_rows[0] := array_rows[1];
      array_rows[1] := swap;
      undefine l2;
      for i : index_t do
        if array_rows[i].valid then
          l2[i].tag   := 0;
          l2[i].value := array_rows[i].value;
        end;
      end;
    end;
    ref_rows := array_rows;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "array matches the reference when the pipeline is empty"
  (input_stage.valid | read_stage.valid | row_stage.valid | result_stage.valid)
  | forall i : index_t do same_row(array_rows[i], ref_rows[i]) end;

invariant "write-through: the L2 holds every resident value with nothing queued"
  forall i : index_t do
    !ref_rows[i].valid
    | (exists k : 0..WT_DEPTH-1 do k < queues.wt_count & queues.wt[k].index = i end)
    | (!isundefined(l2[i].tag) & l2[i].tag = ref_rows[i].tag & l2[i].value = ref_rows[i].value)
  end;

-- The clock always advances, so a deadlock can only be a queue that the top
-- may never pop.
invariant "progress: every queued entry can be granted or acknowledged"
  (queues.wake_count <= (wake_grant ? 1 : 0) | pins_legal(true, false, false))
  & (queues.transit_count <= (wt_ack ? 1 : 0) | pins_legal(false, false, true))
  & (queues.wt_count <= (wt_grant ? 1 : 0)
     | pins_legal(false, true, false)
     | queues.transit_count > 0);
