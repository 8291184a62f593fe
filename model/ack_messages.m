const
  RANGES: 2;
  NPN: 3;                          -- packet numbers 0 .. NPN-1
  OFFMAX: 2;                       -- largest offset kept, standing for 65535
  QUEUE_DEPTH: 2;
  EVENT_DEPTH: 2;
  DUE_DEPTH: 1;

  -- Switches that bring back a hazard of the first plan or a slip of ARM_NOW, all false here.
  ARM_FIRST: false;                -- the timer applies an arm ahead of older check results
  INIT_AHEAD: false;               -- INIT is issued ahead of the arrivals already queued
  NOW_UNRESERVED: false;           -- an ARM_NOW notice may take room reserved for a check
  NOW_NOTIFIES: false;             -- ARM_NOW writes notified, even when its notice is dropped

type
  conn_t: scalarset(2);
  pn_t: 0..NPN-1;
  off_t: 0..OFFMAX;
  ack_state_t: enum { IDLE, PENDING, SENT };
  outcome_t: enum { CHANGED, DUPLICATE, DROPPED };

  span_t: record
    hi: off_t;
    lo: off_t;
  end;

  row_t: record
    n: 0..RANGES;
    L: pn_t;                       -- undefined while n = 0
    span: array [0..RANGES-1] of span_t;   -- spans at and above n are undefined
    st: ack_state_t;
  end;

  queue_kind_t: enum { Q_ARRIVE, Q_INIT };

  queue_entry_t: record
    kind: queue_kind_t;
    conn: conn_t;
    pn: pn_t;                      -- ARRIVE only
    eliciting: boolean;            -- ARRIVE only
  end;

  event_kind_t: enum { ARM, ARM_NOW, IMMEDIATE, CHECK_PENDING, CHECK_IDLE };

  event_t: record
    kind: event_kind_t;
    conn: conn_t;
  end;

  timer_entry_t: record
    armed: boolean;
    notified: boolean;
  end;

var
  -- SLICE ROWS
  row: array [conn_t] of row_t;

  -- DISTRIBUTOR
  queue: array [0..QUEUE_DEPTH-1] of queue_entry_t;
  queued: 0..QUEUE_DEPTH;
  init_open: boolean;                          -- an INIT write waits for its execution
  init_conn: conn_t;
  init_waiting: boolean;                       -- INIT_AHEAD only, INIT held outside the queue

  -- TIMER AND DUE FIFO
  events: array [0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;
  timer: array [conn_t] of timer_entry_t;
  reserved: 0..DUE_DEPTH;                      -- due FIFO room held for checks in flight
  due_count: 0..DUE_DEPTH;

  -- OBSERVERS
  accepted: array [conn_t] of array [pn_t] of boolean;   -- arrivals of the connection since its INIT
  owed: array [conn_t] of boolean;             -- pending, and no notice queued since it left idle
  since_init: array [pn_t] of boolean;         -- arrivals to init_conn while the INIT is open

-- ROW OPERATIONS

procedure ClearUnused(var r: row_t);
begin
  for i := 0 to RANGES - 1 do
    if i >= r.n then
      undefine r.span[i];
    endif;
  end;
  if r.n = 0 then
    undefine r.L;
  endif;
end;

procedure MakeEmpty(var r: row_t);
begin
  r.n := 0;
  r.st := IDLE;
  ClearUnused(r);
end;

function Covers(r: row_t; q: pn_t): boolean;
begin
  if r.n = 0 then
    return false;
  endif;
  if q > r.L then
    return false;
  endif;
  for i := 0 to RANGES - 1 do
    if i < r.n then
      if r.span[i].hi <= r.L - q & r.L - q <= r.span[i].lo then
        return true;
      endif;
    endif;
  end;
  return false;
end;

procedure Merge(var r: row_t; p: pn_t; var result: outcome_t);
var
  d: -NPN..NPN;
  o: 0..NPN;
  count: 0..RANGES + 1;
  kept: 0..RANGES;
  position: 0..RANGES;
  aged: boolean;
  hi: array [0..RANGES] of 0..OFFMAX + NPN;
  lo: array [0..RANGES] of 0..OFFMAX + NPN;
begin
  -- empty row
  if r.n = 0 then
    r.n := 1;
    r.L := p;
    r.span[0].hi := 0;
    r.span[0].lo := 0;
    result := CHANGED;
    return;
  endif;

  d := p - r.L;

  -- new largest, with aging
  if d > 0 then
    for i := 0 to RANGES - 1 do
      if i < r.n then
        hi[i + 1] := r.span[i].hi + d;
        lo[i + 1] := r.span[i].lo + d;
      endif;
    end;
    hi[0] := 0;
    if d = 1 then
      lo[0] := lo[1];
      for i := 1 to RANGES - 1 do
        if i < r.n then
          hi[i] := hi[i + 1];
          lo[i] := lo[i + 1];
        endif;
      end;
      count := r.n;
    else
      lo[0] := 0;
      count := r.n + 1;
    endif;
    r.L := p;
    kept := 0;
    aged := false;
    for i := 0 to RANGES do
      if !aged & i < count & kept < RANGES then
        if hi[i] > OFFMAX then
          aged := true;
        else
          r.span[kept].hi := hi[i];
          if lo[i] > OFFMAX then
            r.span[kept].lo := OFFMAX;
          else
            r.span[kept].lo := lo[i];
          endif;
          kept := kept + 1;
        endif;
      endif;
    end;
    r.n := kept;
    ClearUnused(r);
    result := CHANGED;
    return;
  endif;

  o := -d;

  -- duplicate or too old
  for i := 0 to RANGES - 1 do
    if i < r.n then
      if r.span[i].hi <= o & o <= r.span[i].lo then
        result := DUPLICATE;
        return;
      endif;
    endif;
  end;
  if o > OFFMAX then
    result := DROPPED;
    return;
  endif;

  -- extend a range, merging when the gap closes
  for i := 0 to RANGES - 1 do
    if i < r.n then
      if o = r.span[i].lo + 1 then
        if i + 1 < r.n then
          if r.span[i + 1].hi = o + 1 then
            r.span[i].lo := r.span[i + 1].lo;
            for j := 0 to RANGES - 1 do
              if j > i then
                if j + 1 < r.n then
                  r.span[j] := r.span[j + 1];
                endif;
              endif;
            end;
            r.n := r.n - 1;
            ClearUnused(r);
            result := CHANGED;
            return;
          endif;
        endif;
        r.span[i].lo := o;
        result := CHANGED;
        return;
      endif;
      if o + 1 = r.span[i].hi then
        r.span[i].hi := o;
        result := CHANGED;
        return;
      endif;
    endif;
  end;

  -- insert in order, the oldest falls off when full
  position := 0;
  for i := 0 to RANGES - 1 do
    if i < r.n then
      if r.span[i].lo < o then
        position := position + 1;
      endif;
    endif;
  end;
  if position = r.n & r.n = RANGES then
    result := DROPPED;
    return;
  endif;
  for i := RANGES - 1 to 1 by -1 do
    if i > position & i - 1 < r.n then
      r.span[i] := r.span[i - 1];
    endif;
  end;
  r.span[position].hi := o;
  r.span[position].lo := o;
  if r.n < RANGES then
    r.n := r.n + 1;
  endif;
  result := CHANGED;
end;

-- SLICE OPS

-- An op that reads a double error takes the row as empty, with the default max_ack_delay.
procedure TakeRow(c: conn_t; double_error: boolean);
begin
  if double_error then
    MakeEmpty(row[c]);
    owed[c] := false;
  endif;
end;

procedure PushEvent(kind: event_kind_t; c: conn_t);
begin
  assert event_count < EVENT_DEPTH "event FIFO overflow";
  events[event_count].kind := kind;
  events[event_count].conn := c;
  event_count := event_count + 1;
end;

procedure CheckFrame(c: conn_t);
begin
  for q: pn_t do
    if Covers(row[c], q) & !accepted[c][q] then
      error "frame acknowledges a packet that did not arrive";
    endif;
  end;
end;

procedure ExecuteArrive(c: conn_t; p: pn_t; eliciting: boolean; fold: boolean; double_error: boolean);
var
  result: outcome_t;
  in_order: boolean;
begin
  TakeRow(c, double_error);
  in_order := true;
  if row[c].n > 0 then
    in_order := p = row[c].L + 1;
  endif;
  Merge(row[c], p, result);

  if fold then
    CheckFrame(c);
    row[c].st := IDLE;
    owed[c] := false;
    return;
  endif;

  -- Below L or past a gap, the idle row also asks for its notice at once.
  if result = CHANGED & eliciting then
    switch row[c].st
      case IDLE:
        row[c].st := PENDING;
        owed[c] := true;
        if in_order then
          PushEvent(ARM, c);
        else
          PushEvent(ARM_NOW, c);
        endif;
      case PENDING:
        row[c].st := SENT;
        PushEvent(IMMEDIATE, c);
      case SENT:
    endswitch;
  endif;
end;

procedure ExecuteInit(c: conn_t);
begin
  MakeEmpty(row[c]);
  owed[c] := false;
  for q: pn_t do
    accepted[c][q] := since_init[q];
  end;
  undefine since_init;
  init_open := false;
  undefine init_conn;
end;

procedure PopQueue();
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    endif;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

function CheckInFlight(c: conn_t): boolean;
begin
  for i := 0 to EVENT_DEPTH - 1 do
    if i < event_count then
      if events[i].conn = c & (events[i].kind = CHECK_PENDING | events[i].kind = CHECK_IDLE) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function ArmInFlight(c: conn_t): boolean;
begin
  for i := 0 to EVENT_DEPTH - 1 do
    if i < event_count then
      if events[i].conn = c & (events[i].kind = ARM | events[i].kind = ARM_NOW) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- START

startstate "after reset"
  for c: conn_t do
    MakeEmpty(row[c]);
    timer[c].armed := false;
    timer[c].notified := false;
    owed[c] := false;
    for q: pn_t do
      accepted[c][q] := false;
    end;
  end;
  undefine queue;
  queued := 0;
  init_open := false;
  undefine init_conn;
  init_waiting := false;
  undefine since_init;
  undefine events;
  event_count := 0;
  reserved := 0;
  due_count := 0;
end;

-- SENDERS

-- Senders use the even packet numbers only, the fewest that still give two ranges,
-- reordering and duplicates. Extension, merging and in-order steps are left to the pipeline
-- model.
ruleset c: conn_t; p: pn_t; eliciting: boolean do
  rule "arrival accepted"
    queued < QUEUE_DEPTH & p % 2 = 0
  ==>
  begin
    queue[queued].kind := Q_ARRIVE;
    queue[queued].conn := c;
    queue[queued].pn := p;
    queue[queued].eliciting := eliciting;
    queued := queued + 1;
    accepted[c][p] := true;
    if init_open then
      if init_conn = c then
        since_init[p] := true;
      endif;
    endif;
  end;
end;

ruleset c: conn_t do
  rule "INIT write accepted"
    !init_open & (INIT_AHEAD | queued < QUEUE_DEPTH)
  ==>
  begin
    init_open := true;
    init_conn := c;
    for q: pn_t do
      since_init[q] := false;
    end;
    if INIT_AHEAD then
      init_waiting := true;
    else
      queue[queued].kind := Q_INIT;
      queue[queued].conn := c;
      queued := queued + 1;
    endif;
  end;
end;

ruleset c: conn_t; double_error: boolean do
  rule "request, READOUT"
    true
  ==>
  begin
    TakeRow(c, double_error);
    CheckFrame(c);
    row[c].st := IDLE;
    owed[c] := false;
  end;
end;

rule "due notice taken"
  due_count > 0
==>
begin
  due_count := due_count - 1;
end;

-- DISTRIBUTOR

ruleset double_error: boolean do
  rule "queue head issued"
    queued > 0 & (queue[0].kind = Q_INIT | event_count < EVENT_DEPTH)
  ==>
  var
    head: queue_entry_t;
  begin
    head := queue[0];
    PopQueue();
    if head.kind = Q_INIT then
      ExecuteInit(head.conn);
    else
      ExecuteArrive(head.conn, head.pn, head.eliciting, false, double_error);
    endif;
  end;

  rule "request folded into the queue-head ARRIVE"
    queued > 0 & queue[0].kind = Q_ARRIVE & event_count < EVENT_DEPTH
  ==>
  var
    head: queue_entry_t;
  begin
    head := queue[0];
    PopQueue();
    ExecuteArrive(head.conn, head.pn, head.eliciting, true, double_error);
  end;
end;

rule "INIT issued ahead of the queue"
  init_waiting
==>
begin
  init_waiting := false;
  ExecuteInit(init_conn);
end;

-- The deadline is not modelled, so an armed entry may expire at any time. The CHECK is
-- issued in the same step as the sweep read.
ruleset c: conn_t; double_error: boolean do
  rule "sweep finds the entry expired, CHECK issued"
    timer[c].armed & !timer[c].notified & !CheckInFlight(c) &
    due_count + reserved < DUE_DEPTH & event_count < EVENT_DEPTH
  ==>
  begin
    reserved := reserved + 1;
    TakeRow(c, double_error);
    if row[c].st = IDLE then
      PushEvent(CHECK_IDLE, c);
    else
      PushEvent(CHECK_PENDING, c);
    endif;
  end;
end;

-- TIMER

rule "timer applies an event"
  event_count > 0
==>
var
  pick: 0..EVENT_DEPTH - 1;
  found: boolean;
  event: event_t;
begin
  pick := 0;
  if ARM_FIRST then
    found := false;
    for i := 0 to EVENT_DEPTH - 1 do
      if !found & i < event_count then
        if events[i].kind = ARM then
          pick := i;
          found := true;
        endif;
      endif;
    end;
  endif;
  event := events[pick];
  for i := 0 to EVENT_DEPTH - 1 do
    if i >= pick & i + 1 < event_count then
      events[i] := events[i + 1];
    endif;
  end;
  event_count := event_count - 1;
  undefine events[event_count];

  switch event.kind
    case ARM:
      timer[event.conn].armed := true;
      timer[event.conn].notified := false;
    case ARM_NOW:
      timer[event.conn].armed := true;
      timer[event.conn].notified := NOW_NOTIFIES;
      if due_count + reserved < DUE_DEPTH | (NOW_UNRESERVED & due_count < DUE_DEPTH) then
        due_count := due_count + 1;
        owed[event.conn] := false;
      endif;
    case IMMEDIATE:
      if due_count + reserved < DUE_DEPTH then
        due_count := due_count + 1;
        owed[event.conn] := false;
      endif;
    case CHECK_PENDING:
      timer[event.conn].armed := true;
      timer[event.conn].notified := true;
      assert due_count + reserved <= DUE_DEPTH "due notice without reserved room";
      reserved := reserved - 1;
      due_count := due_count + 1;
      owed[event.conn] := false;
    case CHECK_IDLE:
      timer[event.conn].armed := false;
      timer[event.conn].notified := false;
      reserved := reserved - 1;
  endswitch;
end;

-- PROPERTIES

-- A notified entry always comes with a notice queued in the same step, so an armed entry
-- stands for an unnotified entry or a notice since the row became pending.
invariant "a pending row has an armed entry, a check or a notice"
  forall c: conn_t do
    row[c].st != IDLE -> (timer[c].armed | ArmInFlight(c) | CheckInFlight(c))
  endforall;

-- A dropped notice leaves the deadline to raise it, so the entry must stay unnotified.
invariant "a row owed a notice has an unnotified entry, an arm or a check"
  forall c: conn_t do
    owed[c] -> ((timer[c].armed & !timer[c].notified) | ArmInFlight(c) | CheckInFlight(c))
  endforall;

liveness "the engine can drain"
  queued = 0 & event_count = 0 & due_count = 0 & reserved = 0 & !init_open;
