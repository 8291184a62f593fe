diff --git a/rtl/slice/slice_merge.sv b/rtl/slice/slice_merge.sv
index 15448de..c60709d 100644
--- a/rtl/slice/slice_merge.sv
+++ b/rtl/slice/slice_merge.sv
@@ -60,8 +60,8 @@ module slice_merge #(
 
   localparam logic [1:0] EV_ARM = 2'd0;
   localparam logic [1:0] EV_IMMEDIATE = 2'd1;
-  localparam logic [1:0] EV_CHECK_PENDING = 2'd2;
-  localparam logic [1:0] EV_CHECK_IDLE = 2'd3;
+  localparam logic [1:0] EV_CHECK = 2'd2;           // event_mad[0] set when pending
+  localparam logic [1:0] EV_ARM_NOW = 2'd3;
 
   localparam logic [2:0] FULL = 3'(RANGES);
 
@@ -363,17 +363,25 @@ module slice_merge #(
   end
 
   logic armed;
+  logic arm_now;
+  logic check_pending;
 
+  // An arrival below L or past a gap asks for its ACK at once (RFC 9000, 13.2.1). CHECK results
+  // share one kind, so that the slice keeps its pins.
   assign armed = arrive & ~op_fold & acked & (state == IDLE);
+  assign arm_now = armed & ~sel_first & ~sel_step;
+  assign check_pending = (op_kind == CHECK) & (state != IDLE);
   assign event_valid = (op_kind == CHECK) | (arrive & ~op_fold & acked & (state != SENT));
-  assign event_mad = armed ? delay : 12'd0;
+  assign event_mad = armed ? delay : {11'd0, check_pending};
   assign event_time = armed ? op_time : 24'd0;
 
   always_comb begin
     if (op_kind == CHECK) begin
-      event_kind = (state == IDLE) ? EV_CHECK_IDLE : EV_CHECK_PENDING;
+      event_kind = EV_CHECK;
+    end else if (state != IDLE) begin
+      event_kind = EV_IMMEDIATE;
     end else begin
-      event_kind = (state == IDLE) ? EV_ARM : EV_IMMEDIATE;
+      event_kind = arm_now ? EV_ARM_NOW : EV_ARM;
     end
   end
 
diff --git a/rtl/top/ack_timer.sv b/rtl/top/ack_timer.sv
index aae674a..c896542 100644
--- a/rtl/top/ack_timer.sv
+++ b/rtl/top/ack_timer.sv
@@ -38,8 +38,8 @@ module ack_timer #(
 
   localparam logic [1:0] EV_ARM           = 2'd0;
   localparam logic [1:0] EV_IMMEDIATE     = 2'd1;
-  localparam logic [1:0] EV_CHECK_PENDING = 2'd2;
-  localparam logic [1:0] EV_CHECK_IDLE    = 2'd3;
+  localparam logic [1:0] EV_CHECK         = 2'd2;  // mad[0] set when pending
+  localparam logic [1:0] EV_ARM_NOW       = 2'd3;
 
   // An op issued at edge e has its event in the event register at edge e + 6.
   localparam int EVENT_DELAY = 7;
@@ -240,14 +240,17 @@ module ack_timer #(
 
   assign sweep_first = sweep_want && (sweep_slot == 3'd0);
 
-  // A CHECK_PENDING write and an IMMEDIATE would both push a due notice, so
-  // IMMEDIATEs wait while a CHECK_PENDING is ready.
+  // A CHECK_PENDING or ARM_NOW write and an IMMEDIATE would both push a due
+  // notice, so IMMEDIATEs wait while such a write is ready.
   for (genvar s = 0; s < 4; s++) begin : g_ready
     logic immediate;
+    logic notice;
 
     assign immediate          = event_head[s].kind == EV_IMMEDIATE;
+    assign notice             = (event_head[s].kind == EV_ARM_NOW)
+                                || ((event_head[s].kind == EV_CHECK) && event_head[s].mad[0]);
     assign write_ready[s]     = running && event_head_valid[s] && !immediate && !sweep_first;
-    assign pending_ready[s]   = write_ready[s] && (event_head[s].kind == EV_CHECK_PENDING);
+    assign pending_ready[s]   = write_ready[s] && notice;
     assign immediate_ready[s] = running && event_head_valid[s] && immediate && !(|pending_ready);
   end
 
@@ -287,8 +290,9 @@ module ack_timer #(
 
   always_comb begin
     case (write_pick.kind)
-      EV_ARM:           event_word = {write_pick.parity, write_pick.mad, write_pick.time_us, 2'b01};
-      EV_CHECK_PENDING: event_word = {37'd0, 2'b11};
+      EV_ARM,
+      EV_ARM_NOW:       event_word = {write_pick.parity, write_pick.mad, write_pick.time_us, 2'b01};
+      EV_CHECK:         event_word = {37'd0, {2{write_pick.mad[0]}}};
       default:          event_word = 39'd0;
     endcase
   end
@@ -353,18 +357,22 @@ module ack_timer #(
   // DUE NOTICES
   // Every sweep read reserves a slot until its result needs no CHECK or its
   // CHECK_PENDING fills the slot. The sweep stops one slot short of full
-  // because an IMMEDIATE can claim one in the same cycle. An IMMEDIATE that
-  // finds no room is dropped, since its entry stays armed.
+  // because an IMMEDIATE or an ARM_NOW can claim one in the same cycle, never
+  // both. Either notice is dropped when it finds no room, since its entry
+  // stays armed. An ARM_NOW notice is pushed from the write path, as a
+  // CHECK_PENDING is, but claims its slot as an IMMEDIATE does.
+  logic        arm_now_push;
   logic        immediate_push;
-  logic        pending_push;
+  logic        pending_push;             // from the write path: CHECK_PENDING, or ARM_NOW with room
   logic        idle_done;
   logic        due_pop;
   logic        due_pop_q;
   logic        unused_due_full;
 
+  assign arm_now_push   = write_any && (write_pick.kind == EV_ARM_NOW) && (due_claim < CLAIM_BITS'(DUE_DEPTH));
   assign immediate_push = immediate_any && (due_claim < CLAIM_BITS'(DUE_DEPTH));
-  assign pending_push   = write_any && (write_pick.kind == EV_CHECK_PENDING);
-  assign idle_done      = write_any && (write_pick.kind == EV_CHECK_IDLE);
+  assign pending_push   = write_any && (((write_pick.kind == EV_CHECK) && write_pick.mad[0]) || arm_now_push);
+  assign idle_done      = write_any && (write_pick.kind == EV_CHECK) && !write_pick.mad[0];
   assign due_pop        = due_valid && due_ready;
 
   // A delivered notice frees its claim one cycle late, since due_ready
@@ -383,7 +391,7 @@ module ack_timer #(
     end else begin
       due_claim <= due_claim
                    + CLAIM_BITS'(sweep_read)
-                   + CLAIM_BITS'(immediate_push)
+                   + CLAIM_BITS'(immediate_push || arm_now_push)
                    - CLAIM_BITS'(due_pop_q)
                    - CLAIM_BITS'(give_back)
                    - CLAIM_BITS'(idle_done);
