// Range merge of one op against its row, the one-cycle loop of the slice (S4).
module slice_merge #(
  parameter int RANGES = 5
) (
  // OP IN S4
  input  logic [1:0]   op_kind,
  input  logic         op_fold,
  input  logic         op_eliciting,
  input  logic [61:0]  op_pn,
  input  logic [23:0]  op_time,
  input  logic [11:0]  op_mad,

  // ROW COPIES
  input  logic [246:0] copy_row,          // newest copy picked in S3
  input  logic         ahead_hit,         // op directly ahead has the same row
  input  logic [246:0] ahead_row,         // its S4 result
  input  logic         ahead_took_pn,     // its L became its own packet number

  // DIFFERENCE AGAINST THE COPY
  input  logic         copy_newer,
  input  logic         copy_equal,
  input  logic         copy_far,
  input  logic         copy_big,
  input  logic         copy_one,
  input  logic [15:0]  copy_delta,
  input  logic [15:0]  copy_offset,
  input  logic [15:0]  copy_offset_dec,
  input  logic [15:0]  copy_offset_inc,

  // DIFFERENCE AGAINST THE PACKET NUMBER AHEAD
  input  logic         ahead_newer,
  input  logic         ahead_equal,
  input  logic         ahead_far,
  input  logic         ahead_big,
  input  logic         ahead_one,
  input  logic [15:0]  ahead_delta,
  input  logic [15:0]  ahead_offset,
  input  logic [15:0]  ahead_offset_dec,
  input  logic [15:0]  ahead_offset_inc,

  // RESULT
  output logic [246:0] new_row,
  output logic         took_pn,
  output logic         snapshot,
  output logic         event_valid,
  output logic [1:0]   event_kind,
  output logic [23:0]  event_time,
  output logic [11:0]  event_mad,
  output logic         drop
);

  localparam logic [1:0] ARRIVE = 2'd0;
  localparam logic [1:0] READOUT = 2'd1;
  localparam logic [1:0] INIT = 2'd2;
  localparam logic [1:0] CHECK = 2'd3;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] SENT = 2'd2;

  localparam logic [1:0] EV_ARM = 2'd0;
  localparam logic [1:0] EV_IMMEDIATE = 2'd1;
  localparam logic [1:0] EV_CHECK = 2'd2;           // event_mad[0] set when pending
  localparam logic [1:0] EV_ARM_NOW = 2'd3;

  localparam logic [2:0] FULL = 3'(RANGES);

  // BASE ROW
  // Only these two muxes stand in front of the compares, and both selects
  // come straight from registers.
  logic [246:0] base;
  logic         use_ahead;

  assign base = ahead_hit ? ahead_row : copy_row;
  assign use_ahead = ahead_hit & ahead_took_pn;

  logic        newer;
  logic        equal;
  logic        far;
  logic        big;
  logic        one;
  logic [15:0] delta;
  logic [15:0] offset;
  logic [15:0] offset_dec;
  logic [15:0] offset_inc;

  assign newer = use_ahead ? ahead_newer : copy_newer;
  assign equal = use_ahead ? ahead_equal : copy_equal;
  assign far = use_ahead ? ahead_far : copy_far;
  assign big = use_ahead ? ahead_big : copy_big;
  assign one = use_ahead ? ahead_one : copy_one;
  assign delta = use_ahead ? ahead_delta : copy_delta;
  assign offset = use_ahead ? ahead_offset : copy_offset;
  assign offset_dec = use_ahead ? ahead_offset_dec : copy_offset_dec;
  assign offset_inc = use_ahead ? ahead_offset_inc : copy_offset_inc;

  // ROW FIELDS
  logic [61:0]             largest;
  logic [2:0]              count;
  logic [RANGES-1:0][15:0] lo;
  logic [RANGES-1:0][15:0] hi;                 // hi[0] is always zero
  logic [23:0]             arrival;
  logic [1:0]              state;
  logic [11:0]             delay;

  assign largest = base[61:0];
  assign count = base[64:62];
  assign arrival = base[232:209];
  assign delay = base[246:235];

  // A stored state of 3 reads as immediate sent.
  assign state = {base[234], base[233] & ~base[234]};

  for (genvar i = 0; i < RANGES; i++) begin : g_fields
    assign lo[i] = base[65 + 32 * i +: 16];
    if (i == 0) begin : g_first
      assign hi[i] = '0;
    end else begin : g_older
      assign hi[i] = base[49 + 32 * i +: 16];
    end
  end

  // OP DECODE
  logic arrive;
  logic empty;
  logic merging;

  assign arrive = (op_kind == ARRIVE);
  assign empty = (count == 3'd0);
  assign merging = arrive & ~empty;

  // RANGE CLASSIFICATION
  // Every range edge is compared with the offset at once. The offset's
  // decrement and increment come from S3, which leaves equalities here.
  logic [RANGES-1:0] in_use;
  logic [RANGES-1:0] past;                     // offset older than the low end
  logic [RANGES-1:0] covered;
  logic [RANGES-1:0] grow_low;                 // offset is lo + 1
  logic [RANGES-1:0] grow_high;                // offset is hi - 1
  logic [RANGES-1:0] join_next;                // offset closes the gap to the next range

  for (genvar i = 0; i < RANGES; i++) begin : g_classify
    assign in_use[i] = (count > 3'(i));
    assign past[i] = in_use[i] & (offset > lo[i]);
    assign covered[i] = in_use[i] & (offset <= lo[i]) & (offset >= hi[i]);
    assign grow_low[i] = in_use[i] & (offset_dec == lo[i]);

    if (i == 0) begin : g_first
      assign grow_high[i] = 1'b0;
    end else begin : g_older
      assign grow_high[i] = in_use[i] & (offset_inc == hi[i]);
    end

    if (i == RANGES - 1) begin : g_last
      assign join_next[i] = 1'b0;
    end else begin : g_inner
      assign join_next[i] = grow_low[i] & grow_high[i + 1];
    end
  end

  // CASE DECODE
  logic behind;
  logic adjacent;
  logic beyond;
  logic do_join;
  logic do_grow;
  logic do_insert;
  logic ignored;

  assign behind = ~newer & ~equal & ~far;
  assign adjacent = (|grow_low) | (|grow_high);
  assign beyond = (count == FULL) & past[RANGES-1];
  assign do_join = behind & ~(|covered) & (|join_next);
  assign do_grow = behind & ~(|covered) & adjacent & ~(|join_next);
  assign do_insert = behind & ~(|covered) & ~adjacent & ~beyond;
  assign ignored = (~newer & ~equal & far) | (behind & ~(|covered) & ~adjacent & beyond);

  // CANDIDATE: SHIFT FOR A NEW LARGEST
  // Offsets move up by the difference. A range whose hi passes 65535 ages
  // out, and so does every older one, since hi grows with the index.
  logic [RANGES-1:0][16:0] sum_lo;
  logic [RANGES-1:0][16:0] sum_hi;
  logic [RANGES-1:0][15:0] moved_lo;
  logic [RANGES-1:0][15:0] moved_hi;
  logic [RANGES-1:0]       kept;

  for (genvar i = 0; i < RANGES; i++) begin : g_shift
    assign sum_lo[i] = {1'b0, lo[i]} + {1'b0, delta};
    assign sum_hi[i] = {1'b0, hi[i]} + {1'b0, delta};
    assign moved_lo[i] = sum_lo[i][16] ? 16'hFFFF : sum_lo[i][15:0];
    assign moved_hi[i] = sum_hi[i][15:0];
    assign kept[i] = in_use[i] & ~big & ~sum_hi[i][16];
  end

  logic [RANGES-1:0][15:0] step_lo;            // new largest one above L
  logic [RANGES-1:0][15:0] step_hi;
  logic [RANGES-1:0][15:0] open_lo;            // new largest further above
  logic [RANGES-1:0][15:0] open_hi;

  for (genvar i = 0; i < RANGES; i++) begin : g_shift_rows
    assign step_lo[i] = kept[i] ? moved_lo[i] : 16'd0;
    assign step_hi[i] = kept[i] ? moved_hi[i] : 16'd0;

    if (i == 0) begin : g_first
      assign open_lo[i] = 16'd0;
      assign open_hi[i] = 16'd0;
    end else begin : g_older
      assign open_lo[i] = kept[i - 1] ? moved_lo[i - 1] : 16'd0;
      assign open_hi[i] = kept[i - 1] ? moved_hi[i - 1] : 16'd0;
    end
  end

  // CANDIDATE: JOIN TWO RANGES
  // Ranges past the join move down one place, and the last place is
  // cleared. Fields beyond the count are always zero.
  logic [RANGES-1:0] joined_before;
  logic [RANGES-1:0][15:0] join_lo;
  logic [RANGES-1:0][15:0] join_hi;

  for (genvar i = 0; i < RANGES; i++) begin : g_join
    if (i == 0) begin : g_first
      assign joined_before[i] = 1'b0;
    end else begin : g_older
      assign joined_before[i] = joined_before[i - 1] | join_next[i - 1];
    end

    if (i == RANGES - 1) begin : g_last
      assign join_lo[i] = joined_before[i] ? 16'd0 : lo[i];
      assign join_hi[i] = joined_before[i] ? 16'd0 : hi[i];
    end else begin : g_inner
      assign join_lo[i] = (joined_before[i] | join_next[i]) ? lo[i + 1] : lo[i];
      assign join_hi[i] = joined_before[i] ? hi[i + 1] : hi[i];
    end
  end

  // CANDIDATE: INSERT A NEW RANGE
  // past[] is a run of ones from range 0. The new range goes where the run
  // ends and older ranges move up one place. With all in use the oldest is lost.
  logic [RANGES-1:0][15:0] insert_lo;
  logic [RANGES-1:0][15:0] insert_hi;

  for (genvar i = 0; i < RANGES; i++) begin : g_insert
    if (i == 0) begin : g_first
      assign insert_lo[i] = lo[i];
      assign insert_hi[i] = hi[i];
    end else begin : g_older
      always_comb begin
        if (past[i]) begin
          insert_lo[i] = lo[i];
          insert_hi[i] = hi[i];
        end else if (past[i - 1]) begin
          insert_lo[i] = offset;
          insert_hi[i] = offset;
        end else begin
          insert_lo[i] = lo[i - 1];
          insert_hi[i] = hi[i - 1];
        end
      end
    end
  end

  // CANDIDATE: GROW ONE RANGE IN PLACE
  logic [RANGES-1:0][15:0] grow_lo;
  logic [RANGES-1:0][15:0] grow_hi;

  for (genvar i = 0; i < RANGES; i++) begin : g_grow
    assign grow_lo[i] = grow_low[i] ? offset : lo[i];
    assign grow_hi[i] = grow_high[i] ? offset : hi[i];
  end

  // COUNTS
  logic [2:0] count_kept;
  logic [2:0] count_kept_older;

  always_comb begin
    count_kept = '0;
    count_kept_older = 3'd1;
    for (int i = 0; i < RANGES; i++) begin
      count_kept = count_kept + 3'(kept[i]);
      if (i < RANGES - 1) begin
        count_kept_older = count_kept_older + 3'(kept[i]);
      end
    end
  end

  // SELECT
  logic sel_first;
  logic sel_step;
  logic sel_open;
  logic sel_join;
  logic sel_insert;
  logic sel_grow;
  logic sel_clear;

  assign sel_first = arrive & empty;
  assign sel_step = merging & newer & one;
  assign sel_open = merging & newer & ~one;
  assign sel_join = merging & do_join;
  assign sel_insert = merging & do_insert;
  assign sel_grow = merging & do_grow;
  assign sel_clear = (op_kind == INIT);

  logic [RANGES-1:0][15:0] out_lo;
  logic [RANGES-1:0][15:0] out_hi;
  logic [2:0]              out_count;

  always_comb begin
    out_lo = lo;
    out_hi = hi;
    out_count = count;
    if (sel_clear | sel_first) begin
      out_lo = '0;
      out_hi = '0;
      out_count = sel_first ? 3'd1 : 3'd0;
    end else if (sel_step) begin
      out_lo = step_lo;
      out_hi = step_hi;
      out_count = count_kept;
    end else if (sel_open) begin
      out_lo = open_lo;
      out_hi = open_hi;
      out_count = count_kept_older;
    end else if (sel_join) begin
      out_lo = join_lo;
      out_hi = join_hi;
      out_count = count - 3'd1;
    end else if (sel_insert) begin
      out_lo = insert_lo;
      out_hi = insert_hi;
      out_count = (count == FULL) ? FULL : count + 3'd1;
    end else if (sel_grow) begin
      out_lo = grow_lo;
      out_hi = grow_hi;
    end
  end

  // LARGEST, TIME, DELAY
  logic changed;
  logic [61:0] out_largest;
  logic [23:0] out_arrival;
  logic [11:0] out_delay;

  assign took_pn = sel_first | (merging & newer);
  assign changed = took_pn | sel_join | sel_insert | sel_grow;
  assign out_largest = sel_clear ? 62'd0 : took_pn ? op_pn : largest;
  assign out_arrival = sel_clear ? 24'd0 : took_pn ? op_time : arrival;
  assign out_delay = sel_clear ? op_mad : delay;

  // ACK STATE AND EVENT
  logic       acked;
  logic [1:0] out_state;

  assign acked = changed & op_eliciting;

  always_comb begin
    out_state = state;
    if (acked) begin
      out_state = (state == IDLE) ? PENDING : SENT;
    end
    if ((op_kind == READOUT) | sel_clear | (arrive & op_fold)) begin
      out_state = IDLE;
    end
  end

  logic armed;
  logic arm_now;
  logic check_pending;

  // An arrival below L or past a gap asks for its ACK at once (RFC 9000, 13.2.1). CHECK results
  // share one kind, so that the slice keeps its pins.
  assign armed = arrive & ~op_fold & acked & (state == IDLE);
  assign arm_now = armed & ~sel_first & ~sel_step;
  assign check_pending = (op_kind == CHECK) & (state != IDLE);
  assign event_valid = (op_kind == CHECK) | (arrive & ~op_fold & acked & (state != SENT));
  assign event_mad = armed ? delay : {11'd0, check_pending};
  assign event_time = armed ? op_time : 24'd0;

  always_comb begin
    if (op_kind == CHECK) begin
      event_kind = EV_CHECK;
    end else if (state != IDLE) begin
      event_kind = EV_IMMEDIATE;
    end else begin
      event_kind = arm_now ? EV_ARM_NOW : EV_ARM;
    end
  end

  assign snapshot = (op_kind == READOUT) | (arrive & op_fold);
  assign drop = merging & ignored;

  // PACK
  always_comb begin
    new_row = '0;
    new_row[61:0] = out_largest;
    new_row[64:62] = out_count;
    for (int i = 0; i < RANGES; i++) begin
      new_row[65 + 32 * i +: 16] = out_lo[i];
      if (i > 0) begin
        new_row[49 + 32 * i +: 16] = out_hi[i];
      end
    end
    new_row[232:209] = out_arrival;
    new_row[234:233] = out_state;
    new_row[246:235] = out_delay;
  end

endmodule
