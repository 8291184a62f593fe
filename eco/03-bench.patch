diff --git a/tb/ack_ref_pkg.sv b/tb/ack_ref_pkg.sv
index aeb6248..5ed7db0 100644
--- a/tb/ack_ref_pkg.sv
+++ b/tb/ack_ref_pkg.sv
@@ -13,10 +13,10 @@ package ack_ref_pkg;
   localparam logic [1:0] OP_INIT    = 2'd2;
   localparam logic [1:0] OP_CHECK   = 2'd3;
 
-  localparam logic [1:0] EV_ARM           = 2'd0;
-  localparam logic [1:0] EV_IMMEDIATE     = 2'd1;
-  localparam logic [1:0] EV_CHECK_PENDING = 2'd2;
-  localparam logic [1:0] EV_CHECK_IDLE    = 2'd3;
+  localparam logic [1:0] EV_ARM       = 2'd0;
+  localparam logic [1:0] EV_IMMEDIATE = 2'd1;
+  localparam logic [1:0] EV_CHECK     = 2'd2;    // ev_mad[0] set when pending
+  localparam logic [1:0] EV_ARM_NOW   = 2'd3;
 
   localparam logic [1:0] ST_IDLE    = 2'd0;
   localparam logic [1:0] ST_PENDING = 2'd1;
@@ -62,8 +62,8 @@ package ack_ref_pkg;
     logic         ev_valid;
     logic [1:0]   ev_kind;
     logic [8:0]   ev_row;
-    logic [23:0]  ev_time;       // ARM only, else 0
-    logic [11:0]  ev_mad;        // ARM only, else 0
+    logic [23:0]  ev_time;       // ARM and ARM_NOW, else 0
+    logic [11:0]  ev_mad;        // ARM and ARM_NOW, the pending flag of CHECK, else 0
     logic         cnt_single;
     logic         cnt_double;
     logic         cnt_drop;
@@ -302,6 +302,12 @@ package ack_ref_pkg;
     return out;
   endfunction
 
+  // An arrival that arms an idle row asks for its ACK at once unless it is the row's first or
+  // lies one above L (RFC 9000, section 13.2.1).
+  function automatic bit in_order(row_t row, logic [61:0] pn);
+    return row.count == 0 || longint'({2'b0, pn}) - longint'({2'b0, row.largest}) == 1;
+  endfunction
+
   function automatic slice_step_t slice_op(row_t row, op_t op, int ranges, logic [1:0] fault,
                                           logic [11:0] default_mad);
     slice_step_t step;
@@ -325,7 +331,7 @@ package ack_ref_pkg;
         if (changed && op.eliciting && row.state == ST_IDLE) begin
           step.row.state      = ST_PENDING;
           step.out.ev_valid   = 1'b1;
-          step.out.ev_kind    = EV_ARM;
+          step.out.ev_kind    = in_order(row, op.pn) ? EV_ARM : EV_ARM_NOW;
           step.out.ev_time    = op.arrival;
           step.out.ev_mad     = row.mad;
         end else if (changed && op.eliciting && row.state == ST_PENDING) begin
@@ -350,7 +356,8 @@ package ack_ref_pkg;
       end
       default: begin
         step.out.ev_valid = 1'b1;
-        step.out.ev_kind  = (row.state == ST_IDLE) ? EV_CHECK_IDLE : EV_CHECK_PENDING;
+        step.out.ev_kind  = EV_CHECK;
+        step.out.ev_mad   = {11'd0, row.state != ST_IDLE};
       end
     endcase
     return step;
@@ -367,10 +374,9 @@ package ack_ref_pkg;
   function automatic logic [38:0] timer_write(logic [38:0] entry, logic [1:0] ev_kind,
                                               logic [23:0] ev_time, logic [11:0] ev_mad);
     case (ev_kind)
-      EV_ARM:           return timer_word(1'b1, 1'b0, ev_time, ev_mad);
-      EV_CHECK_PENDING: return timer_word(1'b1, 1'b1, entry[25:2], entry[37:26]);
-      EV_CHECK_IDLE:    return '0;
-      default:          return entry;
+      EV_ARM, EV_ARM_NOW: return timer_word(1'b1, 1'b0, ev_time, ev_mad);
+      EV_CHECK:           return ev_mad[0] ? timer_word(1'b1, 1'b1, entry[25:2], entry[37:26]) : '0;
+      default:            return entry;
     endcase
   endfunction
 
diff --git a/tb/ack_slice_tb.sv b/tb/ack_slice_tb.sv
index 12b3311..7478e3c 100644
--- a/tb/ack_slice_tb.sv
+++ b/tb/ack_slice_tb.sv
@@ -201,8 +201,8 @@ module ack_slice_tb;
       if (ev_kind !== want.ev_kind || ev_row !== want.ev_row)
         mismatch($sformatf("event %0d row %0d, expected %0d row %0d%s", ev_kind, ev_row,
                            want.ev_kind, want.ev_row, context_text));
-      else if (want.ev_kind == EV_ARM && (ev_time !== want.ev_time || ev_mad !== want.ev_mad))
-        mismatch($sformatf("ARM time %h mad %0d, expected %h %0d%s", ev_time, ev_mad,
+      else if (ev_time !== want.ev_time || ev_mad !== want.ev_mad)
+        mismatch($sformatf("event %0d time %h mad %0d, expected %h %0d%s", ev_kind, ev_time, ev_mad,
                            want.ev_time, want.ev_mad, context_text));
     end
 
@@ -834,6 +834,177 @@ module ack_slice_tb;
     drain();
   endtask
 
+  // RUN: IMMEDIATE
+  // Most cases arrive at a row that holds [BASE, BASE + 10] and whose frame was already read,
+  // so that the row is idle. The scoreboard checks the slice against the reference, and each
+  // case also names the event it needs, so that a wrong rule in the reference shows too.
+  localparam logic [61:0] BASE = 62'd100000;
+
+  int cases_checked = 0;
+
+  task automatic check_case(bit valid, logic [1:0] kind, string name);
+    cases_checked++;
+    if (pending.size() == 0)
+      fail_now({"no op recorded for case ", name});
+    else if (pending[$].out.ev_valid !== valid || (valid && pending[$].out.ev_kind !== kind))
+      mismatch($sformatf("case %s: reference gives event %b kind %0d, the case needs %b kind %0d",
+                         name, pending[$].out.ev_valid, pending[$].out.ev_kind, valid, kind));
+  endtask
+
+  task automatic expect_event(op_t op, logic [1:0] kind, string name);
+    issue(op);
+    check_case(1'b1, kind, name);
+  endtask
+
+  task automatic expect_none(op_t op, string name);
+    issue(op);
+    check_case(1'b0, EV_ARM, name);
+  endtask
+
+  task automatic arrive_run(int row, logic [61:0] first, logic [61:0] last, bit eliciting = 1'b1);
+    for (longint pn = longint'({2'b0, first}); pn <= longint'({2'b0, last}); pn++)
+      issue(make_arrive(row, pn[61:0], 1'b0, eliciting));
+  endtask
+
+  task automatic sent_row(int row, logic [61:0] first = BASE, logic [61:0] last = BASE + 10);
+    op_t init;
+    init = make_op(OP_INIT, row);
+    init.mad = 12'(20 + row);
+    issue(init);
+    arrive_run(row, first, last);
+    issue(make_op(OP_READOUT, row));
+  endtask
+
+  // Ops to other rows of the bank, which put the row's newest copy into S5 or a hold register.
+  task automatic other_rows(int row, int count);
+    for (int index = 1; index <= count; index++)
+      issue(make_op(OP_READOUT, row ^ (index << 2)));
+  endtask
+
+  task automatic run_immediate();
+    int row;
+    row = 0;
+
+    // BELOW L AND PAST A GAP
+    sent_row(row);
+    expect_event(make_arrive(row, BASE - 5), EV_ARM_NOW, "insert below L");
+    sent_row(++row);
+    expect_event(make_arrive(row, BASE + 13), EV_ARM_NOW, "new gap above L + 1");
+    sent_row(++row);
+    expect_event(make_arrive(row, BASE + 12), EV_ARM_NOW, "L + 2");
+    sent_row(++row);
+    expect_event(make_arrive(row, BASE + 70000), EV_ARM_NOW, "every range ages out");
+    sent_row(++row);
+    expect_event(make_arrive(row, BASE - 1), EV_ARM_NOW, "range 0 grows down");
+    sent_row(++row, BASE - 20, BASE - 15);
+    arrive_run(row, BASE, BASE + 10);
+    issue(make_op(OP_READOUT, row));
+    expect_event(make_arrive(row, BASE - 14), EV_ARM_NOW, "older range grows up");
+    issue(make_op(OP_READOUT, row));
+    arrive_run(row, BASE - 13, BASE - 2, 1'b0);
+    expect_event(make_arrive(row, BASE - 1), EV_ARM_NOW, "two ranges join");
+
+    // AS IN 1.0
+    sent_row(++row);
+    expect_event(make_arrive(row, BASE + 11), EV_ARM, "in order, L + 1");
+    sent_row(++row);
+    expect_none(make_arrive(row, BASE + 5), "duplicate inside range 0");
+    expect_none(make_arrive(row, BASE + 10), "duplicate of L");
+    expect_none(make_arrive(row, BASE + 10 - 65536), "ignored, 65536 below L");
+    expect_none(make_arrive(row, BASE - 5, 1'b0, 1'b0), "non-eliciting below L");
+    expect_none(make_arrive(row, BASE + 13, 1'b0, 1'b0), "non-eliciting past a gap");
+    expect_event(make_arrive(row, BASE + 14), EV_ARM, "in order behind a non-eliciting L");
+    sent_row(++row);
+    expect_none(make_arrive(row, BASE - 5, 1'b1), "folded with its READOUT");
+    expect_event(make_arrive(row, BASE - 6), EV_ARM_NOW, "below L after a folded READOUT");
+
+    // FIVE RANGES IN USE
+    sent_row(++row, BASE, BASE);
+    for (int index = 1; index < MAX_RANGES; index++)
+      issue(make_arrive(row, BASE + 3 * index, 1'b0, 1'b0));
+    issue(make_op(OP_READOUT, row));
+    expect_none(make_arrive(row, BASE - 2), "ignored below the oldest of five");
+    expect_event(make_arrive(row, BASE + 2), EV_ARM_NOW, "insert, the oldest falls off");
+
+    // EMPTY ROWS AND PACKET-NUMBER LIMITS
+    issue(make_op(OP_INIT, ++row));
+    expect_event(make_arrive(row, BASE + 500), EV_ARM, "first arrival of an empty row");
+    issue(make_op(OP_INIT, ++row));
+    expect_event(make_arrive(row, PN_MAX), EV_ARM, "first arrival at 2^62 - 1");
+    sent_row(++row, PN_MAX - 10, PN_MAX - 1);
+    expect_event(make_arrive(row, PN_MAX), EV_ARM, "2^62 - 1 in order");
+    sent_row(++row, PN_MAX - 10, PN_MAX);
+    expect_event(make_arrive(row, PN_MAX - 20), EV_ARM_NOW, "below L at 2^62 - 1");
+    expect_none(make_arrive(row, 62'd0), "0 behind L at 2^62 - 1");
+    sent_row(++row, 62'd0, 62'd0);
+    expect_event(make_arrive(row, PN_MAX), EV_ARM_NOW, "2^62 - 1 after 0");
+    sent_row(++row, 62'd0, 62'd0);
+    expect_event(make_arrive(row, 62'd1), EV_ARM, "1 after 0");
+
+    // FROM PENDING AND IMMEDIATE SENT
+    sent_row(++row);
+    expect_event(make_arrive(row, BASE + 11), EV_ARM, "arms in order");
+    expect_event(make_arrive(row, BASE - 5), EV_IMMEDIATE, "below L on a pending row");
+    expect_none(make_arrive(row, BASE + 20), "past a gap, immediate sent");
+    expect_event(make_op(OP_CHECK, row), EV_CHECK, "CHECK of a sent row");
+    sent_row(++row);
+    expect_event(make_arrive(row, BASE + 13), EV_ARM_NOW, "arms past a gap");
+    expect_event(make_arrive(row, BASE + 15), EV_IMMEDIATE, "past a gap on a pending row");
+    expect_event(make_op(OP_CHECK, row), EV_CHECK, "CHECK of a sent row");
+    issue(make_op(OP_READOUT, row));
+    expect_event(make_op(OP_CHECK, row), EV_CHECK, "CHECK of an idle row");
+    drain();
+
+    // BACK TO BACK AND CLOSE BEHIND
+    // The op ahead leaves the row idle with a new L, so the case must be judged against that L
+    // and not against the copy from before it, with 0 to 3 ops to other rows in between.
+    for (int between = 0; between < 4; between++) begin
+      sent_row(++row);
+      issue(make_arrive(row, BASE + 11, 1'b0, 1'b0));
+      other_rows(row, between);
+      expect_event(make_arrive(row, BASE + 12), EV_ARM, $sformatf("L + 1 of a new L, %0d between", between));
+
+      sent_row(++row);
+      issue(make_arrive(row, BASE + 14, 1'b0, 1'b0));
+      other_rows(row, between);
+      expect_event(make_arrive(row, BASE + 15), EV_ARM, $sformatf("L + 1 past a gap, %0d between", between));
+
+      sent_row(++row);
+      issue(make_arrive(row, BASE + 11, 1'b0, 1'b0));
+      other_rows(row, between);
+      expect_event(make_arrive(row, BASE + 13), EV_ARM_NOW, $sformatf("L + 2 of a new L, %0d between", between));
+
+      sent_row(++row);
+      issue(make_arrive(row, BASE + 11, 1'b1, 1'b1));
+      other_rows(row, between);
+      expect_event(make_arrive(row, BASE + 12), EV_ARM, $sformatf("L + 1 after a fold, %0d between", between));
+
+      sent_row(++row);
+      issue(make_arrive(row, BASE + 11, 1'b1, 1'b1));
+      other_rows(row, between);
+      expect_none(make_arrive(row, BASE + 9 - 2 * between),
+                   $sformatf("duplicate after a fold, %0d between", between));
+      expect_event(make_arrive(row, BASE - 1), EV_ARM_NOW, $sformatf("below L after a fold, %0d between", between));
+
+      issue(make_op(OP_INIT, ++row));
+      issue(make_arrive(row, BASE, 1'b0, 1'b0));
+      other_rows(row, between);
+      expect_event(make_arrive(row, BASE - 3), EV_ARM_NOW, $sformatf("below the first arrival, %0d between", between));
+    end
+
+    // One connection at one arrival a cycle, reordered: an arm at once, then an IMMEDIATE
+    sent_row(++row);
+    expect_event(make_arrive(row, BASE - 5), EV_ARM_NOW, "burst, below L");
+    expect_event(make_arrive(row, BASE + 13), EV_IMMEDIATE, "burst, past a gap");
+    expect_none(make_arrive(row, BASE + 11), "burst, into the gap");
+    expect_none(make_arrive(row, BASE - 4), "burst, grows down");
+    expect_none(make_arrive(row, BASE + 14, 1'b1), "burst, folded");
+    expect_event(make_arrive(row, BASE + 12), EV_ARM_NOW, "burst, closes the gap after the fold");
+    expect_event(make_arrive(row, BASE + 16), EV_IMMEDIATE, "burst, past a gap again");
+    drain();
+    $display("immediate: %0d cases on %0d rows", cases_checked, row + 1);
+  endtask
+
   // RUN: ERRORS
   task automatic error_case(int row, int kind, bit double, bit split);
     for (int index = 0; index < 3; index++)
@@ -977,6 +1148,7 @@ module ack_slice_tb;
       "loop":    run_loop();
       "hazards": run_hazards();
       "random":  run_random();
+      "immediate": run_immediate();
       "errors":  run_errors();
       "mbist":   run_mbist_test();
       default:   fail_now({"unknown test ", test_name});
diff --git a/tb/beccles_ack_tb.sv b/tb/beccles_ack_tb.sv
index 316523f..7a32fa7 100644
--- a/tb/beccles_ack_tb.sv
+++ b/tb/beccles_ack_tb.sv
@@ -15,6 +15,8 @@ module beccles_ack_tb;
   localparam int  NOTICE_LIMIT    = 16500;    // deadline to notice with due_ready high
   localparam int  IDLE_PASS       = 2048;     // sweep pass with the timer port idle
   localparam int  IDLE_SLACK      = 64;       // sweep read to notice
+  localparam int  DUE_ENTRIES     = 16;       // due FIFO
+  localparam int  AT_ONCE         = 12;       // arrival taken to its notice, 11 unless the sweep has the port
   localparam int  RESET_TRIALS    = 28;       // core resets stepped through a register read
   localparam int  RACE_CYCLES     = 8;
   localparam int  QUIET_CYCLES    = 1024;
@@ -240,6 +242,7 @@ module beccles_ack_tb;
     byte         event_kind;      // from the last replay
     logic [11:0] arm_mad;
     bit          used;            // taken as the cause of a due notice
+    bit          used_now;        // ARM_NOW: its own notice taken
   } item_t;
 
   typedef struct packed {
@@ -421,13 +424,17 @@ module beccles_ack_tb;
     update_watch(c);
   endfunction
 
+  function automatic bit arms(byte event_kind);
+    return event_kind == byte'(EV_ARM) || event_kind == byte'(EV_ARM_NOW);
+  endfunction
+
   // The open pending period of a connection, if its last epoch-changing op is an ARM
   function automatic void update_watch(int c);
     int index;
     index = -1;
     for (int position = history[c].size() - 1; position >= 0; position--) begin
       if (history[c][position].kind != ITEM_ARRIVE) break;
-      if (history[c][position].event_kind == byte'(EV_ARM)) begin
+      if (arms(history[c][position].event_kind)) begin
         index = position;
         break;
       end
@@ -467,8 +474,8 @@ module beccles_ack_tb;
     end
   endfunction
 
-  // A CHECK_PENDING notice needs an ARM whose deadline had passed while the row was still
-  // pending, or a CHECK read before a newer ARM of the same entry.
+  // A CHECK_PENDING notice needs an arm whose deadline had passed while the row was still
+  // pending, or a CHECK read before a newer arm of the same entry.
   function automatic bit timer_cause(int c, int index, longint sample);
     item_t  item;
     longint reached;
@@ -490,20 +497,26 @@ module beccles_ack_tb;
     end
     if (ended < 0 || ended + RACE_CYCLES >= reached) return 1'b1;
     for (position = position + 1; position < history[c].size(); position++) begin
-      if (history[c][position].kind == ITEM_ARRIVE && history[c][position].event_kind == byte'(EV_ARM)) begin
+      if (history[c][position].kind == ITEM_ARRIVE && arms(history[c][position].event_kind)) begin
         return history[c][position].accepted < sample && history[c][position].accepted <= reached + NOTICE_LIMIT;
       end
     end
     return 1'b0;
   endfunction
 
+  // An ARM_NOW raises a notice of its own and arms the entry, so it can explain two.
   function automatic bit find_cause(int c, longint sample);
     for (int index = 0; index < history[c].size(); index++) begin
       item_t item;
       item = history[c][index];
-      if (item.kind != ITEM_ARRIVE || item.used || item.accepted >= sample) continue;
+      if (item.kind != ITEM_ARRIVE || item.accepted >= sample) continue;
+      if (item.event_kind == byte'(EV_ARM_NOW) && !item.used_now) begin
+        history[c][index].used_now = 1'b1;
+        return 1'b1;
+      end
+      if (item.used) continue;
       if (item.event_kind == byte'(EV_IMMEDIATE)
-          || (item.event_kind == byte'(EV_ARM) && timer_cause(c, index, sample))) begin
+          || (arms(item.event_kind) && timer_cause(c, index, sample))) begin
         history[c][index].used = 1'b1;
         return 1'b1;
       end
@@ -2120,6 +2133,233 @@ module beccles_ack_tb;
     audit(touched);
   endtask
 
+  // IMMEDIATE ACK ON REORDERING AND ON A NEW GAP
+  // Time runs at about one microsecond in 850 cycles, so a 25 ms deadline is never reached
+  // unless an arrival is given an old time on purpose.
+  function automatic longint taken_at(int c, logic [61:0] pn);
+    for (int index = history[c].size() - 1; index >= 0; index--)
+      if (history[c][index].kind == ITEM_ARRIVE && history[c][index].pn == pn) return history[c][index].accepted;
+    return -1;
+  endfunction
+
+  function automatic int notices_since(int c, longint from);
+    int count;
+    count = 0;
+    foreach (notice_time[c][index]) if (notice_time[c][index] > from) count++;
+    return count;
+  endfunction
+
+  function automatic longint notice_after(int c, longint from);
+    foreach (notice_time[c][index]) if (notice_time[c][index] > from) return notice_time[c][index];
+    return -1;
+  endfunction
+
+  // Rows that hold [first, last] and whose frames were sent, so that they are idle.
+  task automatic sent_conns(input int conns [$], input logic [61:0] first = 62'd100,
+                            input logic [61:0] last = 62'd110);
+    foreach (conns[index])
+      for (longint pn = longint'(first); pn <= longint'(last); pn++) arrive(conns[index], 62'(pn));
+    settle(16);
+    foreach (conns[index]) request(conns[index]);
+    settle(16);
+  endtask
+
+  // Since the arrival of first, conn c must get one notice for each arrival in causes, in that
+  // order, each within AT_ONCE of its arrival, and no other.
+  int worst_at_once = 0;
+
+  function automatic void expect_at_once(int c, logic [61:0] first, logic [61:0] causes [$], string name);
+    longint seen [$];
+    longint taken;
+    longint from;
+    from = taken_at(c, first);
+    if (from < 0) begin
+      fail($sformatf("%s: arrival %0d of conn %0d was not taken", name, first, c));
+      return;
+    end
+    foreach (notice_time[c][index]) if (notice_time[c][index] > from) seen.push_back(notice_time[c][index]);
+    if (seen.size() != causes.size()) begin
+      fail($sformatf("%s: conn %0d got %0d due notices from arrival %0d on, expected %0d", name, c, seen.size(),
+                     first, causes.size()));
+      return;
+    end
+    foreach (causes[index]) begin
+      taken = taken_at(c, causes[index]);
+      if (seen[index] <= taken || seen[index] - taken > AT_ONCE) begin
+        fail($sformatf("%s: conn %0d got due notice %0d %0d cycles after arrival %0d, at once is %0d", name, c,
+                       index, seen[index] - taken, causes[index], AT_ONCE));
+        return;
+      end
+      if (seen[index] - taken > worst_at_once) worst_at_once = int'(seen[index] - taken);
+    end
+  endfunction
+
+  // The notice of conn c, dropped at the full due FIFO, must come from the deadline of the arm
+  // taken at edge armed, neither before it nor later than an idle sweep pass after it.
+  function automatic void expect_deadline_notice(int c, longint armed, longint dropped, string name);
+    longint reached;
+    longint seen;
+    reached = deadline_sample(watch_deadline_us[c]);
+    seen = notice_after(c, dropped);
+    if (watch_index[c] < 0 || history[c][watch_index[c]].accepted != armed)
+      fail($sformatf("%s: conn %0d is not watched from its arm at %0d", name, c, armed));
+    else if (reached < 0 || seen < 0)
+      fail($sformatf("%s: conn %0d got no due notice by the deadline (reached at %0d) of its arm at %0d",
+                     name, c, reached, armed));
+    else if (seen < reached)
+      fail($sformatf("%s: conn %0d got a notice at %0d, before its deadline at %0d, so the notice was not dropped",
+                     name, c, seen, reached));
+    else if (seen - reached > IDLE_PASS + IDLE_SLACK)
+      fail($sformatf("%s: conn %0d got its notice %0d cycles after the deadline of its arm at %0d",
+                     name, c, seen - reached, armed));
+    else
+      $display("immediate: %s, notice %0d cycles after the deadline", name, seen - reached);
+  endfunction
+
+  task automatic test_immediate();
+    int     sent [$];
+    int     phases [$];
+    int     fillers [$];
+    int     bursts [$];
+    int     touched [$];
+    int     far;
+    int     armed_conn;
+    int     pending_conn;
+    int     dropped_conn;
+    int     filled;
+    longint start;
+    longint armed;
+    longint dropped;
+    longint burst_start;
+
+    // ONE CASE AT A TIME
+    for (int index = 0; index < 8; index++) sent.push_back(conn_of(index % 4, 10 + index));
+    far = conn_of(0, 30);
+    pending_conn = conn_of(1, 30);
+    sent_conns(sent);
+    sent_conns('{far}, 62'd70100, 62'd70110);
+    arrive(pending_conn, 62'd100);
+    settle(16);
+    start = cycle;
+    arrive(sent[0], 62'd95, 1'b1, 64);
+    arrive(sent[1], 62'd113, 1'b1, 64);
+    arrive(sent[2], 62'd111, 1'b1, 64);
+    arrive(sent[3], 62'd105, 1'b1, 64);
+    arrive(sent[4], 62'd110, 1'b1, 64);
+    arrive(sent[5], 62'd95, 1'b0, 64);
+    arrive(sent[6], 62'd113, 1'b0, 64);
+    arrive(sent[7], 62'd99, 1'b1, 64);
+    arrive(far, 62'd70110 - 62'd65536, 1'b1, 64);
+    arrive(pending_conn, 62'd102, 1'b1, 64);
+    settle(256);
+    expect_at_once(sent[0], 62'd95, '{62'd95}, "reordered below L");
+    expect_at_once(sent[1], 62'd113, '{62'd113}, "past a gap above L + 1");
+    expect_at_once(sent[2], 62'd111, '{}, "in order");
+    expect_at_once(sent[3], 62'd105, '{}, "duplicate");
+    expect_at_once(sent[4], 62'd110, '{}, "duplicate of L");
+    expect_at_once(sent[5], 62'd95, '{}, "non-eliciting below L");
+    expect_at_once(sent[6], 62'd113, '{}, "non-eliciting past a gap");
+    expect_at_once(sent[7], 62'd99, '{62'd99}, "range 0 grown down");
+    expect_at_once(far, 62'd70110 - 62'd65536, '{}, "ignored");
+    expect_at_once(pending_conn, 62'd102, '{62'd102}, "IMMEDIATE on a pending row");
+    foreach (sent[index]) touched.push_back(sent[index]);
+    touched.push_back(far);
+    touched.push_back(pending_conn);
+
+    // Every phase of the sweep's guaranteed port slot, which an ARM_NOW write must wait out
+    for (int index = 0; index < 16; index++) phases.push_back(conn_of(index % 4, 20 + index / 4));
+    sent_conns(phases);
+    foreach (phases[index]) arrive(phases[index], 62'd95 - 62'(index), 1'b1, 33 + index);
+    settle(64);
+    foreach (phases[index]) begin
+      expect_at_once(phases[index], 62'd95 - 62'(index), '{62'd95 - 62'(index)}, $sformatf("phase %0d", index % 8));
+      touched.push_back(phases[index]);
+    end
+
+    // BACK TO BACK TO ONE CONNECTION
+    for (int slice = 0; slice < 4; slice++) bursts.push_back(conn_of(slice, 40));
+    sent_conns(bursts);
+    arrive(bursts[0], 62'd95);
+    arrive(bursts[0], 62'd113);
+    arrive(bursts[0], 62'd111);
+    arrive(bursts[0], 62'd96);
+    arrive(bursts[1], 62'd111, 1'b1, 64);
+    arrive(bursts[1], 62'd113);
+    arrive(bursts[2], 62'd113, 1'b1, 64);
+    arrive(bursts[2], 62'd111);
+    arrive(bursts[3], 62'd111, 1'b1, 64);
+    arrive(bursts[3], 62'd112);
+    arrive(bursts[3], 62'd114);
+    settle(256);
+    burst_start = taken_at(bursts[0], 62'd95);
+    if (taken_at(bursts[0], 62'd96) - burst_start != 3)
+      fail($sformatf("four arrivals to conn %0d were taken in %0d cycles", bursts[0],
+                     taken_at(bursts[0], 62'd96) - burst_start + 1));
+    expect_at_once(bursts[0], 62'd95, '{62'd95, 62'd113}, "below L, then past a gap");
+    expect_at_once(bursts[1], 62'd111, '{62'd113}, "in order, then past a gap");
+    expect_at_once(bursts[2], 62'd113, '{62'd113, 62'd111}, "past a gap, then into it");
+    expect_at_once(bursts[3], 62'd111, '{62'd112}, "in order twice, then past a gap");
+    foreach (bursts[index]) touched.push_back(bursts[index]);
+
+    // ONE ARRIVAL A CYCLE OVER THE SLICES
+    // Every slice arms at once in the same few cycles, so the four writes share the timer port.
+    bursts.delete();
+    for (int slice = 0; slice < 4; slice++) bursts.push_back(conn_of(slice, 41));
+    sent_conns(bursts);
+    foreach (bursts[index]) arrive(bursts[index], 62'd90 + 62'(index));
+    foreach (bursts[index]) arrive(bursts[index], 62'd120 + 62'(index));
+    settle(256);
+    foreach (bursts[index]) begin
+      expect_at_once(bursts[index], 62'd90 + 62'(index), '{62'd90 + 62'(index), 62'd120 + 62'(index)},
+                     $sformatf("slice %0d of four, below L, then past a gap", index));
+      touched.push_back(bursts[index]);
+    end
+    $display("immediate: every notice at most %0d cycles after its arrival", worst_at_once);
+
+    // DROPPED AT A FULL DUE FIFO
+    // With due_ready low, 24 rows arm at once, and the first 16 fill the FIFO. Then one
+    // row arms at once and a pending row takes a second ack-eliciting arrival, and both
+    // notices are dropped. Their deadlines are 3 and 4 us away, and the second arrival's own
+    // deadline would be 25 ms away, so a notice near 4 us shows that the IMMEDIATE left the
+    // first deadline in place.
+    for (int index = 0; index < 24; index++) fillers.push_back(conn_of(index % 4, 50 + index));
+    dropped_conn = conn_of(1, 80);
+    armed_conn = conn_of(2, 80);
+    sent_conns(fillers);
+    sent_conns('{dropped_conn, armed_conn});
+    arrive(armed_conn, 62'd111, 1'b1, 0, 25000 - 4);
+    settle(16);
+    armed = taken_at(armed_conn, 62'd111);
+    due_dip_percent = 100;
+    cycles(4);
+    start = cycle;
+    foreach (fillers[index]) arrive(fillers[index], 62'd113);
+    settle(64);
+    arrive(dropped_conn, 62'd95, 1'b1, 0, 25000 - 3);
+    arrive(armed_conn, 62'd113, 1'b1, 1, 1);
+    settle(64);
+    dropped = taken_at(dropped_conn, 62'd95);
+    due_dip_percent = 0;
+    cycles(64);
+    filled = 0;
+    foreach (fillers[index]) filled += notices_since(fillers[index], start);
+    if (filled != DUE_ENTRIES)
+      fail($sformatf("%0d rows armed at once with due_ready low gave %0d notices, the due FIFO holds %0d",
+                     fillers.size(), filled, DUE_ENTRIES));
+    if (notices_since(fillers[0], start) != 1)
+      fail($sformatf("the first row to arm with due_ready low (conn %0d) got %0d notices", fillers[0],
+                     notices_since(fillers[0], start)));
+    while ((notice_after(dropped_conn, dropped) < 0 || notice_after(armed_conn, dropped) < 0)
+           && cycle - start < 8000) @(posedge clk);
+    expect_deadline_notice(dropped_conn, dropped, dropped, "ARM_NOW dropped at a full due FIFO");
+    expect_deadline_notice(armed_conn, armed, dropped, "IMMEDIATE dropped on a pending row");
+    touched.push_back(dropped_conn);
+    touched.push_back(armed_conn);
+    foreach (fillers[index]) touched.push_back(fillers[index]);
+    audit(touched);
+    check_counters();
+  endtask
+
   // INIT
   task automatic test_init();
     int background [$];
@@ -3036,6 +3276,7 @@ module beccles_ack_tb;
       "frames":    begin cycle_limit = 40000;  test_frames();    end
       "latency":   begin cycle_limit = 20000;  test_latency();   end
       "timer":     begin cycle_limit = 90000;  test_timer();     end
+      "immediate": begin cycle_limit = 40000;  test_immediate(); end
       "init":      begin cycle_limit = 40000;  test_init();      end
       "errors":    begin cycle_limit = 100000; test_errors();    end
       "resets":    begin cycle_limit = 120000; test_resets();    end
