const
  RANGES: 2;
  NPN: 3;                          -- packet numbers 0 .. NPN-1
  OFFMAX: 2;                       -- largest offset kept, standing for 65535

  -- Row A gets packets 0 and PACKET_STEP. 2 gives gaps and inserts, 1 gives in-order steps
  -- and extension. Both together are too many states for one run.
  PACKET_STEP: 2;

  -- Forwarding, 3 for the design. Lower values bring back a hazard of the earlier design.
  -- 2: no hold register for the same-edge read and write (four ops ahead)
  -- 1: no hold registers (three and four ops ahead)
  -- 0: the earlier design, S4 takes the newest row but the differences come from the array copy
  FORWARDING: 3;

  -- The in-order test of ARM_NOW reads the S3 copy, not the row and difference that S4 uses.
  NOW_FROM_COPY: false;

type
  conn_t: enum { ROW_A, ROW_B };
  pn_t: 0..NPN-1;
  off_t: 0..OFFMAX;
  diff_t: -(NPN-1)..NPN-1;
  ack_state_t: enum { IDLE, PENDING, SENT };
  outcome_t: enum { CHANGED, DUPLICATE, DROPPED, NO_MERGE };
  op_kind_t: enum { ARRIVE, READOUT, INIT, CHECK };
  event_kind_t: enum { NO_EVENT, ARM, ARM_NOW, IMMEDIATE, CHECK_PENDING, CHECK_IDLE };

  span_t: record
    hi: off_t;
    lo: off_t;
  end;

  row_t: record
    n: 0..RANGES;
    L: pn_t;                       -- 0 in an empty row, as the clearing writes it
    span: array [0..RANGES-1] of span_t;   -- spans at and above n are undefined
    st: ack_state_t;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    conn: conn_t;
    pn: pn_t;                      -- ARRIVE only
  end;

  read_stage_t: record             -- S1 (macro output) and S2
    op: op_t;
    raw: row_t;
    raw_bad: boolean;              -- the array word holds a double error
  end;

  copy_stage_t: record             -- S3
    op: op_t;
    copy: row_t;
    double_error: boolean;         -- the copy used is the array word, with a double error
    d_copy: diff_t;                -- p - L(copy)
    d_ahead: diff_t;               -- p - p(op directly ahead)
    same_ahead: boolean;
  end;

  result_stage_t: record           -- S4, written to the bank at the next edge
    op: op_t;
    row: row_t;
    became_p: boolean;             -- the op set L to its own packet number
  end;

  hold_t: record
    valid: boolean;
    conn: conn_t;
    row: row_t;
  end;

var
  -- BANK
  bank: array [conn_t] of row_t;
  bad: array [conn_t] of boolean;

  -- PIPELINE
  s0: op_t;
  s1: read_stage_t;
  s2: read_stage_t;
  s3: copy_stage_t;
  s4: result_stage_t;
  hold_new: hold_t;                -- row written at the last edge
  hold_old: hold_t;                -- row written at the edge before

  -- REFERENCE, ops applied one at a time in issue order
  reference: array [conn_t] of row_t;
  double_expected: array [conn_t] of boolean;
  arrived: array [conn_t] of array [pn_t] of boolean;   -- since the row was last cleared

-- ROW OPERATIONS

procedure ClearUnused(var r: row_t);
begin
  for i := 0 to RANGES - 1 do
    if i >= r.n then
      undefine r.span[i];
    endif;
  end;
  if r.n = 0 then
    r.L := 0;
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

-- The merge takes the difference d = p - L from outside, as S4 does.
procedure Merge(var r: row_t; p: pn_t; d: diff_t; var result: outcome_t);
var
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

-- One op on a row, as S4 does it. ARRIVE is always ack-eliciting here.
procedure Execute(var r: row_t; op: op_t; d: diff_t; var event: event_kind_t;
                  var became_p: boolean; var result: outcome_t);
var
  was_empty: boolean;
  in_order: boolean;
begin
  event := NO_EVENT;
  became_p := false;
  result := NO_MERGE;
  switch op.kind
    case ARRIVE:
      was_empty := r.n = 0;
      in_order := true;
      if !was_empty then
        in_order := d = 1;
      endif;
      Merge(r, op.pn, d, result);
      if result = CHANGED & (was_empty | d > 0) then
        became_p := true;
      endif;
      if result = CHANGED then
        switch r.st
          case IDLE:
            r.st := PENDING;
            if in_order then
              event := ARM;
            else
              event := ARM_NOW;
            endif;
          case PENDING:
            r.st := SENT;
            event := IMMEDIATE;
          case SENT:
        endswitch;
      endif;
    case READOUT:
      r.st := IDLE;
    case INIT:
      MakeEmpty(r);
    case CHECK:
      if r.st = IDLE then
        event := CHECK_IDLE;
      else
        event := CHECK_PENDING;
      endif;
  endswitch;
end;

-- STAGE LOGIC

function SameRow(a: op_t; b: op_t): boolean;
begin
  if !a.valid | !b.valid then
    return false;
  endif;
  return a.conn = b.conn;
end;

-- S3: the newest copy of the row and the two differences.
procedure CopyStage(var next: copy_stage_t);
var
  op: op_t;
begin
  op := s2.op;
  next.op := op;
  if !op.valid then
    undefine next;
    next.op.valid := false;
    return;
  endif;

  next.double_error := false;
  if FORWARDING >= 1 & SameRow(op, s4.op) then
    next.copy := s4.row;
  elsif FORWARDING >= 2 & hold_new.valid & hold_new.conn = op.conn then
    next.copy := hold_new.row;
  elsif FORWARDING >= 3 & hold_old.valid & hold_old.conn = op.conn then
    next.copy := hold_old.row;
  elsif s2.raw_bad then
    MakeEmpty(next.copy);
    next.double_error := true;
  else
    next.copy := s2.raw;
  endif;

  next.same_ahead := SameRow(op, s3.op);
  undefine next.d_copy;
  undefine next.d_ahead;
  if op.kind = ARRIVE then
    if FORWARDING = 0 & !s2.raw_bad then
      next.d_copy := op.pn - s2.raw.L;
    else
      next.d_copy := op.pn - next.copy.L;
    endif;
    if next.same_ahead then
      if s3.op.kind = ARRIVE then
        next.d_ahead := op.pn - s3.op.pn;
      endif;
    endif;
  endif;
end;

-- S4: the merge on the newest row, taking the op directly ahead from its own output.
procedure ResultStage(var next: result_stage_t; var event: event_kind_t; var result: outcome_t;
                      var double_error: boolean);
var
  op: op_t;
  base: row_t;
  d: diff_t;
  became: boolean;
begin
  op := s3.op;
  next.op := op;
  event := NO_EVENT;
  result := NO_MERGE;
  double_error := false;
  if !op.valid then
    undefine next;
    next.op.valid := false;
    return;
  endif;

  base := s3.copy;
  double_error := s3.double_error;
  undefine d;
  if op.kind = ARRIVE then
    d := s3.d_copy;
  endif;
  if s3.same_ahead then
    base := s4.row;
    double_error := false;
    if op.kind = ARRIVE & s4.became_p then
      d := s3.d_ahead;
    endif;
  elsif FORWARDING = 0 & hold_new.valid & hold_new.conn = op.conn then
    base := hold_new.row;
    double_error := false;
  endif;

  Execute(base, op, d, event, became, result);
  if NOW_FROM_COPY & op.kind = ARRIVE & (event = ARM | event = ARM_NOW) then
    event := ARM_NOW;
    if s3.copy.n = 0 then
      event := ARM;
    elsif s3.d_copy = 1 then
      event := ARM;
    endif;
  endif;
  next.row := base;
  next.became_p := became;
end;

-- CHECKS AGAINST THE REFERENCE

procedure CheckResult(r: result_stage_t; event: event_kind_t; result: outcome_t; double_error: boolean);
var
  c: conn_t;
  expected: row_t;
  expected_event: event_kind_t;
  expected_result: outcome_t;
  became: boolean;
  d: diff_t;
  largest_arrival: pn_t;
  any_arrival: boolean;
begin
  c := r.op.conn;
  expected := reference[c];
  assert double_error = double_expected[c] "double error counted by the wrong op";
  double_expected[c] := false;

  undefine d;
  if r.op.kind = ARRIVE then
    d := r.op.pn - expected.L;
    arrived[c][r.op.pn] := true;
  endif;
  Execute(expected, r.op, d, expected_event, became, expected_result);
  if r.op.kind = INIT then
    for q: pn_t do
      arrived[c][q] := false;
    end;
  endif;

  assert r.row = expected "row differs from the ops applied one at a time";
  assert event = expected_event "event differs from the ops applied one at a time";
  assert result = expected_result "merge outcome differs from the ops applied one at a time";
  reference[c] := expected;

  -- snapshot and row against the arrivals
  if r.op.kind = READOUT then
    for q: pn_t do
      if Covers(r.row, q) & !arrived[c][q] then
        error "snapshot acknowledges a packet that did not arrive";
      endif;
    end;
  endif;
  any_arrival := false;
  for q: pn_t do
    if arrived[c][q] then
      largest_arrival := q;
      any_arrival := true;
    endif;
  end;
  if r.row.n > 0 then
    assert any_arrival & r.row.L = largest_arrival "L is not the largest arrival";
  endif;
end;

-- ONE CLOCK EDGE

procedure Edge(next_op: op_t);
var
  next_s1: read_stage_t;
  next_s3: copy_stage_t;
  next_s4: result_stage_t;
  event: event_kind_t;
  result: outcome_t;
  double_error: boolean;
begin
  -- stage logic on the registers before the edge
  ResultStage(next_s4, event, result, double_error);
  CopyStage(next_s3);

  -- the macros sample the S0 address and return the word before this edge's write
  next_s1.op := s0;
  if s0.valid then
    next_s1.raw := bank[s0.conn];
    next_s1.raw_bad := bad[s0.conn];
  else
    undefine next_s1;
    next_s1.op.valid := false;
  endif;

  -- write of the S4 result, kept in the hold registers
  hold_old := hold_new;
  if s4.op.valid then
    bank[s4.op.conn] := s4.row;
    bad[s4.op.conn] := false;
    hold_new.valid := true;
    hold_new.conn := s4.op.conn;
    hold_new.row := s4.row;
  else
    undefine hold_new;
    hold_new.valid := false;
  endif;

  -- registers load
  s4 := next_s4;
  s3 := next_s3;
  s2 := s1;
  s1 := next_s1;
  s0 := next_op;

  if s4.op.valid then
    CheckResult(s4, event, result, double_error);
  endif;
end;

function InFlight(c: conn_t): boolean;
begin
  return (s0.valid & s0.conn = c) | (s1.op.valid & s1.op.conn = c) | (s2.op.valid & s2.op.conn = c) |
         (s3.op.valid & s3.op.conn = c) | (s4.op.valid & s4.op.conn = c) |
         (hold_new.valid & hold_new.conn = c) | (hold_old.valid & hold_old.conn = c);
end;

-- START

startstate "after the row clearing"
  for c: conn_t do
    MakeEmpty(bank[c]);
    bad[c] := false;
    MakeEmpty(reference[c]);
    double_expected[c] := false;
    for q: pn_t do
      arrived[c][q] := false;
    end;
  end;
  undefine s0;
  s0.valid := false;
  undefine s1;
  s1.op.valid := false;
  undefine s2;
  s2.op.valid := false;
  undefine s3;
  s3.op.valid := false;
  undefine s4;
  s4.op.valid := false;
  undefine hold_new;
  hold_new.valid := false;
  undefine hold_old;
  hold_old.valid := false;
end;

-- CLOCK EDGES, each with the op issued at it

-- Row A gets every kind of op with packet numbers 0 and PACKET_STEP. Row B gets READOUT,
-- which writes its empty row back, so a row taken from the wrong connection shows in either
-- result.

rule "edge, no op"
  true
==>
var
  op: op_t;
begin
  undefine op;
  op.valid := false;
  Edge(op);
end;

ruleset p: pn_t do
  rule "edge, ARRIVE to row A"
    p = 0 | p = PACKET_STEP
  ==>
  var
    op: op_t;
  begin
    op.valid := true;
    op.kind := ARRIVE;
    op.conn := ROW_A;
    op.pn := p;
    Edge(op);
  end;
end;

ruleset kind: op_kind_t do
  rule "edge, READOUT, INIT or CHECK to row A"
    kind != ARRIVE
  ==>
  var
    op: op_t;
  begin
    undefine op;
    op.valid := true;
    op.kind := kind;
    op.conn := ROW_A;
    Edge(op);
  end;
end;

rule "edge, READOUT to row B"
  true
==>
var
  op: op_t;
begin
  undefine op;
  op.valid := true;
  op.kind := READOUT;
  op.conn := ROW_B;
  Edge(op);
end;

-- A word decays only while no op of its row is in flight, so the next op of the row is the
-- one that reads it and must count it.
rule "double error in row A"
  !bad[ROW_A] & !InFlight(ROW_A)
==>
begin
  bad[ROW_A] := true;
  MakeEmpty(reference[ROW_A]);
  double_expected[ROW_A] := true;
  for q: pn_t do
    arrived[ROW_A][q] := false;
  end;
end;
