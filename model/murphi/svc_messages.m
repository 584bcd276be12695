-- ============================================================================
-- svc_messages.m : messages between two SMs, one bank row and the L2
-- ============================================================================

-- Two addresses A (0) and B (1) share one row, so replacement and
-- NOT_RESIDENT occur. The bank executes one request atomically, which stands
-- for its stage 4. Responses, wakes and write-throughs travel on separate
-- paths and may overtake each other.

-- With SEMAPHORE, A is a semaphore of UNITS units that starts in the L2 only.
-- An SM that holds no unit takes one with ACQUIRE, a holder gives it back
-- with ADD 1, and A is installed with its current count. Other rows of the
-- bank can take wake and write-through entries, so that a release meets a
-- full queue. Their entries are limited in number so that a deadlock is still
-- a state without successors. Without SEMAPHORE both addresses take every op
-- of the 1.0 mix.

-- The semaphore run gives B only INSTALL, STORE 1 and WAIT_NE 0, because the
-- full mix on B as well takes the run past 14 million states. With two SMs and
-- one unit, a grant to two SMs shows as a waiter that completes from the
-- wake while the releaser or the L2 copy still counts the unit.

const
  SM_COUNT      : 2;
  VALUE_COUNT   : 4;
  WT_DEPTH      : 2;
  TRANSIT_DEPTH : 1;
  WAKE_DEPTH    : 2;
  SEMAPHORE     : true;
  UNITS         : 1;
  OTHER_WAKES   : 2;      -- wake entries that other rows queue in a run
  OTHER_WRITES  : 2;      -- write-through entries of other indexes in a run

  -- Design rules, each true in the design
  COALESCE      : true;   -- coalesce_enable setting
  REPLACE_GUARD : true;   -- no replacement while a write-through of the index is queued or in transit
  L2_ORDERED    : true;   -- the L2 orders an accepted write-through before every later request
  INSTALL_QUIET : true;   -- software installs an address only while no other SM uses it
  KEEP_EARLY    : true;   -- an SM keeps a wake that overtakes its WAITING response

  -- Rules of the ACQUIRE change, each true in the design
  ACQUIRE_REISSUE    : true;   -- a woken ACQUIRE is issued again, never completed from the wake
  KEEP_EARLY_ACQUIRE : true;   -- an early wake is kept for an outstanding ACQUIRE too
  L2_CAS_ACQUIRE     : true;   -- after NOT_RESIDENT an ACQUIRE polls the L2 copy, then makes a CAS

  SEMAPHORE_ADDR : 0;
  OTHER          : 2;   -- queue entry of another row or index

type
  sm_t     : 0..SM_COUNT-1;
  value_t  : 0..VALUE_COUNT-1;
  addr_t   : 0..1;
  entry_t  : 0..2;
  op_t     : enum { LOAD, STORE, ADD, WAIT_EQ, WAIT_NE, INSTALL, ACQUIRE };
  status_t : enum { DONE, WAITING, NOT_RESIDENT, BUSY };
  phase_t  : enum { IDLE, SENT, REPLIED, ASLEEP, AT_L2, POLLING, SWAPPING };

  sm_state_t : record
    phase       : phase_t;
    op          : op_t;
    addr        : addr_t;
    arg         : value_t;
    status      : status_t;
    woken       : boolean;
    woken_value : value_t;
    holding     : boolean;
  end;

  row_t : record
    valid   : boolean;
    addr    : addr_t;
    value   : value_t;
    waiters : array [sm_t] of boolean;
  end;

  wt_t : record
    addr  : entry_t;
    value : value_t;
  end;

  wake_t : record
    addr    : entry_t;
    value   : value_t;
    targets : array [sm_t] of boolean;
  end;

  note_t : record
    valid : boolean;
    addr  : addr_t;
    value : value_t;
  end;

var
  sm            : array [sm_t] of sm_state_t;
  row           : row_t;
  wt_queue      : array [0..WT_DEPTH-1] of wt_t;
  wt_count      : 0..WT_DEPTH;
  transit       : array [0..TRANSIT_DEPTH-1] of wt_t;
  transit_count : 0..TRANSIT_DEPTH;
  inbound       : wt_t;
  inbound_valid : boolean;
  wake_queue    : array [0..WAKE_DEPTH-1] of wake_t;
  wake_count    : 0..WAKE_DEPTH;
  note          : array [sm_t] of note_t;
  wakes_left    : 0..OTHER_WAKES;
  writes_left   : 0..OTHER_WRITES;
  l2            : array [addr_t] of value_t;
  truth         : array [addr_t] of value_t;

-- ============================================================================
-- Functions
-- ============================================================================

-- An ACQUIRE is satisfied by any value but 0.
function satisfied(op : op_t; expected : value_t; value : value_t) : boolean;
begin
  switch op
    case WAIT_EQ : return value = expected;
    case ACQUIRE : return value != 0;
  end;
  return value != expected;
end;

function is_wait(op : op_t) : boolean;
begin
  return op = WAIT_EQ | op = WAIT_NE;
end;

function is_semaphore(a : addr_t) : boolean;
begin
  return SEMAPHORE & a = SEMAPHORE_ADDR;
end;

-- Operands and expected values that the SMs use
function legal_arg(op : op_t; arg : value_t) : boolean;
begin
  switch op
    case STORE   : return arg <= 1;
    case WAIT_EQ : return arg = 1;
    case WAIT_NE : return arg = 0;
    case INSTALL : return arg = 0;
    case ACQUIRE : return false;
  end;
  return arg = 0;
end;

function resident(a : addr_t) : boolean;
begin
  return row.valid & row.addr = a;
end;

function occupied() : boolean;
begin
  return row.valid & exists s : sm_t do row.waiters[s] end;
end;

function index_write_pending() : boolean;
begin
  return (exists i : 0..WT_DEPTH-1 do i < wt_count & wt_queue[i].addr != OTHER end)
       | (exists i : 0..TRANSIT_DEPTH-1 do i < transit_count & transit[i].addr != OTHER end);
end;

function drained(a : addr_t) : value_t;
var result : value_t;
begin
  result := l2[a];
  if inbound_valid & inbound.addr = a then
    result := inbound.value;
  end;
  for i : 0..TRANSIT_DEPTH-1 do
    if i < transit_count & transit[i].addr = a then
      result := transit[i].value;
    end;
  end;
  for i : 0..WT_DEPTH-1 do
    if i < wt_count & wt_queue[i].addr = a then
      result := wt_queue[i].value;
    end;
  end;
  return result;
end;

function coalesce_slot(a : addr_t) : 0..WT_DEPTH;
begin
  if COALESCE then
    for i : 0..WT_DEPTH-1 do
      if i < wt_count & wt_queue[i].addr = a then
        return i;
      end;
    end;
  end;
  return WT_DEPTH;
end;

function wake_pending(s : sm_t; a : addr_t) : boolean;
begin
  if note[s].valid & note[s].addr = a then
    return true;
  end;
  return exists i : 0..WAKE_DEPTH-1 do
    i < wake_count & wake_queue[i].addr = a & wake_queue[i].targets[s]
  end;
end;

function sleeping(s : sm_t) : boolean;
begin
  return sm[s].phase = ASLEEP
       | (sm[s].phase = REPLIED & sm[s].status = WAITING & !sm[s].woken);
end;

function in_use_by_other(s : sm_t; a : addr_t) : boolean;
begin
  return exists t : sm_t do
    t != s & sm[t].phase != IDLE & sm[t].addr = a
  end;
end;

function install_open(s : sm_t; a : addr_t) : boolean;
begin
  return exists t : sm_t do
    t != s
    & (sm[t].phase = SENT | sm[t].phase = REPLIED | sm[t].phase = AT_L2)
    & sm[t].addr = a & sm[t].op = INSTALL
  end;
end;

procedure push_write_through(a : addr_t; v : value_t);
var slot : 0..WT_DEPTH;
begin
  slot := coalesce_slot(a);
  if slot < WT_DEPTH then
    wt_queue[slot].value := v;
  else
    assert wt_count < WT_DEPTH "write-through queue overflow";
    wt_queue[wt_count].addr  := a;
    wt_queue[wt_count].value := v;
    wt_count := wt_count + 1;
  end;
end;

-- The response value is checked where the op executes, so it is not kept.
procedure reply(s : sm_t; status : status_t; v : value_t);
begin
  sm[s].phase  := REPLIED;
  sm[s].status := status;
end;

function holders() : 0..SM_COUNT;
var count : 0..SM_COUNT;
begin
  count := 0;
  for s : sm_t do
    if sm[s].holding then
      count := count + 1;
    end;
  end;
  return count;
end;

function semaphore_value() : value_t;
begin
  if resident(SEMAPHORE_ADDR) then
    return row.value;
  end;
  return drained(SEMAPHORE_ADDR);
end;

procedure retire(s : sm_t);
begin
  sm[s].phase := IDLE;
  undefine sm[s].op;
  undefine sm[s].addr;
  undefine sm[s].arg;
  undefine sm[s].status;
  sm[s].woken := false;
  undefine sm[s].woken_value;
end;

procedure resend(s : sm_t);
begin
  sm[s].phase := SENT;
  undefine sm[s].status;
  sm[s].woken := false;
  undefine sm[s].woken_value;
end;

-- A wait ends, or an ACQUIRE takes a unit, on the value of a wake.
procedure complete_from_wake(s : sm_t);
begin
  if sm[s].op = ACQUIRE then
    sm[s].holding := true;
  end;
  retire(s);
end;

-- A woken SM completes or issues its request again.
procedure woken_with(s : sm_t; v : value_t);
begin
  if sm[s].op = ACQUIRE & ACQUIRE_REISSUE then
    resend(s);
  elsif satisfied(sm[s].op, sm[s].arg, v) then
    complete_from_wake(s);
  else
    resend(s);
  end;
end;

-- A release counts as returned when its ADD is performed.
procedure performed(s : sm_t);
begin
  if sm[s].op = ACQUIRE then
    sm[s].holding := true;
  elsif sm[s].op = ADD & is_semaphore(sm[s].addr) then
    sm[s].holding := false;
  end;
end;

-- ============================================================================
-- SM issues a request
-- ============================================================================

-- On the semaphore an SM without a unit acquires, a holder releases, and an
-- INSTALL carries the current count.
function may_issue(s : sm_t; op : op_t; a : addr_t; arg : value_t) : boolean;
begin
  if !SEMAPHORE then
    return legal_arg(op, arg);
  end;
  if !is_semaphore(a) then
    return legal_arg(op, arg) & (op = INSTALL | (op = STORE & arg = 1) | op = WAIT_NE);
  end;
  switch op
    case ACQUIRE : return !sm[s].holding & arg = 0;
    case ADD     : return sm[s].holding & arg = 0;
    case INSTALL : return arg = truth[a];
  end;
  return false;
end;

ruleset s : sm_t; op : op_t; a : addr_t; arg : value_t do
  rule "issue"
    sm[s].phase = IDLE
    & may_issue(s, op, a, arg)
    & !(INSTALL_QUIET & op = INSTALL & in_use_by_other(s, a))
    & !(INSTALL_QUIET & install_open(s, a))
  ==>
  begin
    sm[s].phase := SENT;
    sm[s].op    := op;
    sm[s].addr  := a;
    sm[s].arg   := arg;
  end;
end;

-- ============================================================================
-- Bank executes a request
-- ============================================================================

ruleset s : sm_t do
  rule "bank executes"
    sm[s].phase = SENT
  ==>
  var a       : addr_t;
      old     : value_t;
      new     : value_t;
      changes : boolean;
      wake    : boolean;
      needs_wt : boolean;
  begin
    a := sm[s].addr;

    if !resident(a) then
      if sm[s].op != INSTALL | occupied() then
        reply(s, NOT_RESIDENT, 0);
      elsif REPLACE_GUARD & index_write_pending() then
        reply(s, BUSY, 0);
      elsif wt_count = WT_DEPTH then
        reply(s, BUSY, 0);
      else
        row.valid := true;
        row.addr  := a;
        row.value := sm[s].arg;
        for t : sm_t do
          row.waiters[t] := false;
        end;
        truth[a] := sm[s].arg;
        push_write_through(a, sm[s].arg);
        reply(s, DONE, 0);
      end;
    else
      old := row.value;
      new := old;
      switch sm[s].op
        case STORE, INSTALL : new := sm[s].arg;
        case ADD            : new := (old + 1) % VALUE_COUNT;
        case ACQUIRE :
          if old != 0 then
            new := old - 1;
          end;
      end;
      assert old = truth[a] "bank row does not hold the current value";

      changes  := new != old;
      wake     := changes & occupied();
      needs_wt := changes | sm[s].op = INSTALL;

      if wake & wake_count = WAKE_DEPTH then
        reply(s, BUSY, 0);
      elsif needs_wt & coalesce_slot(a) = WT_DEPTH & wt_count = WT_DEPTH then
        reply(s, BUSY, 0);
      elsif is_wait(sm[s].op) & satisfied(sm[s].op, sm[s].arg, old) then
        reply(s, DONE, old);
      elsif is_wait(sm[s].op) | (sm[s].op = ACQUIRE & old = 0) then
        row.waiters[s] := true;
        reply(s, WAITING, old);
      else
        if wake then
          wake_queue[wake_count].addr  := a;
          wake_queue[wake_count].value := new;
          for t : sm_t do
            wake_queue[wake_count].targets[t] := row.waiters[t];
            row.waiters[t] := false;
          end;
          wake_count := wake_count + 1;
        end;
        if needs_wt then
          push_write_through(a, new);
        end;
        row.value := new;
        truth[a]  := new;
        performed(s);
        reply(s, DONE, old);
      end;
    end;
  end;
end;

-- ============================================================================
-- SM takes its response
-- ============================================================================

ruleset s : sm_t do
  rule "response arrives"
    sm[s].phase = REPLIED
  ==>
  begin
    switch sm[s].status
      case DONE :
        retire(s);
      case BUSY :
        resend(s);
      case NOT_RESIDENT :
        if is_wait(sm[s].op) | (sm[s].op = ACQUIRE & L2_CAS_ACQUIRE) then
          sm[s].phase := POLLING;
        else
          sm[s].phase := AT_L2;
        end;
        undefine sm[s].status;
      case WAITING :
        if !sm[s].woken then
          sm[s].phase := ASLEEP;
          undefine sm[s].status;
        else
          woken_with(s, sm[s].woken_value);
        end;
    end;
  end;
end;

-- ============================================================================
-- Wake port and wake delivery
-- ============================================================================

rule "wake leaves the bank"
  wake_count > 0
  & forall s : sm_t do !wake_queue[0].targets[s] | !note[s].valid end
==>
begin
  for s : sm_t do
    if wake_queue[0].targets[s] then
      note[s].valid := true;
      note[s].addr  := wake_queue[0].addr;
      note[s].value := wake_queue[0].value;
    end;
  end;
  for i : 0..WAKE_DEPTH-1 do
    if i < WAKE_DEPTH-1 then
      wake_queue[i] := wake_queue[i+1];
    end;
  end;
  undefine wake_queue[WAKE_DEPTH-1];
  wake_count := wake_count - 1;
end;

ruleset s : sm_t do
  rule "wake arrives"
    note[s].valid
  ==>
  begin
    if sm[s].phase = ASLEEP & sm[s].addr = note[s].addr then
      woken_with(s, note[s].value);
    elsif sm[s].phase = REPLIED & sm[s].status = WAITING & !sm[s].woken
          & sm[s].addr = note[s].addr then
      if (sm[s].op = ACQUIRE & KEEP_EARLY_ACQUIRE) | (is_wait(sm[s].op) & KEEP_EARLY) then
        sm[s].woken       := true;
        sm[s].woken_value := note[s].value;
      end;
    else
      error "wake that the SM does not expect";
    end;
    note[s].valid := false;
    undefine note[s].addr;
    undefine note[s].value;
  end;
end;

-- ============================================================================
-- Write-through path to the L2
-- ============================================================================

rule "write-through popped"
  wt_count > 0 & transit_count < TRANSIT_DEPTH
==>
begin
  transit[transit_count] := wt_queue[0];
  transit_count := transit_count + 1;
  for i : 0..WT_DEPTH-1 do
    if i < WT_DEPTH-1 then
      wt_queue[i] := wt_queue[i+1];
    end;
  end;
  undefine wt_queue[WT_DEPTH-1];
  wt_count := wt_count - 1;
end;

rule "write-through leaves the port"
  transit_count > 0 & !inbound_valid
==>
begin
  if L2_ORDERED then
    if transit[0].addr != OTHER then
      l2[transit[0].addr] := transit[0].value;
    end;
  else
    inbound       := transit[0];
    inbound_valid := true;
  end;
  for i : 0..TRANSIT_DEPTH-1 do
    if i < TRANSIT_DEPTH-1 then
      transit[i] := transit[i+1];
    end;
  end;
  undefine transit[TRANSIT_DEPTH-1];
  transit_count := transit_count - 1;
end;

rule "write-through reaches the L2"
  inbound_valid
==>
begin
  if inbound.addr != OTHER then
    l2[inbound.addr] := inbound.value;
  end;
  inbound_valid := false;
  undefine inbound;
end;

-- ============================================================================
-- Requests performed through the L2 after NOT_RESIDENT
-- ============================================================================

ruleset s : sm_t do
  rule "L2 performs the op"
    sm[s].phase = AT_L2
  ==>
  var a : addr_t;
      new : value_t;
  begin
    a := sm[s].addr;
    assert !resident(a) "L2 updates an address that the bank holds";
    assert l2[a] = truth[a] "L2 op reads a stale value";
    new := l2[a];
    switch sm[s].op
      case STORE, INSTALL : new := sm[s].arg;
      case ADD            : new := (l2[a] + 1) % VALUE_COUNT;
      case ACQUIRE        : new := (l2[a] + VALUE_COUNT - 1) % VALUE_COUNT;
    end;
    l2[a]    := new;
    truth[a] := new;
    performed(s);
    retire(s);
  end;

  -- A polling ACQUIRE keeps the value that it saw as its expected value.
  rule "poll through the L2"
    sm[s].phase = POLLING
  ==>
  begin
    assert l2[sm[s].addr] = truth[sm[s].addr] "poll reads a stale value";
    if satisfied(sm[s].op, sm[s].arg, l2[sm[s].addr]) then
      if sm[s].op = ACQUIRE then
        sm[s].phase := SWAPPING;
        sm[s].arg   := l2[sm[s].addr];
      else
        retire(s);
      end;
    end;
  end;

  rule "CAS through the L2"
    sm[s].phase = SWAPPING
  ==>
  var a : addr_t;
  begin
    a := sm[s].addr;
    assert !resident(a) "L2 updates an address that the bank holds";
    assert l2[a] = truth[a] "L2 CAS reads a stale value";
    if l2[a] = sm[s].arg then
      l2[a]    := sm[s].arg - 1;
      truth[a] := l2[a];
      performed(s);
      retire(s);
    else
      sm[s].phase := POLLING;
      sm[s].arg   := 0;
    end;
  end;
end;

-- ============================================================================
-- Other rows of the bank
-- ============================================================================

-- Entries of other rows stand for traffic of SMs outside the model. They
-- carry no target here and never match the row's index.
rule "another row queues a wake"
  wakes_left > 0 & wake_count < WAKE_DEPTH
==>
begin
  wakes_left := wakes_left - 1;
  wake_queue[wake_count].addr  := OTHER;
  wake_queue[wake_count].value := 0;
  for t : sm_t do
    wake_queue[wake_count].targets[t] := false;
  end;
  wake_count := wake_count + 1;
end;

rule "another index queues a write-through"
  writes_left > 0 & wt_count < WT_DEPTH
==>
begin
  writes_left := writes_left - 1;
  wt_queue[wt_count].addr  := OTHER;
  wt_queue[wt_count].value := 0;
  wt_count := wt_count + 1;
end;

-- Every SM asleep on a false condition with nothing in flight is a legal end.
rule "all asleep"
  wake_count = 0 & wt_count = 0 & transit_count = 0 & !inbound_valid
  & forall s : sm_t do sm[s].phase = ASLEEP & !note[s].valid end
==>
begin
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for s : sm_t do
    sm[s].phase   := IDLE;
    sm[s].woken   := false;
    sm[s].holding := false;
    undefine sm[s].op;
    undefine sm[s].addr;
    undefine sm[s].arg;
    undefine sm[s].status;
    undefine sm[s].woken_value;
    note[s].valid := false;
    undefine note[s].addr;
    undefine note[s].value;
  end;
  row.valid := false;
  undefine row.addr;
  undefine row.value;
  undefine row.waiters;
  undefine wt_queue;
  wt_count := 0;
  undefine transit;
  transit_count := 0;
  undefine inbound;
  inbound_valid := false;
  undefine wake_queue;
  wake_count := 0;
  for a : addr_t do
    l2[a]    := 0;
    truth[a] := 0;
  end;
  if SEMAPHORE then
    l2[SEMAPHORE_ADDR]    := UNITS;
    truth[SEMAPHORE_ADDR] := UNITS;
  end;
  wakes_left  := OTHER_WAKES;
  writes_left := OTHER_WRITES;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: a resident row holds the current value"
  forall a : addr_t do !resident(a) | row.value = truth[a] end;

invariant "data: the L2 reaches the current value once write-throughs drain"
  forall a : addr_t do drained(a) = truth[a] end;

-- Counted as integers, so that a value that wraps below 0 is caught.
invariant "semaphore: units held plus the semaphore's value equal its units"
  !SEMAPHORE | holders() + semaphore_value() = UNITS;

invariant "lost wake: a sleeping SM is registered on a false condition or has a wake coming"
  forall s : sm_t do
    !sleeping(s)
    | wake_pending(s, sm[s].addr)
    | (resident(sm[s].addr) & row.waiters[s]
       & !satisfied(sm[s].op, sm[s].arg, row.value))
  end;

invariant "polling: a polled address is not resident, so every update reaches the L2"
  forall s : sm_t do
    (sm[s].phase != POLLING & sm[s].phase != SWAPPING) | !resident(sm[s].addr)
  end;

invariant "waiter bits belong to SMs asleep on the row's address"
  !row.valid | forall s : sm_t do !row.waiters[s] | (sleeping(s) & sm[s].addr = row.addr) end;

-- Cases of the ACQUIRE change that every semaphore run must reach
function releasing(s : sm_t) : boolean;
begin
  return sm[s].phase = SENT & sm[s].op = ADD & is_semaphore(sm[s].addr)
       & resident(sm[s].addr);
end;

cover "a release meets a full wake queue"
  !SEMAPHORE | exists s : sm_t do releasing(s) & occupied() & wake_count = WAKE_DEPTH end;

cover "a release meets a full write-through queue with nothing to merge into"
  !SEMAPHORE | exists s : sm_t do
    releasing(s) & wt_count = WT_DEPTH & coalesce_slot(SEMAPHORE_ADDR) = WT_DEPTH
  end;

cover "a wake overtakes the WAITING response of an ACQUIRE"
  !SEMAPHORE | exists s : sm_t do
    note[s].valid & sm[s].phase = REPLIED & sm[s].status = WAITING & sm[s].op = ACQUIRE
  end;

cover "an ACQUIRE's CAS meets a changed L2 copy"
  !SEMAPHORE | exists s : sm_t do sm[s].phase = SWAPPING & l2[sm[s].addr] != sm[s].arg end;

liveness "network drains"
  wake_count = 0 & wt_count = 0 & transit_count = 0 & !inbound_valid
  & forall s : sm_t do !note[s].valid end;
