// Scoreboard rules of the ACK engine: row merge, ACK state, slice events, timer entry and frame bytes.
package ack_ref_pkg;

  // SIZES
  localparam int          MAX_RANGES    = 5;
  localparam int          OFFSET_MAX    = 65535;
  localparam int          SNAPSHOT_BITS = 233;
  localparam logic [61:0] PN_MAX        = 62'h3FFF_FFFF_FFFF_FFFF;

  // CODES
  localparam logic [1:0] OP_ARRIVE  = 2'd0;
  localparam logic [1:0] OP_READOUT = 2'd1;
  localparam logic [1:0] OP_INIT    = 2'd2;
  localparam logic [1:0] OP_CHECK   = 2'd3;

  localparam logic [1:0] EV_ARM       = 2'd0;
  localparam logic [1:0] EV_IMMEDIATE = 2'd1;
  localparam logic [1:0] EV_CHECK     = 2'd2;    // ev_mad[0] set when pending
  localparam logic [1:0] EV_ARM_NOW   = 2'd3;

  localparam logic [1:0] ST_IDLE    = 2'd0;
  localparam logic [1:0] ST_PENDING = 2'd1;
  localparam logic [1:0] ST_SENT    = 2'd2;

  localparam logic [1:0] MERGE_CHANGED   = 2'd0;
  localparam logic [1:0] MERGE_DUPLICATE = 2'd1;
  localparam logic [1:0] MERGE_DROPPED   = 2'd2;

  localparam logic [1:0] FAULT_NONE   = 2'd0;
  localparam logic [1:0] FAULT_SINGLE = 2'd1;
  localparam logic [1:0] FAULT_DOUBLE = 2'd2;

  // TYPES
  typedef struct packed {
    logic [11:0]      mad;       // max_ack_delay, ms
    logic [1:0]       state;
    logic [23:0]      arrival;   // arrival time of largest, us
    logic [4:0][15:0] lo;
    logic [4:0][15:0] hi;        // hi[0] is always 0
    logic [2:0]       count;
    logic [61:0]      largest;
  } row_t;

  typedef struct packed {
    row_t       row;
    logic [1:0] outcome;
  } merge_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        fold;
    logic [8:0]  row;
    logic [61:0] pn;
    logic [23:0] arrival;
    logic        eliciting;
    logic [11:0] mad;
  } op_t;

  typedef struct packed {
    logic         rd_valid;
    logic [255:0] rd_data;
    logic         ev_valid;
    logic [1:0]   ev_kind;
    logic [8:0]   ev_row;
    logic [23:0]  ev_time;       // ARM and ARM_NOW, else 0
    logic [11:0]  ev_mad;        // ARM and ARM_NOW, the pending flag of CHECK, else 0
    logic         cnt_single;
    logic         cnt_double;
    logic         cnt_drop;
  } slice_out_t;

  typedef struct packed {
    row_t       row;
    slice_out_t out;
  } slice_step_t;

  typedef struct packed {
    logic [6:0]        length;   // bytes, 0 for an empty row
    logic [63:0][7:0]  bytes;    // bytes[0] is sent first
  } frame_t;

  // ROW PACKING

  function automatic row_t row_empty(logic [11:0] mad);
    row_t row;
    row = '0;
    row.mad = mad;
    return row;
  endfunction

  function automatic logic [246:0] row_pack(row_t row);
    logic [246:0] word;
    word = '0;
    word[61:0]    = row.largest;
    word[64:62]   = row.count;
    word[80:65]   = row.lo[0];
    for (int index = 1; index < MAX_RANGES; index++) begin
      word[81 + 32 * (index - 1) +: 16] = row.hi[index];
      word[97 + 32 * (index - 1) +: 16] = row.lo[index];
    end
    word[232:209] = row.arrival;
    word[234:233] = row.state;
    word[246:235] = row.mad;
    return word;
  endfunction

  function automatic row_t row_unpack(logic [246:0] word);
    row_t row;
    row = '0;
    row.largest = word[61:0];
    row.count   = word[64:62];
    row.lo[0]   = word[80:65];
    for (int index = 1; index < MAX_RANGES; index++) begin
      row.hi[index] = word[81 + 32 * (index - 1) +: 16];
      row.lo[index] = word[97 + 32 * (index - 1) +: 16];
    end
    row.arrival = word[232:209];
    row.state   = (word[234:233] == 2'd3) ? ST_SENT : word[234:233];
    row.mad     = word[246:235];
    return row;
  endfunction

  function automatic logic [255:0] row_snapshot(row_t row);
    logic [246:0] word;
    word = row_pack(row);
    return {23'd0, word[232:0]};
  endfunction

  // Offsets of ranges at or above the count are not given a value by the row format, so a
  // snapshot compare masks them. Bits [255:233] must be zero.
  function automatic logic [255:0] snapshot_care(row_t row);
    logic [255:0] care;
    care = '0;
    care[255:233] = '1;
    care[64:0]    = '1;
    care[232:209] = '1;
    if (row.count > 0)
      care[80:65] = '1;
    for (int index = 1; index < MAX_RANGES; index++)
      if (index < int'(row.count))
        care[81 + 32 * (index - 1) +: 32] = '1;
    return care;
  endfunction

  // Packets acknowledged by a row, for bench-side checks.
  function automatic bit row_acks(row_t row, logic [61:0] pn);
    longint offset;
    offset = longint'({2'b0, row.largest}) - longint'({2'b0, pn});
    for (int index = 0; index < MAX_RANGES; index++)
      if (index < int'(row.count) && offset >= longint'(row.hi[index]) && offset <= longint'(row.lo[index]))
        return 1'b1;
    return 1'b0;
  endfunction

  // MERGE

  function automatic row_t put_ranges(row_t row, longint hi [MAX_RANGES + 1], longint lo [MAX_RANGES + 1], int count);
    row.count = 3'(count);
    row.hi    = '0;
    row.lo    = '0;
    for (int index = 0; index < MAX_RANGES; index++)
      if (index < count) begin
        row.hi[index] = (index == 0) ? 16'd0 : 16'(hi[index]);
        row.lo[index] = 16'(lo[index]);
      end
    return row;
  endfunction

  function automatic merge_t row_merge(row_t row, logic [61:0] pn, logic [23:0] arrival, int ranges);
    merge_t  result;
    longint  difference;
    longint  offset;
    longint  hi [MAX_RANGES + 1];
    longint  lo [MAX_RANGES + 1];
    int      count;
    int      kept;
    int      position;
    bit      done;

    result.row     = row;
    result.outcome = MERGE_CHANGED;
    count = int'(row.count);
    for (int index = 0; index <= MAX_RANGES; index++) begin
      hi[index] = 0;
      lo[index] = 0;
    end
    for (int index = 0; index < count; index++) begin
      hi[index] = (index == 0) ? 0 : longint'(row.hi[index]);
      lo[index] = longint'(row.lo[index]);
    end

    // empty row
    if (count == 0) begin
      result.row.largest = pn;
      result.row.arrival = arrival;
      result.row.count   = 3'd1;
      result.row.hi      = '0;
      result.row.lo      = '0;
      return result;
    end

    difference = longint'({2'b0, pn}) - longint'({2'b0, row.largest});

    // new largest
    if (difference > 0) begin
      for (int index = 0; index < count; index++) begin
        hi[index] = hi[index] + difference;
        lo[index] = lo[index] + difference;
      end
      if (difference == 1) begin
        hi[0] = 0;
      end else begin
        for (int index = MAX_RANGES; index > 0; index--) begin
          hi[index] = hi[index - 1];
          lo[index] = lo[index - 1];
        end
        hi[0] = 0;
        lo[0] = 0;
        count++;
      end
      kept = 0;
      done = 1'b0;
      for (int index = 0; index < MAX_RANGES; index++) begin
        if (!done && index < count && index < ranges && hi[index] <= OFFSET_MAX) begin
          if (lo[index] > OFFSET_MAX)
            lo[index] = OFFSET_MAX;
          kept++;
        end else begin
          done = 1'b1;
        end
      end
      result.row.largest = pn;
      result.row.arrival = arrival;
      result.row         = put_ranges(result.row, hi, lo, kept);
      return result;
    end

    // duplicate or too old
    offset = -difference;
    for (int index = 0; index < count; index++)
      if (offset >= hi[index] && offset <= lo[index]) begin
        result.outcome = MERGE_DUPLICATE;
        return result;
      end
    if (offset > OFFSET_MAX) begin
      result.outcome = MERGE_DROPPED;
      return result;
    end

    // extend a range, merging when the gap closes
    for (int index = 0; index < count; index++) begin
      if (offset == lo[index] + 1) begin
        if (index + 1 < count && hi[index + 1] == offset + 1) begin
          lo[index] = lo[index + 1];
          for (int later = index + 1; later < MAX_RANGES; later++) begin
            hi[later] = hi[later + 1];
            lo[later] = lo[later + 1];
          end
          count--;
        end else begin
          lo[index] = offset;
        end
        result.row = put_ranges(result.row, hi, lo, count);
        return result;
      end
      if (index > 0 && offset == hi[index] - 1) begin
        hi[index] = offset;
        result.row = put_ranges(result.row, hi, lo, count);
        return result;
      end
    end

    // insert a new range in order
    position = 0;
    for (int index = 0; index < count; index++)
      if (lo[index] < offset)
        position++;
    if (position == count && count == ranges) begin
      result.outcome = MERGE_DROPPED;
      return result;
    end
    for (int index = MAX_RANGES; index > position; index--) begin
      hi[index] = hi[index - 1];
      lo[index] = lo[index - 1];
    end
    hi[position] = offset;
    lo[position] = offset;
    count++;
    if (count > ranges)
      count = ranges;
    result.row = put_ranges(result.row, hi, lo, count);
    return result;
  endfunction

  // SLICE OP

  function automatic slice_out_t clear_event(slice_out_t out);
    out.ev_valid = 1'b0;
    out.ev_kind  = 2'd0;
    out.ev_time  = '0;
    out.ev_mad   = '0;
    return out;
  endfunction

  // An arrival that arms an idle row asks for its ACK at once unless it is the row's first or
  // lies one above L (RFC 9000, section 13.2.1).
  function automatic bit in_order(row_t row, logic [61:0] pn);
    return row.count == 0 || longint'({2'b0, pn}) - longint'({2'b0, row.largest}) == 1;
  endfunction

  function automatic slice_step_t slice_op(row_t row, op_t op, int ranges, logic [1:0] fault,
                                          logic [11:0] default_mad);
    slice_step_t step;
    merge_t      merged;
    logic        changed;

    step = '0;
    if (fault == FAULT_DOUBLE)
      row = row_empty(default_mad);
    step.row = row;
    step.out.cnt_single = (fault == FAULT_SINGLE);
    step.out.cnt_double = (fault == FAULT_DOUBLE);
    step.out.ev_row     = op.row;

    case (op.kind)
      OP_ARRIVE: begin
        merged  = row_merge(row, op.pn, op.arrival, ranges);
        changed = (merged.outcome == MERGE_CHANGED);
        step.row = merged.row;
        step.out.cnt_drop = (merged.outcome == MERGE_DROPPED);
        if (changed && op.eliciting && row.state == ST_IDLE) begin
          step.row.state      = ST_PENDING;
          step.out.ev_valid   = 1'b1;
          step.out.ev_kind    = in_order(row, op.pn) ? EV_ARM : EV_ARM_NOW;
          step.out.ev_time    = op.arrival;
          step.out.ev_mad     = row.mad;
        end else if (changed && op.eliciting && row.state == ST_PENDING) begin
          step.row.state      = ST_SENT;
          step.out.ev_valid   = 1'b1;
          step.out.ev_kind    = EV_IMMEDIATE;
        end
        if (op.fold) begin
          step.out          = clear_event(step.out);
          step.out.rd_valid = 1'b1;
          step.out.rd_data  = row_snapshot(step.row);
          step.row.state    = ST_IDLE;
        end
      end
      OP_READOUT: begin
        step.out.rd_valid = 1'b1;
        step.out.rd_data  = row_snapshot(row);
        step.row.state    = ST_IDLE;
      end
      OP_INIT: begin
        step.row = row_empty(op.mad);
      end
      default: begin
        step.out.ev_valid = 1'b1;
        step.out.ev_kind  = EV_CHECK;
        step.out.ev_mad   = {11'd0, row.state != ST_IDLE};
      end
    endcase
    return step;
  endfunction

  // TIMER ENTRY

  function automatic logic [38:0] timer_word(logic armed, logic notified, logic [23:0] arrival, logic [11:0] mad);
    logic [37:0] body;
    body = {mad, arrival, notified, armed};
    return {^body, body};
  endfunction

  function automatic logic [38:0] timer_write(logic [38:0] entry, logic [1:0] ev_kind,
                                              logic [23:0] ev_time, logic [11:0] ev_mad);
    case (ev_kind)
      EV_ARM, EV_ARM_NOW: return timer_word(1'b1, 1'b0, ev_time, ev_mad);
      EV_CHECK:           return ev_mad[0] ? timer_word(1'b1, 1'b1, entry[25:2], entry[37:26]) : '0;
      default:            return entry;
    endcase
  endfunction

  function automatic bit timer_needs_check(logic [38:0] entry, logic [23:0] now_us);
    logic [23:0] waited;
    if (^entry)
      return 1'b1;
    if (!entry[0] || entry[1])
      return 1'b0;
    waited = now_us - entry[25:2];
    return int'(waited) >= int'(entry[37:26]) * 1000;
  endfunction

  // ACK FRAME

  function automatic int varint_length(logic [63:0] value);
    if (value < 64'd64)
      return 1;
    if (value < 64'd16384)
      return 2;
    if (value < 64'd1073741824)
      return 4;
    return 8;
  endfunction

  function automatic frame_t frame_put(frame_t frame, logic [63:0] value);
    int          length;
    logic [63:0] coded;
    length = varint_length(value);
    case (length)
      1:       coded = value;
      2:       coded = value | 64'h4000;
      4:       coded = value | 64'h8000_0000;
      default: coded = value | 64'hC000_0000_0000_0000;
    endcase
    for (int index = 0; index < length; index++)
      frame.bytes[int'(frame.length) + index] = coded[8 * (length - 1 - index) +: 8];
    frame.length = frame.length + 7'(length);
    return frame;
  endfunction

  function automatic logic [23:0] ack_delay(row_t row, logic [23:0] now_us, int exponent);
    logic [23:0] waited;
    waited = now_us - row.arrival;
    return waited >> exponent;
  endfunction

  function automatic frame_t ack_frame(row_t row, logic [23:0] now_us, int exponent);
    frame_t frame;
    frame = '0;
    if (row.count == 0)
      return frame;
    frame.bytes[0] = 8'h02;
    frame.length   = 7'd1;
    frame = frame_put(frame, {2'b0, row.largest});
    frame = frame_put(frame, {40'd0, ack_delay(row, now_us, exponent)});
    frame = frame_put(frame, 64'(row.count - 1));
    frame = frame_put(frame, {48'd0, row.lo[0]});
    for (int index = 1; index < MAX_RANGES; index++)
      if (index < int'(row.count)) begin
        frame = frame_put(frame, 64'(row.hi[index] - row.lo[index - 1] - 2));
        frame = frame_put(frame, 64'(row.lo[index] - row.hi[index]));
      end
    return frame;
  endfunction

  function automatic int frame_word_count(frame_t frame);
    return (frame.length == 0) ? 1 : (int'(frame.length) + 31) / 32;
  endfunction

  // Valid bytes of output word index; 0 only for the single word of an empty row.
  function automatic logic [5:0] frame_word_bytes(frame_t frame, int index);
    int remaining;
    remaining = int'(frame.length) - 32 * index;
    return (remaining > 32) ? 6'd32 : 6'(remaining);
  endfunction

  function automatic bit frame_word_last(frame_t frame, int index);
    return index == frame_word_count(frame) - 1;
  endfunction

  // Byte 0 of the word in [255:248]; bytes past the frame are zero.
  function automatic logic [255:0] frame_word(frame_t frame, int index);
    logic [255:0] data;
    data = '0;
    for (int position = 0; position < 32; position++)
      if (32 * index + position < int'(frame.length))
        data[255 - 8 * position -: 8] = frame.bytes[32 * index + position];
    return data;
  endfunction

endpackage
