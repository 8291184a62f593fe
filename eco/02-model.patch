diff --git a/model/README.rst b/model/README.rst
index 1af461e..949c3da 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -6,13 +6,15 @@ Two Murphi models check the engine's ordering rules before the RTL is written. T
 model (``ack_messages.m``) follows the messages between the distributor, one slice, the timer
 and the due FIFO. The pipeline model (``ack_pipeline.m``) follows the slice pipeline S0 to S5
 edge by edge with its forwarding. Both run at the smallest size at which requests collide: two
-connections (rows) in one bank and two ranges.
+connections (rows) in one bank and two ranges. They follow release 1.1, in which an idle row
+that an arrival reorders or leaves with a new gap gives ARM_NOW in place of ARM.
 
 ``model/run_models.sh`` runs them (``make model`` calls it). It needs ``rumur`` and ``cc``,
 builds each verifier with ``cc -O2 -mcx16 -lpthread`` on two threads, and writes sources,
 verifiers and logs to ``build/models/``. A run that fails, finds an error or takes more than
-300 s fails the script. It also builds every hazard switch of the first plan and fails unless
-each one stops on its counterexample, so the checks are seen to fail on every run.
+300 s fails the script. It also builds every hazard switch and fails unless each one stops on
+its counterexample, so the checks are seen to fail on every run. The switches bring back the
+hazards of the first plan and the slips that the ARM_NOW change could make.
 
 Message model
 =============
@@ -29,21 +31,26 @@ the event FIFO two and the due FIFO one. Senders offer these messages in any ord
 
 The distributor issues the queue head, a folded request or a CHECK in any order, which covers
 every order the op arbiter can choose. The slice executes each op whole and puts its event
-(ARM, IMMEDIATE, CHECK_PENDING, CHECK_IDLE) into the event FIFO. The timer applies the events
-in FIFO order, drops IMMEDIATE when the due FIFO is full, and writes notified and queues the
-notice in one step for CHECK_PENDING. The deadline is not modelled, so an armed and unnotified
-entry may expire at any time. The sweep then issues its CHECK at once, if no CHECK of that
-entry is in flight and the due FIFO has room to reserve.
+(ARM, ARM_NOW, IMMEDIATE, CHECK_PENDING, CHECK_IDLE) into the event FIFO. The two check
+results stay two events here, although the slice sends both with one code. The timer applies
+the events in FIFO order. It writes ARM_NOW as ARM and queues its notice in the same step, and
+it drops the notice of an ARM_NOW or an IMMEDIATE when the due FIFO is full. For CHECK_PENDING
+it writes notified and queues the notice in one step. The deadline is not modelled, so an
+armed and unnotified entry may expire at any time. The sweep then issues its CHECK at once, if
+no CHECK of that entry is in flight and the due FIFO has room to reserve.
 
 Checks:
 
 - A frame (READOUT or folded request) acknowledges only packets accepted for the connection
   since its INIT. A frame taken before the INIT has executed may also show the old
   connection's packets.
-- A row that is pending or immediate sent has an armed entry, an ARM in the event FIFO, or a
-  CHECK in flight. A notified entry always comes with a notice queued in the same step, so this
-  stands for "an armed unnotified entry, a check in flight, or a notice since the row became
-  pending".
+- A row that is pending or immediate sent has an armed entry, an ARM or ARM_NOW in the event
+  FIFO, or a CHECK in flight. A notified entry always comes with a notice queued in the same
+  step, so this stands for "an armed unnotified entry, a check in flight, or a notice since the
+  row became pending".
+- A row that left idle and has had no notice queued since has an armed unnotified entry, an
+  ARM or ARM_NOW in the event FIFO, or a CHECK in flight. A dropped notice therefore always
+  leaves a deadline to raise it.
 - Nothing deadlocks. The verifier stops on a state from which no rule makes progress, and the
   liveness property requires that queue, event FIFO, due FIFO and open INIT can always drain.
 - A CHECK_PENDING always finds its reserved room, and no FIFO overflows.
@@ -51,8 +58,11 @@ Checks:
 Pipeline model
 ==============
 
-The model holds two rows of one bank. Row A gets ARRIVE of packet 0 or 2, READOUT, INIT and
-CHECK, and row B gets READOUT, which writes its empty row back. Each clock edge issues one op
+The model holds two rows of one bank. Row A gets ARRIVE of packet 0 or ``PACKET_STEP``,
+READOUT, INIT and CHECK, and row B gets READOUT, which writes its empty row back. With
+``PACKET_STEP`` 2 the arrivals open gaps and insert ranges, and with 1 they step in order and
+extend ranges, so the two runs between them reach ARM and ARM_NOW from every merge case. Packets
+0, 1 and 2 in one run took more than 25 million states. Each clock edge issues one op
 or none, so every spacing between ops of one row occurs, A-B-A, A-B-C-A and A-B-C-D-A
 included. The registers are those of the plan:
 
@@ -71,7 +81,7 @@ A double error may appear in row A's stored word while no op of row A is in flig
 S4 result the model applies the op to a reference row, one op at a time in issue order, and
 checks:
 
-- the row, the event and the merge outcome equal the reference,
+- the row, the event (ARM and ARM_NOW included) and the merge outcome equal the reference,
 - the double error is counted by exactly the op that uses the array word,
 - a READOUT snapshot acknowledges only packets that arrived since the row was last cleared,
 - L is the largest packet number that arrived since the row was last cleared.
@@ -84,24 +94,32 @@ These were measured on two threads of the build machine, which other jobs shared
 ===========================  ===========  ===========  ========================================
 run                          states       time (s)     result
 ===========================  ===========  ===========  ========================================
-messages                     1,703,080    66 to 69     no error
-pipeline                     5,952,422    114 to 157   no error
-messages_arm_first           19,205       below 1      pending row without an armed entry
-messages_init_ahead          346          below 1      frame acknowledges a packet that did
+messages                     3,249,603    99 to 106    no error
+pipeline                     5,952,422    96 to 106    no error
+pipeline_step                5,952,422    91 to 103    no error
+messages_arm_first           20,868       at most 1    pending row without an armed entry
+messages_init_ahead          346          at most 1    frame acknowledges a packet that did
                                                        not arrive
-pipeline_array_difference    204,085      1 to 2       row differs from the reference
-pipeline_no_hold             536,109      4 to 5       event differs from the reference
-pipeline_one_hold            1,785,323    20 to 27     event differs from the reference
+pipeline_array_difference    204,085      at most 1    row differs from the reference
+pipeline_no_hold             536,109      2 to 4       event differs from the reference
+pipeline_one_hold            1,785,323    16 to 19     event differs from the reference
+messages_now_unreserved      56,447       at most 1    check notice without reserved room
+messages_now_notifies        44,748       at most 1    row owed a notice with a notified entry
+pipeline_now_from_copy       170,471      at most 1    event differs from the reference
 ===========================  ===========  ===========  ========================================
 
+The 1.0 models gave 1,703,080 states for messages and the same 5,952,422 for pipeline. The
+message model grew with ARM_NOW and the record of rows owed a notice.
+
 We also saw the liveness property fail once, on a copy of the message model in which due
 notices are never taken.
 
 Counterexamples as bench cases
 ==============================
 
-Each switch restores one hazard of the first plan, and each counterexample becomes a bench
-case. Packet numbers are the model's. A bench may scale them (P for 2 and P - 2 for 0).
+Each switch restores one hazard of the first plan or one slip of the ARM_NOW change, and each
+counterexample becomes a bench case. Packet numbers are the model's. A bench may scale them (P
+for 2 and P - 2 for 0).
 
 Check result behind a newer arm (``ARM_FIRST``, review P3)
   Model trace on connection A: two arrivals of packet 0, both ack-eliciting, are accepted.
@@ -143,11 +161,42 @@ Same-edge read and write (``FORWARDING`` 2)
   old, empty row. The outcome must be as in the previous case. Bench case (slice bench run
   hazards): A-B-C-D-A with ARRIVE (A, P) first and last.
 
+ARM_NOW notice in reserved room (``NOW_UNRESERVED``)
+  Model trace on connection A: arrivals of packets 0 and 2, both ack-eliciting. Packet 0 arms
+  the empty row (ARM), a READOUT sets it idle, and packet 2 leaves a gap (ARM_NOW). The timer
+  applies the ARM, the sweep finds the entry expired and reserves the only due entry for its
+  CHECK, which finds the row pending. The timer then applies the ARM_NOW, whose notice takes the
+  reserved room, and the CHECK_PENDING finds none. Bench case (top bench run immediate): hold
+  ``due_ready`` low until 14 notices wait, let a deadline pass so that its CHECK reserves an
+  entry, and send two ARM_NOW arrivals while the CHECK is in flight. The first notice takes the
+  last entry and the second is dropped. The CHECK_PENDING notice must still be presented when
+  ``due_ready`` rises.
+
+ARM_NOW that writes the entry notified (``NOW_NOTIFIES``)
+  Model trace: a non-eliciting packet 0 reaches B, and an ack-eliciting packet 0 arms A. An
+  ack-eliciting packet 2 then leaves a gap in B's idle row (ARM_NOW). The timer applies A's ARM,
+  the sweep reserves the only due entry for A's CHECK, and B's ARM_NOW notice is dropped. With
+  the entry written notified, no deadline is left to raise B's notice. Bench case (top bench
+  run immediate): an ARM_NOW dropped at a full due FIFO, whose notice must come no later than
+  16,500 cycles after its deadline.
+
+In-order test on the stale copy (``NOW_FROM_COPY``)
+  Edges: ARRIVE (A, 0), INIT (A), ARRIVE (A, 0). The last arrival merges into the empty row
+  that the INIT directly ahead left, so it must give ARM. Judged against the S3 copy, which
+  still holds packet 0, the arrival is not in order (p - L = 0), and the slip gives ARM_NOW.
+  Bench case (slice bench run immediate): ARRIVE (A, P), INIT (A) and ARRIVE (A, P) back to
+  back, and the same with the last arrival one to three ops behind the INIT.
+
 What the models leave out
 =========================
 
 - Time. Deadlines, ``now_us``, the 24-bit wrap, ACK Delay and the sweep's pass time are not
-  modelled. An armed entry may expire at any moment, which covers every timing.
+  modelled. An armed entry may expire at any moment, which covers every timing. That a second
+  ack-eliciting arrival on a pending row leaves the first deadline in place is therefore not
+  checked here. The reference model's tests and the top bench cover it.
+- The same-cycle claims on the due FIFO. The model queues one notice per step, so the sweep's
+  margin of one entry for an IMMEDIATE or ARM_NOW in the same cycle as a sweep read is left to
+  the top bench.
 - The timer entry's parity error and the timer macro's single port. The model applies one
   event per step and does not model the sweep's share of port cycles.
 - The wait between a sweep hit and the CHECK's issue. The model issues it in the same step. The
diff --git a/model/ack_messages.m b/model/ack_messages.m
index f125688..04e60b9 100644
--- a/model/ack_messages.m
+++ b/model/ack_messages.m
@@ -6,9 +6,11 @@ const
   EVENT_DEPTH: 2;
   DUE_DEPTH: 1;
 
-  -- Switches that bring back a hazard of the earlier design, both false here.
+  -- Switches that bring back a hazard of the first plan or a slip of ARM_NOW, all false here.
   ARM_FIRST: false;                -- the timer applies an arm ahead of older check results
   INIT_AHEAD: false;               -- INIT is issued ahead of the arrivals already queued
+  NOW_UNRESERVED: false;           -- an ARM_NOW notice may take room reserved for a check
+  NOW_NOTIFIES: false;             -- ARM_NOW writes notified, even when its notice is dropped
 
 type
   conn_t: scalarset(2);
@@ -38,7 +40,7 @@ type
     eliciting: boolean;            -- ARRIVE only
   end;
 
-  event_kind_t: enum { ARM, IMMEDIATE, CHECK_PENDING, CHECK_IDLE };
+  event_kind_t: enum { ARM, ARM_NOW, IMMEDIATE, CHECK_PENDING, CHECK_IDLE };
 
   event_t: record
     kind: event_kind_t;
@@ -70,6 +72,7 @@ var
 
   -- OBSERVERS
   accepted: array [conn_t] of array [pn_t] of boolean;   -- arrivals of the connection since its INIT
+  owed: array [conn_t] of boolean;             -- pending, and no notice queued since it left idle
   since_init: array [pn_t] of boolean;         -- arrivals to init_conn while the INIT is open
 
 -- ROW OPERATIONS
@@ -261,6 +264,7 @@ procedure TakeRow(c: conn_t; double_error: boolean);
 begin
   if double_error then
     MakeEmpty(row[c]);
+    owed[c] := false;
   endif;
 end;
 
@@ -284,21 +288,33 @@ end;
 procedure ExecuteArrive(c: conn_t; p: pn_t; eliciting: boolean; fold: boolean; double_error: boolean);
 var
   result: outcome_t;
+  in_order: boolean;
 begin
   TakeRow(c, double_error);
+  in_order := true;
+  if row[c].n > 0 then
+    in_order := p = row[c].L + 1;
+  endif;
   Merge(row[c], p, result);
 
   if fold then
     CheckFrame(c);
     row[c].st := IDLE;
+    owed[c] := false;
     return;
   endif;
 
+  -- Below L or past a gap, the idle row also asks for its notice at once.
   if result = CHANGED & eliciting then
     switch row[c].st
       case IDLE:
         row[c].st := PENDING;
-        PushEvent(ARM, c);
+        owed[c] := true;
+        if in_order then
+          PushEvent(ARM, c);
+        else
+          PushEvent(ARM_NOW, c);
+        endif;
       case PENDING:
         row[c].st := SENT;
         PushEvent(IMMEDIATE, c);
@@ -310,6 +326,7 @@ end;
 procedure ExecuteInit(c: conn_t);
 begin
   MakeEmpty(row[c]);
+  owed[c] := false;
   for q: pn_t do
     accepted[c][q] := since_init[q];
   end;
@@ -345,7 +362,7 @@ function ArmInFlight(c: conn_t): boolean;
 begin
   for i := 0 to EVENT_DEPTH - 1 do
     if i < event_count then
-      if events[i].conn = c & events[i].kind = ARM then
+      if events[i].conn = c & (events[i].kind = ARM | events[i].kind = ARM_NOW) then
         return true;
       endif;
     endif;
@@ -360,6 +377,7 @@ startstate "after reset"
     MakeEmpty(row[c]);
     timer[c].armed := false;
     timer[c].notified := false;
+    owed[c] := false;
     for q: pn_t do
       accepted[c][q] := false;
     end;
@@ -379,7 +397,8 @@ end;
 -- SENDERS
 
 -- Senders use the even packet numbers only, the fewest that still give two ranges,
--- reordering and duplicates. Extension and merging are left to the pipeline model.
+-- reordering and duplicates. Extension, merging and in-order steps are left to the pipeline
+-- model.
 ruleset c: conn_t; p: pn_t; eliciting: boolean do
   rule "arrival accepted"
     queued < QUEUE_DEPTH & p % 2 = 0
@@ -427,6 +446,7 @@ ruleset c: conn_t; double_error: boolean do
     TakeRow(c, double_error);
     CheckFrame(c);
     row[c].st := IDLE;
+    owed[c] := false;
   end;
 end;
 
@@ -528,9 +548,17 @@ begin
     case ARM:
       timer[event.conn].armed := true;
       timer[event.conn].notified := false;
+    case ARM_NOW:
+      timer[event.conn].armed := true;
+      timer[event.conn].notified := NOW_NOTIFIES;
+      if due_count + reserved < DUE_DEPTH | (NOW_UNRESERVED & due_count < DUE_DEPTH) then
+        due_count := due_count + 1;
+        owed[event.conn] := false;
+      endif;
     case IMMEDIATE:
       if due_count + reserved < DUE_DEPTH then
         due_count := due_count + 1;
+        owed[event.conn] := false;
       endif;
     case CHECK_PENDING:
       timer[event.conn].armed := true;
@@ -538,6 +566,7 @@ begin
       assert due_count + reserved <= DUE_DEPTH "due notice without reserved room";
       reserved := reserved - 1;
       due_count := due_count + 1;
+      owed[event.conn] := false;
     case CHECK_IDLE:
       timer[event.conn].armed := false;
       timer[event.conn].notified := false;
@@ -554,5 +583,11 @@ invariant "a pending row has an armed entry, a check or a notice"
     row[c].st != IDLE -> (timer[c].armed | ArmInFlight(c) | CheckInFlight(c))
   endforall;
 
+-- A dropped notice leaves the deadline to raise it, so the entry must stay unnotified.
+invariant "a row owed a notice has an unnotified entry, an arm or a check"
+  forall c: conn_t do
+    owed[c] -> ((timer[c].armed & !timer[c].notified) | ArmInFlight(c) | CheckInFlight(c))
+  endforall;
+
 liveness "the engine can drain"
   queued = 0 & event_count = 0 & due_count = 0 & reserved = 0 & !init_open;
diff --git a/model/ack_pipeline.m b/model/ack_pipeline.m
index 11f68fe..8d0fee6 100644
--- a/model/ack_pipeline.m
+++ b/model/ack_pipeline.m
@@ -1,14 +1,21 @@
 const
   RANGES: 2;
-  NPN: 3;                          -- packet numbers 0 .. NPN-1, only the even ones are sent
+  NPN: 3;                          -- packet numbers 0 .. NPN-1
   OFFMAX: 2;                       -- largest offset kept, standing for 65535
 
+  -- Row A gets packets 0 and PACKET_STEP. 2 gives gaps and inserts, 1 gives in-order steps
+  -- and extension. Both together are too many states for one run.
+  PACKET_STEP: 2;
+
   -- Forwarding, 3 for the design. Lower values bring back a hazard of the earlier design.
   -- 2: no hold register for the same-edge read and write (four ops ahead)
   -- 1: no hold registers (three and four ops ahead)
   -- 0: the earlier design, S4 takes the newest row but the differences come from the array copy
   FORWARDING: 3;
 
+  -- The in-order test of ARM_NOW reads the S3 copy, not the row and difference that S4 uses.
+  NOW_FROM_COPY: false;
+
 type
   conn_t: enum { ROW_A, ROW_B };
   pn_t: 0..NPN-1;
@@ -17,7 +24,7 @@ type
   ack_state_t: enum { IDLE, PENDING, SENT };
   outcome_t: enum { CHANGED, DUPLICATE, DROPPED, NO_MERGE };
   op_kind_t: enum { ARRIVE, READOUT, INIT, CHECK };
-  event_kind_t: enum { NO_EVENT, ARM, IMMEDIATE, CHECK_PENDING, CHECK_IDLE };
+  event_kind_t: enum { NO_EVENT, ARM, ARM_NOW, IMMEDIATE, CHECK_PENDING, CHECK_IDLE };
 
   span_t: record
     hi: off_t;
@@ -269,6 +276,7 @@ procedure Execute(var r: row_t; op: op_t; d: diff_t; var event: event_kind_t;
                   var became_p: boolean; var result: outcome_t);
 var
   was_empty: boolean;
+  in_order: boolean;
 begin
   event := NO_EVENT;
   became_p := false;
@@ -276,6 +284,10 @@ begin
   switch op.kind
     case ARRIVE:
       was_empty := r.n = 0;
+      in_order := true;
+      if !was_empty then
+        in_order := d = 1;
+      endif;
       Merge(r, op.pn, d, result);
       if result = CHANGED & (was_empty | d > 0) then
         became_p := true;
@@ -284,7 +296,11 @@ begin
         switch r.st
           case IDLE:
             r.st := PENDING;
-            event := ARM;
+            if in_order then
+              event := ARM;
+            else
+              event := ARM_NOW;
+            endif;
           case PENDING:
             r.st := SENT;
             event := IMMEDIATE;
@@ -396,6 +412,14 @@ begin
   endif;
 
   Execute(base, op, d, event, became, result);
+  if NOW_FROM_COPY & op.kind = ARRIVE & (event = ARM | event = ARM_NOW) then
+    event := ARM_NOW;
+    if s3.copy.n = 0 then
+      event := ARM;
+    elsif s3.d_copy = 1 then
+      event := ARM;
+    endif;
+  endif;
   next.row := base;
   next.became_p := became;
 end;
@@ -542,9 +566,9 @@ end;
 
 -- CLOCK EDGES, each with the op issued at it
 
--- Row A gets every kind of op with packet numbers 0 and 2, the fewest that give two
--- ranges, reordering and duplicates. Row B gets READOUT, which writes its empty row back,
--- so a row taken from the wrong connection shows in either result.
+-- Row A gets every kind of op with packet numbers 0 and PACKET_STEP. Row B gets READOUT,
+-- which writes its empty row back, so a row taken from the wrong connection shows in either
+-- result.
 
 rule "edge, no op"
   true
@@ -559,7 +583,7 @@ end;
 
 ruleset p: pn_t do
   rule "edge, ARRIVE to row A"
-    p % 2 = 0
+    p = 0 | p = PACKET_STEP
   ==>
   var
     op: op_t;
diff --git a/model/ackref.py b/model/ackref.py
index feb14bb..940e83f 100644
--- a/model/ackref.py
+++ b/model/ackref.py
@@ -9,7 +9,7 @@ SNAPSHOT_BITS = 233
 
 # OP, EVENT AND STATE CODES
 ARRIVE, READOUT, INIT, CHECK = 0, 1, 2, 3
-ARM, IMMEDIATE, CHECK_PENDING, CHECK_IDLE = 0, 1, 2, 3
+ARM, IMMEDIATE, CHECK_RESULT, ARM_NOW = 0, 1, 2, 3
 IDLE, PENDING, SENT = 0, 1, 2
 
 # MERGE OUTCOMES
@@ -155,11 +155,15 @@ def merge(row, pn, arrival, ranges=MAX_RANGES):
     return replace(row, ranges=tuple(spans[:ranges])), CHANGED
 
 
-def next_state(state, changed, eliciting):
+def in_order(row, pn):
+    return row.count == 0 or pn == row.largest + 1
+
+
+def next_state(state, changed, eliciting, ordered=True):
     if not (changed and eliciting):
         return state, None
     if state == IDLE:
-        return PENDING, ARM
+        return PENDING, ARM if ordered else ARM_NOW
     if state == PENDING:
         return SENT, IMMEDIATE
     return state, None
@@ -182,8 +186,12 @@ class Op:
 class Event:
     kind: int
     row: int
-    arrival: int = 0   # ARM only
-    mad: int = 0       # ARM only
+    arrival: int = 0   # ARM and ARM_NOW
+    mad: int = 0       # ARM and ARM_NOW, or 1 for a CHECK_RESULT of a pending row
+
+    @property
+    def pending(self):
+        return self.kind == CHECK_RESULT and self.mad & 1 == 1
 
 
 @dataclass(frozen=True)
@@ -205,14 +213,15 @@ def slice_op(row, op, ranges=MAX_RANGES, default_mad=25, error=None):
 
     if op.kind == ARRIVE:
         merged, outcome = merge(row, op.pn, op.arrival, ranges)
-        state, event_kind = next_state(row.state, outcome == CHANGED, op.eliciting)
+        state, event_kind = next_state(row.state, outcome == CHANGED, op.eliciting,
+                                       in_order(row, op.pn))
         merged = replace(merged, state=state)
         drop = outcome == DROPPED
         if op.fold:
             return Result(replace(merged, state=IDLE), snapshot(merged), None, drop=drop, **flags)
         event = None
-        if event_kind == ARM:
-            event = Event(ARM, op.row, op.arrival & TIME_MASK, row.mad)
+        if event_kind in (ARM, ARM_NOW):
+            event = Event(event_kind, op.row, op.arrival & TIME_MASK, row.mad)
         elif event_kind == IMMEDIATE:
             event = Event(IMMEDIATE, op.row)
         return Result(merged, None, event, drop=drop, **flags)
@@ -223,8 +232,7 @@ def slice_op(row, op, ranges=MAX_RANGES, default_mad=25, error=None):
     if op.kind == INIT:
         return Result(empty_row(op.mad), None, None, **flags)
 
-    kind = CHECK_IDLE if row.state == IDLE else CHECK_PENDING
-    return Result(row, None, Event(kind, op.row), **flags)
+    return Result(row, None, Event(CHECK_RESULT, op.row, mad=int(row.state != IDLE)), **flags)
 
 
 # TIMER ENTRY
@@ -245,12 +253,12 @@ def timer_fields(word):
 
 def timer_write(word, event):
     """The entry after an event of its connection; IMMEDIATE does not write."""
-    if event.kind == ARM:
+    if event.kind in (ARM, ARM_NOW):
         return timer_word(1, 0, event.arrival, event.mad)
-    if event.kind == CHECK_PENDING:
+    if event.pending:
         entry = timer_fields(word)
         return timer_word(1, 1, entry["arrival"], entry["mad"])
-    if event.kind == CHECK_IDLE:
+    if event.kind == CHECK_RESULT:
         return 0
     return word
 
@@ -343,13 +351,15 @@ def decode_ack_frame(frame):
 class Engine:
     """Rows and timer entries of every connection, with ops applied in the order given."""
 
-    def __init__(self, ranges=MAX_RANGES, default_mad=25, exponent=3):
+    def __init__(self, ranges=MAX_RANGES, default_mad=25, exponent=3, due_depth=16):
         self.ranges = ranges
         self.default_mad = default_mad
         self.exponent = exponent
+        self.due_depth = due_depth
         self.rows = {}
         self.timer = {}
         self.due = []
+        self.dropped = []
 
     def row(self, conn):
         return self.rows.get(conn, empty_row(self.default_mad))
@@ -357,12 +367,23 @@ class Engine:
     def _apply(self, conn, op, error=None):
         result = slice_op(self.row(conn), op, self.ranges, self.default_mad, error)
         self.rows[conn] = result.row
-        if result.event is not None:
-            if result.event.kind == IMMEDIATE or result.event.kind == CHECK_PENDING:
+        event = result.event
+        if event is not None:
+            self.timer[conn] = timer_write(self.timer.get(conn, 0), event)
+
+            # A check's notice has room reserved before the check is issued.
+            if event.pending:
                 self.due.append(conn)
-            self.timer[conn] = timer_write(self.timer.get(conn, 0), result.event)
+            elif event.kind in (IMMEDIATE, ARM_NOW):
+                if len(self.due) < self.due_depth:
+                    self.due.append(conn)
+                else:
+                    self.dropped.append(conn)
         return result
 
+    def take_notice(self):
+        return self.due.pop(0)
+
     def arrive(self, conn, pn, arrival, eliciting=True, error=None):
         return self._apply(conn, Op(ARRIVE, conn >> 2, pn, arrival, eliciting), error)
 
@@ -378,6 +399,9 @@ class Engine:
         return frame_words(ack_frame(row, now_us, self.exponent))
 
     def sweep(self, now_us):
+        """One pass. It stops while 15 notices wait, as the sweep pauses without room to reserve."""
         for conn in range(2048):
+            if len(self.due) >= self.due_depth - 1:
+                return
             if timer_needs_check(self.timer.get(conn, 0), now_us):
                 self._apply(conn, Op(CHECK, conn >> 2))
diff --git a/model/run_models.sh b/model/run_models.sh
index 22ece7c..13f244d 100755
--- a/model/run_models.sh
+++ b/model/run_models.sh
@@ -68,6 +68,7 @@ run() {
 # DESIGN
 run messages ack_messages.m 2 pass
 run pipeline ack_pipeline.m 2 pass
+run pipeline_step ack_pipeline.m 2 pass PACKET_STEP 1
 
 # HAZARDS OF THE EARLIER DESIGN
 # Each must stop on its counterexample. One thread keeps the breadth-first trace the shortest.
@@ -79,6 +80,13 @@ run pipeline_array_difference ack_pipeline.m 1 'differs from the ops applied one
 run pipeline_no_hold ack_pipeline.m 1 'differs from the ops applied one at a time' FORWARDING 1
 run pipeline_one_hold ack_pipeline.m 1 'differs from the ops applied one at a time' FORWARDING 2
 
+# SLIPS OF ARM_NOW
+run messages_now_unreserved ack_messages.m 1 'due notice without reserved room' NOW_UNRESERVED true
+run messages_now_notifies ack_messages.m 1 \
+  'invariant "a row owed a notice has an unnotified entry, an arm or a check" failed' NOW_NOTIFIES true
+run pipeline_now_from_copy ack_pipeline.m 1 'event differs from the ops applied one at a time' \
+  NOW_FROM_COPY true
+
 if [ "$failures" -ne 0 ]; then
   echo "MODELS FAIL: $failures run(s)"
   exit 1
diff --git a/model/test_ackref.py b/model/test_ackref.py
index fbd5fad..5bf325e 100644
--- a/model/test_ackref.py
+++ b/model/test_ackref.py
@@ -173,18 +173,18 @@ def test_state_sequence():
     result = slice_op(result.row, Op(ref.ARRIVE, 5, 12, 113, eliciting=True))
     assert result.event is None and result.row.state == ref.SENT
     result = slice_op(result.row, Op(ref.CHECK, 5))
-    assert result.event == ref.Event(ref.CHECK_PENDING, 5)
+    assert result.event == ref.Event(ref.CHECK_RESULT, 5, 0, 1)
     result = slice_op(result.row, Op(ref.READOUT, 5))
     assert result.row.state == ref.IDLE and result.event is None
     assert ref.unpack(result.snapshot).largest == 12
     result = slice_op(result.row, Op(ref.CHECK, 5))
-    assert result.event == ref.Event(ref.CHECK_IDLE, 5)
+    assert result.event == ref.Event(ref.CHECK_RESULT, 5, 0, 0)
 
 
 def test_arm_carries_arrival_of_older_packet():
     row, _ = arrive_all([50])
     result = slice_op(row, Op(ref.ARRIVE, 1, 48, 999, eliciting=True))
-    assert result.event == ref.Event(ref.ARM, 1, 999, 25)
+    assert result.event == ref.Event(ref.ARM_NOW, 1, 999, 25)
     assert result.row.arrival == 0
 
 
@@ -222,6 +222,149 @@ def test_init_and_errors():
     assert result.event == ref.Event(ref.ARM, 3, 4, 12)
 
 
+# IMMEDIATE ARM ON REORDERING AND ON A NEW GAP
+
+def sent_row(row_index=7, mad=25):
+    """Row idle at [100, 110], its frame already sent."""
+    row = empty_row(mad)
+    for pn in range(100, 111):
+        row = slice_op(row, Op(ref.ARRIVE, row_index, pn, pn, eliciting=True)).row
+    row = slice_op(row, Op(ref.READOUT, row_index)).row
+    assert row.state == ref.IDLE and row.largest == 110 and row.ranges == ((0, 10),)
+    return row
+
+
+def test_reordered_arrival_arms_now():
+    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 95, 5000, eliciting=True))
+    assert result.event == ref.Event(ref.ARM_NOW, 7, 5000, 25)
+    assert result.row.state == ref.PENDING
+    assert result.row.ranges == ((0, 10), (15, 15))
+    assert result.row.arrival == 110
+
+
+def test_new_gap_arms_now():
+    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 113, 5000, eliciting=True))
+    assert result.event == ref.Event(ref.ARM_NOW, 7, 5000, 25)
+    assert result.row.state == ref.PENDING
+    assert result.row.largest == 113 and result.row.ranges == ((0, 0), (3, 13))
+    assert result.row.arrival == 5000
+
+
+def test_extension_and_join_below_largest_arm_now():
+    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 99, 1, eliciting=True))
+    assert result.event.kind == ref.ARM_NOW and result.row.ranges == ((0, 11),)
+
+    row = slice_op(sent_row(), Op(ref.ARRIVE, 7, 98, 1, eliciting=True)).row
+    row = slice_op(row, Op(ref.READOUT, 7)).row
+    result = slice_op(row, Op(ref.ARRIVE, 7, 99, 2, eliciting=True))
+    assert result.event.kind == ref.ARM_NOW and result.row.ranges == ((0, 12),)
+
+
+def test_in_order_arrival_arms():
+    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 111, 5000, eliciting=True))
+    assert result.event == ref.Event(ref.ARM, 7, 5000, 25)
+    assert result.row.ranges == ((0, 11),)
+
+
+def test_first_arrival_arms_after_init_and_double_error():
+    row = slice_op(sent_row(), Op(ref.INIT, 7, mad=40)).row
+    result = slice_op(row, Op(ref.ARRIVE, 7, 95, 3, eliciting=True))
+    assert result.event == ref.Event(ref.ARM, 7, 3, 40)
+    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 95, 3, eliciting=True), default_mad=12,
+                      error="double")
+    assert result.event == ref.Event(ref.ARM, 7, 3, 12)
+
+
+def test_duplicate_ignored_and_non_eliciting_give_no_event():
+    row = sent_row()
+    for pn in (100, 105, 110):
+        result = slice_op(row, Op(ref.ARRIVE, 7, pn, 1, eliciting=True))
+        assert result.event is None and result.row == row
+    for pn in (95, 113):
+        result = slice_op(row, Op(ref.ARRIVE, 7, pn, 1, eliciting=False))
+        assert result.event is None and result.row.state == ref.IDLE
+        assert pn in result.row.packets()
+
+    far, _ = arrive_all([100000])
+    result = slice_op(far, Op(ref.ARRIVE, 7, 3, 1, eliciting=True))
+    assert result.drop and result.event is None and result.row == far
+    full = five_ranges()
+    result = slice_op(full, Op(ref.ARRIVE, 7, 90, 1, eliciting=True))
+    assert result.drop and result.event is None and result.row == full
+
+
+def test_pending_row_gives_immediate_without_arm():
+    row = sent_row()
+    result = slice_op(row, Op(ref.ARRIVE, 7, 111, 1000, eliciting=True))
+    assert result.event.kind == ref.ARM
+    for pn in (95, 113):
+        pending = slice_op(result.row, Op(ref.ARRIVE, 7, pn, 2000, eliciting=True))
+        assert pending.event == ref.Event(ref.IMMEDIATE, 7)
+        assert pending.row.state == ref.SENT
+
+    result = slice_op(row, Op(ref.ARRIVE, 7, 95, 1000, eliciting=True))
+    assert result.event.kind == ref.ARM_NOW
+    result = slice_op(result.row, Op(ref.ARRIVE, 7, 111, 2000, eliciting=True))
+    assert result.event == ref.Event(ref.IMMEDIATE, 7)
+    result = slice_op(result.row, Op(ref.ARRIVE, 7, 90, 3000, eliciting=True))
+    assert result.event is None and result.row.state == ref.SENT
+
+
+def test_fold_gives_no_event_below_largest():
+    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 95, 1, eliciting=True, fold=True))
+    assert result.event is None and result.row.state == ref.IDLE
+    assert ref.unpack(result.snapshot).packets() == set(range(100, 111)) | {95}
+
+
+def test_check_result_encoding():
+    row = sent_row()
+    idle = slice_op(row, Op(ref.CHECK, 7)).event
+    assert (idle.kind, idle.arrival, idle.mad, idle.pending) == (2, 0, 0, False)
+    pending = slice_op(row, Op(ref.ARRIVE, 7, 113, 1, eliciting=True)).row
+    sent = slice_op(pending, Op(ref.ARRIVE, 7, 112, 1, eliciting=True)).row
+    for checked in (pending, sent):
+        result = slice_op(checked, Op(ref.CHECK, 7))
+        assert (result.event.kind, result.event.arrival, result.event.mad) == (2, 0, 1)
+        assert result.event.pending and result.row == checked
+    immediate = slice_op(pending, Op(ref.ARRIVE, 7, 112, 1, eliciting=True)).event
+    assert (immediate.kind, immediate.arrival, immediate.mad, immediate.pending) == (1, 0, 0, False)
+    assert (ref.ARM, ref.IMMEDIATE, ref.CHECK_RESULT, ref.ARM_NOW) == (0, 1, 2, 3)
+
+
+@pytest.mark.parametrize("seed", range(10))
+def test_random_arrivals_follow_the_rfc_rule(seed):
+    generator = random.Random(seed)
+    row = empty_row(25)
+    received = set()
+    owed = False
+    for step in range(600):
+        if generator.random() < 0.1:
+            row = slice_op(row, Op(ref.READOUT, 0)).row
+            owed = False
+            continue
+        pn = 1000 + generator.randrange(0, 60)
+        eliciting = generator.random() < 0.8
+        result = slice_op(row, Op(ref.ARRIVE, 0, pn, step, eliciting))
+        changed = pn not in row.packets() and not result.drop
+
+        expected = None
+        if changed and eliciting:
+            reordered = any(older > pn for older in received)
+            gap = bool(received) and pn > max(received) + 1
+            if row.state == ref.IDLE:
+                expected = ref.ARM_NOW if reordered or gap else ref.ARM
+            elif row.state == ref.PENDING:
+                expected = ref.IMMEDIATE
+        assert (result.event.kind if result.event else None) == expected
+        if expected in (ref.ARM, ref.ARM_NOW):
+            assert not owed
+            owed = True
+
+        if not result.drop:
+            received.add(pn)
+        row = result.row
+
+
 # TIMER ENTRY
 
 def test_timer_expiry():
@@ -237,10 +380,14 @@ def test_timer_expiry():
 def test_timer_writes():
     entry = ref.timer_write(0, ref.Event(ref.ARM, 0, 500, 3))
     assert ref.timer_fields(entry)["armed"] == 1
-    entry = ref.timer_write(entry, ref.Event(ref.CHECK_PENDING, 0))
+    entry = ref.timer_write(entry, ref.Event(ref.CHECK_RESULT, 0, 0, 1))
     assert not ref.timer_needs_check(entry, 10 ** 6)
+    assert ref.timer_fields(entry)["notified"] == 1 and ref.timer_fields(entry)["arrival"] == 500
     assert ref.timer_write(entry, ref.Event(ref.IMMEDIATE, 0)) == entry
-    assert ref.timer_write(entry, ref.Event(ref.CHECK_IDLE, 0)) == 0
+    assert ref.timer_write(entry, ref.Event(ref.CHECK_RESULT, 0, 0, 0)) == 0
+    now = ref.timer_write(entry, ref.Event(ref.ARM_NOW, 0, 700, 4))
+    assert now == ref.timer_word(1, 0, 700, 4)
+    assert ref.timer_needs_check(now, 4700) and not ref.timer_needs_check(now, 4699)
 
 
 def test_timer_parity_error_checks():
@@ -347,3 +494,79 @@ def test_engine_due_and_frames():
     engine.sweep(10 ** 6)
     assert engine.due == [9]
     assert engine.request(12, 0) == [(0, 0, True)]
+
+
+def engine_with_sent_row(conn=9, mad=25):
+    engine = ref.Engine(exponent=0)
+    engine.init(conn, mad=mad)
+    for pn in range(100, 111):
+        engine.arrive(conn, pn, 0)
+    engine.request(conn, 0)
+    engine.sweep(10 ** 6)
+    engine.due.clear()
+    assert engine.timer[conn] == 0
+    return engine
+
+
+def fill_due(engine, count=16):
+    for conn in range(100, 100 + count):
+        engine.arrive(conn, 1, 0)
+        engine.arrive(conn, 2, 0)
+    assert len(engine.due) == count
+
+
+def drain(engine, now_us):
+    while engine.due:
+        engine.request(engine.take_notice(), now_us)
+
+
+def test_engine_arm_now_raises_notice_at_once():
+    engine = engine_with_sent_row()
+    engine.arrive(9, 95, 1000)
+    assert engine.due == [9]
+    assert ref.timer_fields(engine.timer[9]) == dict(armed=1, notified=0, arrival=1000, mad=25,
+                                                     parity_ok=True)
+    engine.take_notice()
+    engine.sweep(1000 + 24999)
+    assert engine.due == []
+    engine.sweep(1000 + 25000)
+    assert engine.due == [9]
+
+
+def test_engine_dropped_arm_now_waits_for_deadline():
+    engine = engine_with_sent_row()
+    fill_due(engine)
+    engine.arrive(9, 113, 1000)
+    assert engine.dropped == [9] and 9 not in engine.due
+    drain(engine, 2000)
+    engine.sweep(1000 + 24999)
+    assert engine.due == []
+    engine.sweep(1000 + 25000)
+    assert engine.due == [9]
+
+
+def test_engine_pending_row_keeps_first_deadline():
+    engine = engine_with_sent_row()
+    engine.arrive(9, 111, 0)
+    assert engine.due == []
+    fill_due(engine)
+    engine.arrive(9, 113, 20000)
+    assert engine.dropped == [9]
+    assert ref.timer_fields(engine.timer[9])["arrival"] == 0
+    drain(engine, 21000)
+    engine.sweep(25000)
+    assert engine.due == [9]
+    frame = engine.request(9, 25000)
+    assert ref.decode_ack_frame(frame[0][0].to_bytes(32, "big")[:frame[0][1]]) == \
+        set(range(100, 112)) | {113}
+
+
+def test_engine_sweep_pauses_without_room():
+    engine = ref.Engine(exponent=0)
+    engine.arrive(9, 40, 0)
+    fill_due(engine, 15)
+    engine.sweep(10 ** 6)
+    assert 9 not in engine.due
+    engine.take_notice()
+    engine.sweep(10 ** 6)
+    assert engine.due[-1] == 9
