// Top-level testbench of beccles_ack, self-checking against the reference scoreboard.
module beccles_ack_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ack_ref_pkg::*;

  // BENCH CONSTANTS
  localparam int  RANGES          = 5;        // the design's default
  localparam int  CONNS           = 2048;
  localparam real SAMPLE_LEAD     = 0.05;     // ns before a clk rising edge
  localparam real DRIVE_DELAY     = 0.1;      // ns after a clk rising edge
  localparam int  CLEAR_CYCLES    = 2048;     // timer clearing after a core reset
  localparam int  READY_SLACK     = 256;
  localparam int  NOTICE_LIMIT    = 16500;    // deadline to notice with due_ready high
  localparam int  IDLE_PASS       = 2048;     // sweep pass with the timer port idle
  localparam int  IDLE_SLACK      = 64;       // sweep read to notice
  localparam int  DUE_ENTRIES     = 16;       // due FIFO
  localparam int  AT_ONCE         = 12;       // arrival taken to its notice, 11 unless the sweep has the port
  localparam int  RESET_TRIALS    = 28;       // core resets stepped through a register read
  localparam int  CUT_ROUNDS      = 6;        // fabric resets into an INIT, for each first access
  localparam int  RACE_CYCLES     = 8;
  localparam int  QUIET_CYCLES    = 1024;
  localparam int  CORE_WAITS      = 16;       // hclk wait states of a core-domain access
  localparam int  RESET_WAITS     = 4;        // wait states of a transfer dropped in a fabric reset
  localparam int  INIT_WAITS      = 4000;
  localparam int  MARCH_CYCLES    = 20480;    // 10 x 2,048
  localparam int  DRAIN_CYCLES    = 16;       // MBIST start to march
  localparam int  CLEAR_TAIL      = 16;       // end of the clearing to the readies
  localparam int  MBIST_LIMIT     = 25000;
  localparam int  HOLD_MIN_CYCLES = 64;
  localparam int  DOUBLE_RUN      = 32800;    // double errors in a row, past bit 15 of the counter
  localparam int  FIELD_PLACEMENTS = 375;     // field, size and end byte combinations that fit
  localparam int  TAP_REACH       = 24;       // clk cycles from Update-DR to the core
  localparam int  TAP_AGE         = 8;        // tck cycles by which a TAP capture may lag the core

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_EXPONENT     = 12'h008;
  localparam logic [11:0] REG_DEFAULT_MAD  = 12'h00C;
  localparam logic [11:0] REG_INIT         = 12'h010;
  localparam logic [11:0] REG_CNT_SINGLE   = 12'h014;
  localparam logic [11:0] REG_CNT_DOUBLE   = 12'h018;
  localparam logic [11:0] REG_CNT_DROP     = 12'h01C;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h020;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h024;
  localparam logic [11:0] REG_MBIST_SEL    = 12'h028;
  localparam logic [11:0] REG_MBIST_RESULT = 12'h02C;

  localparam logic [31:0] ID_VALUE     = 32'h4245_4301;
  localparam logic [31:0] IDCODE_VALUE = 32'h1BEC_A001;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_START  = 4'h8;
  localparam logic [3:0] IR_MBIST_SEL    = 4'h9;
  localparam logic [3:0] IR_MBIST_RESULT = 4'hA;
  localparam logic [3:0] IR_SCAN_MODE    = 4'hC;
  localparam logic [3:0] IR_BYPASS       = 4'hF;

  // PORTS OF THE DESIGN
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         arr_valid = 1'b0;
  logic         arr_ready;
  logic [10:0]  arr_conn = '0;
  logic [61:0]  arr_pn = '0;
  logic [23:0]  arr_time = '0;
  logic         arr_eliciting = 1'b0;
  logic [23:0]  now_us = '0;
  logic         frm_valid;
  logic         frm_ready = 1'b0;
  logic [255:0] frm_data;
  logic [10:0]  frm_conn;
  logic         frm_last;
  logic [5:0]   frm_bytes;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [10:0]  req_conn = '0;
  logic         due_valid;
  logic         due_ready = 1'b0;
  logic [10:0]  due_conn;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         tck = 1'b0;
  logic         tms;
  logic         tdi;
  logic         trst_n = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign hready = hreadyout;    // the only subordinate on the bus

  beccles_ack dut (.*);

  tb_ahb_master u_ahb (
    .hclk, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hrdata, .hreadyout, .hresp
  );

  tb_tap_driver u_tap (.tck, .tms, .tdi, .tdo);

  // RUN STATE
  string  test_name = "workload";
  real    period_ns = 1.176;
  longint cycle = 0;               // clk rising edges so far
  longint cycle_limit = 100000;
  bit     monitor_on = 1'b0;
  bit     finished = 1'b0;
  int     reset_samples = 0;       // samples since rst_n fell
  bit     tck_running = 1'b1;

  // The first failure is reported and ends the run.
  string fail_reason = "";
  longint fail_cycle = 0;

  function automatic void fail(string reason);
    if (finished) return;
    finished = 1'b1;
    fail_reason = reason;
    fail_cycle = cycle;
  endfunction

  // A wrong value that leaves the run able to go on is reported at its end.
  string later_reason = "";

  function automatic void fail_later(string reason);
    if (later_reason == "") later_reason = $sformatf("%s (cycle %0d)", reason, cycle);
    $display("check failed at cycle %0d: %s", cycle, reason);
  endfunction

  initial begin : REPORT_FAILURE
    wait (finished && fail_reason != "");
    $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", fail_reason, test_name, fail_cycle, $realtime);
    $error("%s", fail_reason);
    $finish;
  end

  // CLOCKS
  // Outputs are sampled just before each clk edge and inputs change just after it, so
  // a reset that falls between edges is seen by the sample that follows it.
  initial begin : CORE_CLOCK
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    start_model();
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD);
      core_sample();
      #(SAMPLE_LEAD);
      clk = 1'b1;
      cycle++;
      #(DRIVE_DELAY);
      core_drive();
      #(period_ns / 2.0 - DRIVE_DELAY);
      clk = 1'b0;
    end
  end

  real hclk_half = 1.0;            // ns

  initial begin : FABRIC_CLOCK
    #0.37;
    forever #(hclk_half) hclk = ~hclk;
  end

  initial begin : TAP_CLOCK
    #3.1;
    forever begin
      #10.0;
      if (tck_running) tck = 1'b1;
      #10.0;
      tck = 1'b0;
    end
  end

  // DRIVING
  typedef struct packed {
    logic [10:0] conn;
    logic [61:0] pn;
    bit          eliciting;
    int          age;        // arr_time = now_us - age
    int          gap;        // idle cycles before it is offered
  } arrival_t;

  typedef struct packed {
    logic [10:0] conn;
    int          gap;
  } request_item_t;

  arrival_t      arrival_script [$];
  request_item_t request_script [$];

  // Arrival source modelled on the receive parser
  bit          workload_on = 1'b0;
  int          workload_percent = 100;
  int          eliciting_percent = 90;
  int          workload_conns [$];
  logic [61:0] next_pn [CONNS];
  logic [61:0] last_pn [CONNS];
  logic [61:0] holes [CONNS][$];
  bit          exclude [CONNS];
  bit          doubled [CONNS];         // every op on the row meets a double error
  int          bad_conn = -1;

  // Request source
  bit          request_flood = 1'b0;
  int          flood_conns [$];
  int          flood_position = 0;
  int          spontaneous_per_mille = 0;

  // Receivers
  int          frm_dip_percent = 0;
  longint      frm_stall_from = 0;
  longint      frm_stall_until = 0;
  int          due_dip_percent = 0;

  // SCOREBOARD
  localparam byte ITEM_ARRIVE  = 8'd0;
  localparam byte ITEM_READOUT = 8'd1;
  localparam byte ITEM_INIT    = 8'd2;
  localparam byte ITEM_CLEAR   = 8'd3;   // double-bit error
  localparam byte EVENT_NONE   = 8'd9;

  typedef struct packed {
    byte         kind;
    logic [61:0] pn;
    longint      arrival_us;      // bench time, not wrapped
    bit          eliciting;
    logic [11:0] mad;             // INIT and CLEAR
    longint      accepted;        // sample it was taken (INIT: write started)
    longint      finished;        // INIT: write completed, else -1
    int          request;         // READOUT: request number
    byte         event_kind;      // from the last replay
    logic [11:0] arm_mad;
    bit          used;            // taken as the cause of a due notice
    bit          used_now;        // ARM_NOW: its own notice taken
  } item_t;

  typedef struct packed {
    logic [10:0] conn;
    longint      accepted;
    int          number;
    bit          complete;        // its slice saw no arrival for QUIET_CYCLES
  } request_t;

  // Each connection's ops in acceptance order. A READOUT is entered where its request was
  // taken and moved back to where its frame shows it ran.
  item_t    history [CONNS][$];
  row_t     base_row [CONNS];     // row after history[0 .. base_index-1]
  int       base_index [CONNS];
  row_t     tail_row [CONNS];     // row after the whole history
  row_t     content_row [CONNS];  // for the drop count, which READOUTs cannot change
  longint   notice_time [CONNS][$];
  int       notice_done [CONNS];
  longint   last_notice [CONNS];
  longint   parity_time [CONNS];
  bit       parity_used [CONNS];
  int       open_requests [CONNS];
  longint   slice_last_arrival [4];

  request_t outstanding [$];
  int       request_count = 0;
  longint   last_request_sample = -10;

  // Frame being received
  logic [255:0] word_data [2];
  logic [5:0]   word_bytes [2];
  logic         word_last [2];
  logic [10:0]  word_conn [2];
  int           words = 0;
  longint       frame_present = -1;

  // Deadlines being watched
  int       watch_list [$];
  bit       watched [CONNS];
  int       watch_index [CONNS];
  longint   watch_accepted [CONNS];
  longint   watch_deadline_us [CONNS];

  // Configuration and counters as the bench expects them
  int          cfg_exponent = 3;
  logic [11:0] cfg_default_mad = 12'd25;
  longint      expected_drop = 0;
  longint      expected_single = 0;
  longint      expected_double = 0;
  bit          counters_known = 1'b1;

  // Time base
  longint now_abs = 0;
  longint now_offset = 100000;
  int     now_step = 0;            // extra microseconds a cycle
  longint now_history [$];         // now_abs presented in each cycle
  longint blocked_history [$];     // due notices held by due_ready low, running total
  longint due_blocked = 0;

  // Measurements
  longint arrivals_taken = 0;
  longint requests_taken = 0;
  longint frames_taken = 0;
  longint notices_taken = 0;
  bit     window_on = 1'b0;
  longint window_arrivals = 0;
  longint window_cycles = 0;
  longint frame_log [$];           // sample where each frame's first word appeared
  longint latency_log [$];
  longint accept_log [$];          // sample of each accepted request

  // MBIST hold as seen at the ready outputs
  bit     hold_expected = 1'b0;
  int     hold_low_run = 0;
  longint hold_low_start = -1;
  longint hold_first = -1;
  longint hold_last = -1;

  // Sampled outputs for the test processes
  bit     arr_ready_seen = 1'b0;
  bit     req_ready_seen = 1'b0;

  function automatic void start_model();
    for (int c = 0; c < CONNS; c++) begin
      history[c].delete();
      base_row[c] = row_empty(12'd25);
      tail_row[c] = row_empty(12'd25);
      content_row[c] = row_empty(12'd25);
      base_index[c] = 0;
      notice_time[c].delete();
      notice_done[c] = 0;
      last_notice[c] = -1;
      parity_time[c] = -1;
      parity_used[c] = 1'b0;
      open_requests[c] = 0;
      watched[c] = 1'b0;
      watch_index[c] = -1;
      watch_accepted[c] = 0;
      watch_deadline_us[c] = 0;
      next_pn[c] = 0;
      last_pn[c] = 0;
      holes[c].delete();
      exclude[c] = 1'b0;
    end
    for (int s = 0; s < 4; s++) slice_last_arrival[s] = -QUIET_CYCLES;
    now_abs = now_offset;
    now_history.delete();
    now_history.push_back(now_abs);
    blocked_history.delete();
  endfunction

  // First sample at which now_us reached a time, or -1
  function automatic longint deadline_sample(longint time_us);
    int low;
    int high;
    if (now_history.size() == 0 || now_history[now_history.size() - 1] < time_us) return -1;
    low = 0;
    high = now_history.size() - 1;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (now_history[middle] >= time_us) high = middle;
      else low = middle + 1;
    end
    return longint'(low);
  endfunction

  function automatic row_t apply_item(row_t row, item_t item, output byte event_kind,
                                      output logic [11:0] arm_mad);
    op_t         op;
    slice_step_t step;
    event_kind = EVENT_NONE;
    arm_mad = '0;
    case (item.kind)
      ITEM_ARRIVE: begin
        op = '0;
        op.kind = OP_ARRIVE;
        op.pn = item.pn;
        op.arrival = item.arrival_us[23:0];
        op.eliciting = item.eliciting;
        step = slice_op(row, op, RANGES, FAULT_NONE, cfg_default_mad);
        if (step.out.ev_valid) begin
          event_kind = byte'(step.out.ev_kind);
          arm_mad = step.out.ev_mad;
        end
        return step.row;
      end
      ITEM_READOUT: begin
        row.state = ST_IDLE;
        return row;
      end
      default: return row_empty(item.mad);
    endcase
  endfunction

  function automatic void replay(int c);
    row_t        row;
    item_t       item;
    byte         event_kind;
    logic [11:0] arm_mad;
    row = base_row[c];
    for (int index = base_index[c]; index < history[c].size(); index++) begin
      item = history[c][index];
      row = apply_item(row, item, event_kind, arm_mad);
      item.event_kind = event_kind;
      item.arm_mad = arm_mad;
      history[c][index] = item;
    end
    tail_row[c] = row;
  endfunction

  function automatic void append_item(int c, item_t item);
    byte         event_kind;
    logic [11:0] arm_mad;
    tail_row[c] = apply_item(tail_row[c], item, event_kind, arm_mad);
    item.event_kind = event_kind;
    item.arm_mad = arm_mad;
    history[c].push_back(item);
    update_watch(c);
  endfunction

  function automatic bit arms(byte event_kind);
    return event_kind == byte'(EV_ARM) || event_kind == byte'(EV_ARM_NOW);
  endfunction

  // The open pending period of a connection, if its last epoch-changing op is an ARM
  function automatic void update_watch(int c);
    int index;
    index = -1;
    for (int position = history[c].size() - 1; position >= 0; position--) begin
      if (history[c][position].kind != ITEM_ARRIVE) break;
      if (arms(history[c][position].event_kind)) begin
        index = position;
        break;
      end
    end
    watch_index[c] = index;
    if (index < 0) return;
    watch_accepted[c] = history[c][index].accepted;
    watch_deadline_us[c] = history[c][index].arrival_us + longint'(history[c][index].arm_mad) * 1000;
    if (!watched[c] && last_notice[c] <= watch_accepted[c]) begin
      watched[c] = 1'b1;
      watch_list.push_back(c);
    end
  endfunction

  function automatic void check_watches(longint sample);
    int position;
    if (hold_expected) return;          // MBIST drops notices and clears every entry
    position = 0;
    while (position < watch_list.size()) begin
      int     c;
      longint reached;
      c = watch_list[position];
      if (watch_index[c] < 0 || last_notice[c] > watch_accepted[c]) begin
        watched[c] = 1'b0;
        watch_list.delete(position);
        continue;
      end
      reached = deadline_sample(watch_deadline_us[c]);
      if (reached >= 0 && reached < watch_accepted[c]) reached = watch_accepted[c];
      if (reached >= 0
          && sample > reached + NOTICE_LIMIT + (due_blocked - blocked_history[reached])) begin
        fail($sformatf("conn %0d armed at sample %0d got no due notice by sample %0d (deadline reached at %0d)",
                       c, watch_accepted[c], sample, reached));
        return;
      end
      position++;
    end
  endfunction

  // A CHECK_PENDING notice needs an arm whose deadline had passed while the row was still
  // pending, or a CHECK read before a newer arm of the same entry.
  function automatic bit timer_cause(int c, int index, longint sample);
    item_t  item;
    longint reached;
    longint ended;
    int     position;
    item = history[c][index];
    reached = deadline_sample(item.arrival_us + longint'(item.arm_mad) * 1000);
    if (reached < 0 || reached >= sample) return 1'b0;
    ended = -1;
    for (position = index + 1; position < history[c].size(); position++) begin
      if (history[c][position].kind == ITEM_READOUT || history[c][position].kind == ITEM_CLEAR) begin
        ended = history[c][position].accepted;
        break;
      end
      if (history[c][position].kind == ITEM_INIT) begin
        ended = (history[c][position].finished >= 0) ? history[c][position].finished : sample;
        break;
      end
    end
    if (ended < 0 || ended + RACE_CYCLES >= reached) return 1'b1;
    for (position = position + 1; position < history[c].size(); position++) begin
      if (history[c][position].kind == ITEM_ARRIVE && arms(history[c][position].event_kind)) begin
        return history[c][position].accepted < sample && history[c][position].accepted <= reached + NOTICE_LIMIT;
      end
    end
    return 1'b0;
  endfunction

  // An ARM_NOW raises a notice of its own and arms the entry, so it can explain two.
  function automatic bit find_cause(int c, longint sample);
    for (int index = 0; index < history[c].size(); index++) begin
      item_t item;
      item = history[c][index];
      if (item.kind != ITEM_ARRIVE || item.accepted >= sample) continue;
      if (item.event_kind == byte'(EV_ARM_NOW) && !item.used_now) begin
        history[c][index].used_now = 1'b1;
        return 1'b1;
      end
      if (item.used) continue;
      if (item.event_kind == byte'(EV_IMMEDIATE)
          || (arms(item.event_kind) && timer_cause(c, index, sample))) begin
        history[c][index].used = 1'b1;
        return 1'b1;
      end
    end
    if (parity_time[c] >= 0 && parity_time[c] < sample && !parity_used[c]) begin
      parity_used[c] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit request_before(int c, longint sample);
    if (open_requests[c] == 0) return 1'b0;
    foreach (outstanding[index])
      if (int'(outstanding[index].conn) == c && outstanding[index].accepted <= sample) return 1'b1;
    return 1'b0;
  endfunction

  // Notices are explained once every request taken before them has shown where its READOUT ran.
  function automatic void explain_notices(int c, bit force_now);
    while (notice_done[c] < notice_time[c].size()) begin
      longint sample;
      sample = notice_time[c][notice_done[c]];
      if (!force_now && request_before(c, sample)) return;
      if (!find_cause(c, sample)) begin
        fail($sformatf("due notice for conn %0d at sample %0d has no cause", c, sample));
        return;
      end
      notice_done[c]++;
    end
  endfunction

  // Rows and timer entries are empty after a core reset or a MBIST run.
  function automatic void model_clear(logic [11:0] mad);
    for (int c = 0; c < CONNS; c++) begin
      explain_notices(c, 1'b1);
      history[c].delete();
      base_row[c] = row_empty(mad);
      tail_row[c] = row_empty(mad);
      content_row[c] = row_empty(mad);
      base_index[c] = 0;
      parity_time[c] = -1;
      open_requests[c] = 0;
      watched[c] = 1'b0;
      watch_index[c] = -1;
    end
    outstanding.delete();
    watch_list.delete();
    words = 0;
    frame_present = -1;
  endfunction

  // ARRIVALS, REQUESTS, FRAMES AND NOTICES
  longint arr_abs_time = 0;        // arrival time of the presented arrival

  function automatic void take_arrival(longint sample);
    item_t  item;
    merge_t merged;
    int     c;
    c = int'(arr_conn);
    if (doubled[c]) double_clear(c);
    item = '0;
    item.kind = ITEM_ARRIVE;
    item.pn = arr_pn;
    item.arrival_us = arr_abs_time;
    item.eliciting = arr_eliciting;
    item.accepted = sample;
    item.finished = -1;
    append_item(c, item);
    merged = row_merge(content_row[c], arr_pn, arr_time, RANGES);
    if (merged.outcome == MERGE_CHANGED) content_row[c] = merged.row;
    if (merged.outcome == MERGE_DROPPED) expected_drop++;
    slice_last_arrival[c % 4] = sample;
    arrivals_taken++;
    if (window_on) window_arrivals++;
  endfunction

  function automatic void take_request(longint sample);
    request_t request;
    item_t    item;
    int       c;
    c = int'(req_conn);
    if (sample - last_request_sample < 2)
      fail($sformatf("requests taken at samples %0d and %0d", last_request_sample, sample));
    last_request_sample = sample;
    request.conn = req_conn;
    request.accepted = sample;
    request.number = request_count++;
    request.complete = (sample - slice_last_arrival[c % 4] >= QUIET_CYCLES);
    outstanding.push_back(request);
    open_requests[c]++;
    item = '0;
    item.kind = ITEM_READOUT;
    item.accepted = sample;
    item.finished = -1;
    item.request = request.number;
    append_item(c, item);
    requests_taken++;
    accept_log.push_back(sample);
  endfunction

  function automatic logic [7:0] seen_byte(int position);
    return word_data[position / 32][255 - 8 * (position % 32) -: 8];
  endfunction

  function automatic logic [63:0] seen_varint(int position, output int length);
    logic [63:0] value;
    length = 1 << seen_byte(position)[7:6];
    value = {58'd0, seen_byte(position)[5:0]};
    for (int index = 1; index < length; index++)
      value = (value << 8) | {56'd0, seen_byte(position + index)};
    return value;
  endfunction

  // The ACK Delay field fixes which now_us the encoder used; it must lie in the window.
  function automatic frame_t expected_frame(row_t row, request_t request, output bit delay_ok);
    longint      now_low;
    longint      now_high;
    logic [23:0] delay_low;
    logic [23:0] delay_high;
    logic [63:0] delay;
    logic [23:0] now_pick;
    int          length;
    int          position;
    now_low = now_history[request.accepted];
    now_high = now_history[frame_present];
    delay_low = (now_low[23:0] - row.arrival) >> cfg_exponent;
    delay_high = (now_high[23:0] - row.arrival) >> cfg_exponent;
    delay_ok = 1'b1;
    now_pick = now_low[23:0];
    if (row.count != 0 && seen_byte(0) == 8'h02) begin
      void'(seen_varint(1, length));
      position = 1 + length;
      delay = seen_varint(position, length);
      if (delay >= {40'd0, delay_low} && delay <= {40'd0, delay_high})
        now_pick = row.arrival + 24'(delay << cfg_exponent);
      else
        delay_ok = 1'b0;
    end
    return ack_frame(row, now_pick, cfg_exponent);
  endfunction

  function automatic bit frame_equal(row_t row, request_t request);
    frame_t frame;
    bit     delay_ok;
    frame = expected_frame(row, request, delay_ok);
    if (!delay_ok) return 1'b0;
    if (words != frame_word_count(frame)) return 1'b0;
    for (int index = 0; index < words; index++) begin
      if (word_data[index] !== frame_word(frame, index)) return 1'b0;
      if (word_bytes[index] !== frame_word_bytes(frame, index)) return 1'b0;
      if (word_last[index] !== frame_word_last(frame, index)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string frame_text(row_t row, request_t request);
    frame_t frame;
    bit     delay_ok;
    string  text;
    frame = expected_frame(row, request, delay_ok);
    text = $sformatf("expected %0d bytes (L %0d, %0d ranges, delay in window %0d):", frame.length,
                     row.largest, row.count, delay_ok);
    for (int index = 0; index < frame_word_count(frame); index++)
      text = {text, $sformatf(" %064h/%0d/%0d", frame_word(frame, index), frame_word_bytes(frame, index),
                              frame_word_last(frame, index))};
    text = {text, "; seen"};
    for (int index = 0; index < words; index++)
      text = {text, $sformatf(" %064h/%0d/%0d", word_data[index], word_bytes[index], word_last[index])};
    return text;
  endfunction

  function automatic void frame_done();
    request_t request;
    row_t     row;
    int       c;
    int       marker;
    int       lower;
    int       found;
    byte      event_kind;
    logic [11:0] arm_mad;
    item_t    item;

    if (outstanding.size() == 0) begin
      fail($sformatf("frame for conn %0d with no request outstanding", word_conn[0]));
      return;
    end
    request = outstanding.pop_front();
    c = int'(request.conn);
    open_requests[c]--;
    for (int index = 0; index < words; index++)
      if (word_conn[index] !== request.conn) begin
        fail($sformatf("frame word %0d has frm_conn %0d, the request (sample %0d) was for conn %0d",
                       index, word_conn[index], request.accepted, c));
        return;
      end

    marker = -1;
    for (int index = base_index[c]; index < history[c].size(); index++)
      if (history[c][index].kind == ITEM_READOUT && history[c][index].request == request.number) begin
        marker = index;
        break;
      end
    if (marker < 0) begin
      fail($sformatf("bench lost the READOUT of request %0d", request.number));
      return;
    end

    // Ops that certainly ran before the READOUT
    lower = base_index[c];
    for (int index = base_index[c]; index < marker; index++) begin
      item = history[c][index];
      if ((item.kind == ITEM_INIT && item.finished >= 0 && item.finished <= request.accepted)
          || item.kind == ITEM_CLEAR
          || (item.kind == ITEM_ARRIVE && request.complete))
        lower = index + 1;
    end

    row = base_row[c];
    found = -1;
    for (int index = base_index[c]; index <= marker; index++) begin
      if (index >= lower && frame_equal(row, request)) begin
        found = index;
        break;
      end
      if (index < marker) row = apply_item(row, history[c][index], event_kind, arm_mad);
    end
    if (found < 0) begin
      for (int index = 0; index < history[c].size(); index++)
        $display("  conn %0d op %0d: kind %0d pn %0d eliciting %0d accepted %0d%s", c, index,
                 history[c][index].kind, history[c][index].pn, history[c][index].eliciting,
                 history[c][index].accepted, (index == base_index[c]) ? " <- first unconfirmed" : "");
      fail($sformatf("frame of conn %0d (request at sample %0d) matches no row it may show; %s",
                     c, request.accepted, frame_text(row, request)));
      return;
    end

    if (found != marker) begin
      item = history[c][marker];
      history[c].delete(marker);
      history[c].insert(found, item);
    end
    row.state = ST_IDLE;
    base_row[c] = row;
    base_index[c] = found + 1;
    replay(c);
    update_watch(c);
    latency_log.push_back(frame_present - 1 - request.accepted);
    frame_log.push_back(frame_present);
    frames_taken++;
    words = 0;
    frame_present = -1;
    explain_notices(c, 1'b0);
  endfunction

  function automatic void take_word();
    if (words == 2) begin
      fail("frame longer than two words");
      return;
    end
    word_data[words] = frm_data;
    word_bytes[words] = frm_bytes;
    word_last[words] = frm_last;
    word_conn[words] = frm_conn;
    words++;
    if (frm_last === 1'b1) frame_done();
  endfunction

  // Scheduler side of due notices
  bit          feed_notices = 1'b0;     // the test follows the sweep by the notices
  int          notice_feed [$];
  bit          answer_notices = 1'b0;
  int          answer_min = 4;
  int          answer_max = 40;
  logic [10:0] answer_conn [$];
  longint      answer_at [$];

  function automatic void take_notice(logic [10:0] conn, longint sample);
    int c;
    c = int'(conn);
    if (feed_notices) notice_feed.push_back(c);
    notice_time[c].push_back(sample);
    last_notice[c] = sample;
    notices_taken++;
    if (answer_notices) begin
      answer_conn.push_back(conn);
      answer_at.push_back(sample + longint'($urandom_range(answer_max, answer_min)));
    end
    explain_notices(c, 1'b0);
  endfunction

  // SAMPLING
  logic         seen_frm_valid = 1'b0;
  logic         seen_frm_ready = 1'b0;
  logic [255:0] seen_frm_data = '0;
  logic [10:0]  seen_frm_conn = '0;
  logic         seen_frm_last = 1'b0;
  logic [5:0]   seen_frm_bytes = '0;
  logic         seen_due_valid = 1'b0;
  logic         seen_due_ready = 1'b0;
  logic [10:0]  seen_due_conn = '0;
  bit           arr_taken = 1'b0;
  bit           req_taken = 1'b0;

  function automatic void core_sample();
    longint sample;
    bit     exempt;
    sample = cycle;
    arr_taken = 1'b0;
    req_taken = 1'b0;
    if (sample > cycle_limit) fail($sformatf("watchdog: test ran past %0d cycles", cycle_limit));

    // CORE RESET
    if (rst_n !== 1'b1) begin
      arr_ready_seen = 1'b0;
      req_ready_seen = 1'b0;
      if (arr_ready !== 1'b0 || req_ready !== 1'b0)
        fail("arr_ready or req_ready high while rst_n is low");
      if (monitor_on && reset_samples == 0) begin
        if (frm_valid === 1'b1 && frm_ready) begin
          if (frame_present < 0) frame_present = sample;
          take_word();
        end
        if (due_valid === 1'b1 && due_ready) take_notice(due_conn, sample);
        model_clear(12'd25);
        cfg_exponent = 3;
        cfg_default_mad = 12'd25;
        expected_drop = 0;
        expected_single = 0;
        expected_double = 0;
        counters_known = 1'b1;
        hold_expected = 1'b0;
      end else if (monitor_on && (frm_valid !== 1'b0 || due_valid !== 1'b0)) begin
        fail("frm_valid or due_valid high after the first clk edge in reset");
      end
      reset_samples++;
      seen_frm_valid = 1'b0;
      seen_due_valid = 1'b0;
      blocked_history.push_back(due_blocked);
      return;
    end
    exempt = (reset_samples != 0) || hold_expected;
    reset_samples = 0;
    if (!monitor_on) begin
      blocked_history.push_back(due_blocked);
      return;
    end
    if ($isunknown({arr_ready, req_ready, frm_valid, due_valid}))
      fail("a ready or valid output is unknown");
    arr_ready_seen = arr_ready;
    req_ready_seen = req_ready;

    // MBIST HOLD
    // Both readies stay low for the whole run; the model is cleared when they return.
    if (hold_expected) begin
      if (!arr_ready && !req_ready) begin
        if (hold_low_run == 0) hold_low_start = sample;
        hold_low_run++;
      end else begin
        if (hold_low_run >= HOLD_MIN_CYCLES) begin
          model_clear(cfg_default_mad);
          hold_expected = 1'b0;
          hold_first = hold_low_start;
          hold_last = sample;
        end
        hold_low_run = 0;
      end
    end

    // ARRIVALS AND REQUESTS
    if (arr_valid && arr_ready) begin
      take_arrival(sample);
      arr_taken = 1'b1;
    end
    if (req_valid && req_ready) begin
      take_request(sample);
      req_taken = 1'b1;
    end
    if (window_on) window_cycles++;

    // FRAMES
    if (!exempt && seen_frm_valid && !seen_frm_ready) begin
      if (frm_valid !== 1'b1 || frm_data !== seen_frm_data || frm_conn !== seen_frm_conn
          || frm_last !== seen_frm_last || frm_bytes !== seen_frm_bytes)
        fail("frame word changed or withdrawn before it was taken");
    end
    if (frm_valid) begin
      if (frame_present < 0) frame_present = sample;
      if (frm_ready) take_word();
    end
    seen_frm_valid = frm_valid;
    seen_frm_ready = frm_ready;
    seen_frm_data = frm_data;
    seen_frm_conn = frm_conn;
    seen_frm_last = frm_last;
    seen_frm_bytes = frm_bytes;

    // DUE NOTICES
    if (!exempt && seen_due_valid && !seen_due_ready) begin
      if (due_valid !== 1'b1 || due_conn !== seen_due_conn)
        fail("due notice changed or withdrawn before it was taken");
    end
    if (due_valid) begin
      if (due_ready) take_notice(due_conn, sample);
      else due_blocked++;
    end
    seen_due_valid = due_valid;
    seen_due_ready = due_ready;
    seen_due_conn = due_conn;
    blocked_history.push_back(due_blocked);

    check_watches(sample);
  endfunction

  function automatic bit workload_arrival(output arrival_t arrival);
    int c;
    int choice;
    int tries;
    arrival = '0;
    tries = 0;
    do begin
      c = workload_conns[$urandom_range(workload_conns.size() - 1)];
      tries++;
    end while (exclude[c] && tries < 16);
    if (exclude[c]) return 1'b0;
    choice = $urandom_range(99);
    arrival.conn = 11'(c);
    arrival.eliciting = ($urandom_range(99) < eliciting_percent);
    arrival.age = $urandom_range(3);
    if (choice < 4 && holes[c].size() > 0) begin
      arrival.pn = holes[c].pop_front();                         // late, reordered packet
    end else if (choice < 6 && next_pn[c] != 0) begin
      arrival.pn = last_pn[c];                                   // duplicate
    end else if (choice < 11) begin
      holes[c].push_back(next_pn[c]);
      arrival.pn = next_pn[c] + 1;                               // overtakes the next packet
      next_pn[c] = next_pn[c] + 2;
    end else if (choice < 13) begin
      next_pn[c] = next_pn[c] + 62'($urandom_range(5, 2));       // lost packets
      arrival.pn = next_pn[c];
      next_pn[c] = next_pn[c] + 1;
    end else begin
      arrival.pn = next_pn[c];
      next_pn[c] = next_pn[c] + 1;
    end
    if (holes[c].size() > 6) void'(holes[c].pop_front());
    last_pn[c] = arrival.pn;
    return 1'b1;
  endfunction

  function automatic void offer_arrival(arrival_t arrival);
    arr_valid = 1'b1;
    arr_conn = arrival.conn;
    arr_pn = arrival.pn;
    arr_eliciting = arrival.eliciting;
    arr_abs_time = now_abs - longint'(arrival.age);
    arr_time = arr_abs_time[23:0];
  endfunction

  function automatic void offer_request(logic [10:0] conn);
    req_valid = 1'b1;
    req_conn = conn;
  endfunction

  function automatic void core_drive();
    if (bad_conn >= 0) fail($sformatf("bench asked for conn %0d", bad_conn));

    // TIME BASE
    now_offset += longint'(now_step);
    now_abs = now_offset + longint'($rtoi($realtime / 1000.0));
    now_us = now_abs[23:0];
    now_history.push_back(now_abs);

    // ARRIVALS
    if (!arr_valid || arr_taken) begin
      arr_valid = 1'b0;
      if (arrival_script.size() > 0) begin
        if (arrival_script[0].gap > 0) arrival_script[0].gap = arrival_script[0].gap - 1;
        else offer_arrival(arrival_script.pop_front());
      end else if (workload_on && workload_conns.size() > 0
                   && $urandom_range(99) < workload_percent) begin
        arrival_t arrival;
        if (workload_arrival(arrival)) offer_arrival(arrival);
      end
    end

    // REQUESTS
    if (!req_valid || req_taken) begin
      req_valid = 1'b0;
      if (request_script.size() > 0) begin
        if (request_script[0].gap > 0) request_script[0].gap = request_script[0].gap - 1;
        else offer_request(request_script.pop_front().conn);
      end else if (request_flood && flood_conns.size() > 0) begin
        offer_request(11'(flood_conns[flood_position % flood_conns.size()]));
        flood_position++;
      end else begin
        int due;
        due = -1;
        foreach (answer_at[index])
          if (answer_at[index] <= cycle) begin
            due = index;
            break;
          end
        if (due >= 0) begin
          offer_request(answer_conn[due]);
          answer_conn.delete(due);
          answer_at.delete(due);
        end else if (spontaneous_per_mille > 0 && workload_conns.size() > 0
                     && $urandom_range(999) < spontaneous_per_mille) begin
          offer_request(11'(workload_conns[$urandom_range(workload_conns.size() - 1)]));
        end
      end
    end

    // RECEIVERS
    frm_ready = !(cycle >= frm_stall_from && cycle < frm_stall_until)
                && ($urandom_range(99) >= frm_dip_percent);
    due_ready = ($urandom_range(99) >= due_dip_percent);
  endfunction

  // SCRIPTED TRAFFIC
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic arrive(input int c, input logic [61:0] pn, input bit eliciting = 1'b1,
                        input int gap = 0, input int age = 1);
    arrival_t arrival;
    if (c < 0 || c >= CONNS) bad_conn = c;
    arrival.conn = 11'(c);
    arrival.pn = pn;
    arrival.eliciting = eliciting;
    arrival.age = age;
    arrival.gap = gap;
    arrival_script.push_back(arrival);
  endtask

  task automatic request(input int c, input int gap = 0);
    request_item_t item;
    if (c < 0 || c >= CONNS) bad_conn = c;
    item.conn = 11'(c);
    item.gap = gap;
    request_script.push_back(item);
  endtask

  // SERVICES
  // Settling, register accesses and TAP sequences each run in one process of their own, and
  // the tests post requests to them. The simulator copies a task into every place it is
  // called from, so this keeps the bench small to build.

  bit settle_go = 1'b0;
  int settle_quiet = 0;
  int settle_limit = 0;

  initial begin : SETTLE_SERVICE
    longint start;
    forever begin
      wait (settle_go);
      start = cycle;
      while (arrival_script.size() > 0 || request_script.size() > 0 || arr_valid || req_valid
             || outstanding.size() > 0 || words > 0 || answer_at.size() > 0) begin
        @(posedge clk);
        if (cycle - start > settle_limit)
          fail($sformatf("traffic did not drain within %0d cycles (%0d arrivals, %0d requests scripted, %0d frames outstanding)",
                         settle_limit, arrival_script.size(), request_script.size(), outstanding.size()));
      end
      repeat (settle_quiet) @(posedge clk);
      settle_go = 1'b0;
    end
  end

  // Waits until every scripted arrival and request has been taken and every frame received.
  task automatic settle(input int quiet = 0, input int limit = 20000);
    settle_quiet = quiet;
    settle_limit = limit;
    settle_go = 1'b1;
    wait (!settle_go);
  endtask

  // Requests every listed connection once the engine has been quiet, so that each frame must
  // show every arrival of that connection.
  task automatic audit(input int conns [$]);
    settle(QUIET_CYCLES);
    foreach (conns[index]) request(conns[index]);
    settle(8);
  endtask

  bit          ahb_go = 1'b0;
  bit          ahb_is_write = 1'b0;
  logic [11:0] ahb_address = '0;
  logic [31:0] ahb_data = '0;
  logic [2:0]  ahb_size = 3'd2;
  bit          ahb_want_error = 1'b0;
  int          ahb_max_waits = 0;
  bit          ahb_raw = 1'b0;          // the caller judges the response
  bit          ahb_soft = 1'b0;         // a wrong response is reported at the end of the run
  bit          ahb_compare = 1'b0;
  logic [31:0] ahb_expected = '0;
  logic [31:0] ahb_mask = '0;
  logic [31:0] ahb_rdata = '0;
  bit          ahb_error = 1'b0;

  initial begin : AHB_SERVICE
    string kind;
    string answer;
    forever begin
      wait (ahb_go);
      kind = "read";
      if (ahb_is_write) kind = "write";
      u_ahb.transfer(ahb_is_write, ahb_address, ahb_data, ahb_size, ahb_max_waits + 64);
      ahb_rdata = u_ahb.last_rdata;
      ahb_error = u_ahb.last_error;
      if (u_ahb.last_fault != "") begin
        fail($sformatf("AHB %s of 0x%03h: %s", kind, ahb_address, u_ahb.last_fault));
      end else if (!ahb_raw) begin
        answer = "";
        if (ahb_error != ahb_want_error) begin
          answer = "OKAY";
          if (ahb_error) answer = "ERROR";
          answer = $sformatf("AHB %s of 0x%03h (hsize %0d) answered %s", kind, ahb_address, ahb_size, answer);
        end else if (u_ahb.last_waits > ahb_max_waits) begin
          answer = $sformatf("AHB %s of 0x%03h took %0d wait states, limit %0d", kind, ahb_address,
                             u_ahb.last_waits, ahb_max_waits);
        end else if (ahb_compare && (ahb_rdata & ahb_mask) !== (ahb_expected & ahb_mask)) begin
          answer = $sformatf("AHB read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)",
                             ahb_address, ahb_rdata, ahb_expected, ahb_mask);
        end
        if (answer != "") begin
          if (ahb_soft) fail_later(answer);
          else fail(answer);
        end else if (ahb_is_write && !ahb_error) begin
          case (ahb_address)
            REG_EXPONENT:    cfg_exponent = int'(ahb_data[4:0]);
            REG_DEFAULT_MAD: cfg_default_mad = ahb_data[11:0];
            REG_CNT_SINGLE:  expected_single = 0;
            REG_CNT_DOUBLE:  expected_double = 0;
            REG_CNT_DROP:    expected_drop = 0;
            default: ;
          endcase
        end
      end
      ahb_go = 1'b0;
    end
  end

  function automatic int waits_of(logic [11:0] address);
    return (address == REG_ID || address == REG_STATUS) ? 0 : CORE_WAITS;
  endfunction

  // Hands a transfer to the service and returns at once; ahb_call also waits for it.
  task automatic ahb_post(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit expect_error, input int max_waits, input bit raw,
                          input bit compare, input logic [31:0] expected, input logic [31:0] mask);
    ahb_is_write = write;
    ahb_address = address;
    ahb_data = data;
    ahb_want_error = expect_error;
    ahb_max_waits = max_waits;
    ahb_raw = raw;
    ahb_compare = compare;
    ahb_expected = expected;
    ahb_mask = mask;
    ahb_go = 1'b1;
  endtask

  task automatic ahb_call(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit expect_error, input int max_waits, input bit raw,
                          input bit compare, input logic [31:0] expected, input logic [31:0] mask);
    ahb_post(write, address, data, expect_error, max_waits, raw, compare, expected, mask);
    wait (!ahb_go);
    ahb_size = 3'd2;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    ahb_call(1'b0, address, '0, expect_error, waits_of(address), 1'b0, 1'b0, '0, '0);
    data = ahb_rdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    ahb_call(1'b1, address, data, expect_error, waits_of(address), 1'b0, 1'b0, '0, '0);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    ahb_call(1'b0, address, '0, 1'b0, waits_of(address), 1'b0, 1'b1, expected, mask);
  endtask

  // Every transfer that the map refuses answers ERROR and changes nothing.
  task automatic check_register_map();
    logic [31:0] data;
    ahb_soft = 1'b1;
    ahb_write(REG_ID, 32'h0, 1'b1);
    ahb_write(REG_STATUS, 32'hF, 1'b1);
    ahb_write(REG_MBIST_STATUS, 32'h1, 1'b1);
    ahb_write(REG_MBIST_RESULT, 32'h1, 1'b1);
    ahb_expect(REG_INIT, 32'h0);
    ahb_expect(REG_MBIST_CTRL, 32'h0);
    ahb_read(12'h030, data, 1'b1);
    ahb_write(12'h030, 32'h1, 1'b1);
    ahb_read(12'h7FC, data, 1'b1);
    ahb_read(12'hFFC, data, 1'b1);
    ahb_read(12'h002, data, 1'b1);
    ahb_write(12'h00A, 32'h5, 1'b1);
    ahb_size = 3'd0;
    ahb_read(REG_ID, data, 1'b1);
    ahb_size = 3'd1;
    ahb_write(REG_DEFAULT_MAD, 32'd7, 1'b1);
    ahb_size = 3'd3;
    ahb_read(REG_EXPONENT, data, 1'b1);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_DEFAULT_MAD, 32'(cfg_default_mad));
    ahb_write(REG_DEFAULT_MAD, 32'hFFFF_FFFF);
    ahb_expect(REG_DEFAULT_MAD, 32'h0000_0FFF);
    ahb_write(REG_DEFAULT_MAD, 32'd25);
    ahb_write(REG_MBIST_SEL, 32'hFFFF_FFFF);
    ahb_expect(REG_MBIST_SEL, 32'h0000_007F);
    ahb_expect(REG_MBIST_RESULT, 32'h0);
    ahb_write(REG_MBIST_SEL, 32'd0);
    ahb_write(REG_EXPONENT, 32'd20);
    ahb_expect(REG_EXPONENT, 32'd20);
    ahb_write(REG_EXPONENT, 32'd3);
    ahb_soft = 1'b0;
  endtask

  task automatic check_counters();
    if (!counters_known) return;
    ahb_expect(REG_CNT_SINGLE, 32'(expected_single));
    ahb_expect(REG_CNT_DOUBLE, 32'(expected_double));
    ahb_expect(REG_CNT_DROP, 32'(expected_drop));
  endtask

  localparam int TAP_IR    = 0;
  localparam int TAP_DR    = 1;
  localparam int TAP_RESET = 2;       // five TMS high
  localparam int TAP_IDLE  = 3;       // one TCK to Run-Test/Idle
  localparam int TAP_PAUSE = 4;       // a scan that stops in Pause

  bit          tap_go = 1'b0;
  int          tap_op = 0;
  logic [63:0] tap_in = '0;
  int          tap_length = 0;
  logic [63:0] tap_out = '0;
  bit          tap_is_ir = 1'b0;
  int          tap_stop = 0;

  initial begin : TAP_SERVICE
    logic [3:0] captured;
    forever begin
      wait (tap_go);
      case (tap_op)
        TAP_IR: begin
          u_tap.shift_ir(tap_in[3:0], captured);
          tap_out = {60'd0, captured};
          if (captured[1:0] !== 2'b01)
            fail($sformatf("Capture-IR gave %b, IEEE 1149.1 needs 01 in the two low bits", captured));
        end
        TAP_DR:    u_tap.shift_dr(tap_in, tap_length, tap_out);
        TAP_RESET: u_tap.reset_by_tms();
        TAP_PAUSE: u_tap.scan_paused(tap_is_ir, tap_in, tap_length, tap_stop, tap_out);
        default:   u_tap.go(1'b0);
      endcase
      tap_go = 1'b0;
    end
  end

  task automatic tap_post(input int op, input logic [63:0] data, input int length);
    tap_op = op;
    tap_in = data;
    tap_length = length;
    tap_go = 1'b1;
  endtask

  task automatic tap_call(input int op, input logic [63:0] data, input int length);
    tap_post(op, data, length);
    wait (!tap_go);
  endtask

  task automatic tap_paused(input bit ir, input logic [63:0] data, input int length, input int stop_at,
                            output logic [63:0] captured);
    tap_is_ir = ir;
    tap_stop = stop_at;
    tap_call(TAP_PAUSE, data, length);
    captured = tap_out;
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    tap_call(TAP_IR, {60'd0, instruction}, 4);
  endtask

  task automatic tap_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
    tap_call(TAP_DR, data, length);
    captured = tap_out;
  endtask

  task automatic tap_expect_idcode();
    tap_call(TAP_DR, '0, 32);
    if (tap_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE DR gave 0x%08h", tap_out[31:0]));
  endtask

  // A one-bit register delays the pattern by one bit and captures 0.
  task automatic tap_expect_one_bit(input string name);
    tap_call(TAP_DR, 64'h0000_0000_0000_B2D5, 17);
    if (tap_out[16:0] !== {16'hB2D5, 1'b0})
      fail($sformatf("%s DR shifted out 0x%05h, expected a one-bit register", name, tap_out[16:0]));
  endtask

  task automatic tap_result(output logic [15:0] result);
    tap_ir(IR_MBIST_RESULT);
    tap_call(TAP_DR, '0, 16);
    result = tap_out[15:0];
  endtask

  // INIT through the register. No arrival to the connection may be offered meanwhile.
  task automatic init_conn(input int c, input logic [11:0] mad);
    item_t       item;
    longint      started;
    exclude[c] = 1'b1;
    while (arr_valid && int'(arr_conn) == c) @(posedge clk);
    started = cycle;
    item = '0;
    item.kind = ITEM_INIT;
    item.mad = mad;
    item.accepted = started;
    item.finished = -1;
    append_item(c, item);
    content_row[c] = row_empty(mad);
    ahb_call(1'b1, REG_INIT, {4'd0, mad, 5'd0, 11'(c)}, 1'b0, INIT_WAITS, 1'b0, 1'b0, '0, '0);
    for (int index = history[c].size() - 1; index >= 0; index--)
      if (history[c][index].kind == ITEM_INIT && history[c][index].accepted == started) begin
        history[c][index].finished = cycle;
        break;
      end
    exclude[c] = 1'b0;
  endtask

  task automatic wait_ready(input longint released, input bit check_clearing = 1'b1);
    while (!(arr_ready_seen && req_ready_seen)) begin
      @(posedge clk);
      if (cycle - released > CLEAR_CYCLES + READY_SLACK) begin
        fail($sformatf("readies still low %0d cycles after rst_n rose", cycle - released));
        return;
      end
    end
    if (check_clearing && cycle - released < CLEAR_CYCLES)
      fail($sformatf("readies rose %0d cycles after rst_n, before the timer clearing could end",
                     cycle - released));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[0]) return;
      if (cycle - start > 64) begin
        fail("STATUS core_ready stayed low after the readies rose");
        return;
      end
    end
  endtask

  // Power-up: every reset low, then released between edges.
  task automatic bring_up();
    longint released;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    cycles(12);
    monitor_on = 1'b1;
    cycles(8);
    #7.3 trst_n = 1'b1;
    #1.1 hresetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    released = cycle;
    cycles(4);
    ahb_expect(REG_STATUS, 32'h0, 32'h1);
    wait_ready(released);
    wait_core_ready();
    tap_call(TAP_IDLE, '0, 0);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_STATUS, 32'h1, 32'hF);
    ahb_expect(REG_EXPONENT, 32'd3);
    ahb_expect(REG_DEFAULT_MAD, 32'd25);
    check_counters();
  endtask

  function automatic int conn_of(int slice, int row);
    return row * 4 + slice;
  endfunction

  // Five ranges with three 4-byte gaps and a 2-byte one, so the frame needs two words with
  // an ACK Delay of at least 2 bytes.
  task automatic build_five_ranges(input int c, input logic [61:0] largest, input int age);
    arrive(c, largest - 62'd49224);
    arrive(c, largest - 62'd49158);
    arrive(c, largest - 62'd32772);
    arrive(c, largest - 62'd16386);
    arrive(c, largest, 1'b1, 0, age);
  endtask

  function automatic real mean_interval(longint samples [$], int first, int count);
    return real'(samples[first + count] - samples[first]) / real'(count);
  endfunction

  // WORKLOAD
  // Sustained arrivals over 256 connections, due notices answered by requests.
  task automatic test_workload();
    int conns [$];
    real rate;
    for (int index = 0; index < 256; index++) begin
      int c;
      c = (index * 613 + 37) % CONNS;
      conns.push_back(c);
      next_pn[c] = 62'(1000 + $urandom_range(50000));
    end
    workload_conns = conns;
    workload_percent = 100;
    eliciting_percent = 90;
    answer_notices = 1'b1;
    spontaneous_per_mille = 5;
    workload_on = 1'b1;
    cycles(300);
    window_arrivals = 0;
    window_cycles = 0;
    window_on = 1'b1;
    cycles(4000);
    window_on = 1'b0;
    rate = real'(window_arrivals) / real'(window_cycles);
    $display("workload: %0d arrivals in %0d cycles, %0d requests, %0d frames, %0d due notices",
             window_arrivals, window_cycles, requests_taken, frames_taken, notices_taken);
    $display("FIGURE arrivals_per_cycle %0.4f", rate);
    workload_on = 1'b0;
    spontaneous_per_mille = 0;
    answer_notices = 1'b0;
    audit(conns);
    check_counters();
  endtask

  // ORDERING
  // Five ranges with three packets missing between each two. Each range then grows by one packet
  // at its top and at its bottom, the oldest first, and still stands apart from its neighbours.
  task automatic extend_cases(input int c);
    for (int range = 0; range < 5; range++)
      for (int index = 0; index < 3; index++) arrive(c, 62'(3000 + 6 * range + index));
    for (int range = 0; range < 5; range++) arrive(c, 62'(3003 + 6 * range));
    request(c, 4);
    for (int range = 0; range < 5; range++) arrive(c, 62'(2999 + 6 * range));
    request(c, 4);
  endtask

  task automatic range_cases(input int e, input int f);
    for (int index = 0; index <= 10; index++) arrive(e, 62'(2000 - index));
    arrive(e, 62'd2010);
    arrive(e, 62'd2012);
    arrive(e, 62'd2014);
    arrive(e, 62'd2016);
    arrive(e, 62'd2012);
    arrive(e, 62'd1995);
    arrive(e, 62'd2016);
    request(e, 14);
    arrive(e, 62'd1980);                    // below the oldest of five ranges
    arrive(e, 62'd2005);                    // inside, the oldest falls off
    arrive(e, 62'd2011);
    arrive(e, 62'd2013);
    arrive(e, 62'd2015);
    request(e, 8);
    arrive(e, 62'd72016);                   // every older range ages out
    arrive(e, 62'd12016);
    arrive(e, 62'd6481);                    // exactly 65535 below
    arrive(e, 62'd6480);                    // 65536 below, dropped
    arrive(e, 62'd72026);
    request(e, 8);
    for (int index = 0; index <= 50; index++) arrive(f, 62'(200 - index), 1'b0);
    arrive(f, 62'd65700);                   // lo of the old range clamps at 65535
    request(f, 4);
  endtask

  // The pairs on j arrive back to back, so the second is compared with the op directly ahead.
  // Their low 16 bits are equal, and only the upper part of the difference tells them apart.
  task automatic limit_cases(input int g, input int h, input int j);
    arrive(g, 62'd0);
    arrive(g, PN_MAX);
    arrive(g, PN_MAX - 62'd1);
    arrive(h, PN_MAX);
    arrive(h, 62'd0);
    arrive(h, PN_MAX);
    arrive(j, 62'h0000_0000_0001_2345);
    arrive(j, 62'h0000_0100_0001_2345);     // new largest, the old range ages out
    arrive(j, 62'h0000_0000_0001_2345);     // far below the op ahead, dropped
    arrive(j, 62'h0000_0100_0001_2344);
    request(g, 6);
    request(h);
    request(j);
    arrive(j, 62'h0000_0200_0001_2344);
    arrive(j, 62'h0000_0100_0001_2344);     // 2^40 below the op ahead, dropped
    arrive(j, 62'h0000_0200_0000_2344);     // 65536 below the op ahead, dropped
    arrive(j, 62'h0000_0200_0001_2343);
    request(j, 2);
  endtask

  task automatic test_ordering();
    int conns [$];
    int dense [$];
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int h;
    // Slice 1, bank 0: rows 0, 4, 8, ... share the bank.
    a = conn_of(1, 0);
    b = conn_of(1, 4);
    c = conn_of(1, 8);
    d = conn_of(1, 12);
    e = conn_of(1, 16);
    f = conn_of(1, 20);
    g = conn_of(1, 24);
    h = conn_of(1, 28);
    conns = '{a, b, c, d, e, f, g, h, conn_of(2, 0), conn_of(3, 5), conn_of(0, 9)};
    dense = conns;

    // BACK-TO-BACK ON ONE CONNECTION WITH RACING REQUESTS
    for (int index = 0; index < 40; index++) arrive(a, 62'(1000 + index), index % 3 != 2);
    for (int index = 0; index < 10; index++) request(a, (index % 2 == 0) ? 1 : 3);
    settle(16);

    // ONE BANK: A-B-A, A-B-C-A, A-B-C-D-A
    arrive(b, 62'd900);
    arrive(c, 62'd3);
    settle(16);
    arrive(b, 62'd1000);
    arrive(c, 62'd5);
    arrive(b, 62'd1001);
    arrive(a, 62'd1041);
    arrive(b, 62'd1003);
    arrive(a, 62'd1040);
    arrive(a, 62'd1045);
    arrive(b, 62'd1002);
    arrive(c, 62'd7);
    arrive(a, 62'd1043);
    arrive(a, 62'd1047);
    arrive(b, 62'd999);
    arrive(c, 62'd6);
    arrive(d, 62'd1);
    arrive(a, 62'd1044);
    arrive(a, 62'd1046);
    request(b, 20);
    request(a);
    request(c);
    request(d);
    settle(16);
    arrive(a, 62'd1050);
    arrive(a, 62'd1052);
    arrive(a, 62'd1051);
    arrive(b, 62'd1010);
    arrive(a, 62'd1049);
    arrive(a, 62'd1048);
    request(a, 2);
    request(b, 0);
    settle(16);

    // REORDER, DUPLICATES, GAPS, MERGES, AGING, DROPS
    // Each slice has its own merge unit, so every slice gets the same cases.
    for (int slice = 0; slice < 4; slice++) begin
      range_cases(conn_of(slice, 16), conn_of(slice, 20));
      extend_cases(conn_of(slice, 36));
      conns.push_back(conn_of(slice, 36));
      if (slice != 1) begin
        conns.push_back(conn_of(slice, 16));
        conns.push_back(conn_of(slice, 20));
      end
    end
    settle(16);

    // PACKET NUMBERS 0 AND 2^62 - 1, JUMPS ABOVE BIT 15
    for (int slice = 0; slice < 4; slice++) begin
      limit_cases(conn_of(slice, 24), conn_of(slice, 28), conn_of(slice, 32));
      if (slice != 1) begin
        conns.push_back(conn_of(slice, 24));
        conns.push_back(conn_of(slice, 28));
      end
      conns.push_back(conn_of(slice, 32));
    end
    settle(16);

    // DENSE RANDOM ON ONE BANK, REQUESTS RACING ARRIVALS
    for (int index = 0; index < 500; index++) begin
      int target;
      target = dense[$urandom_range(dense.size() - 1)];
      arrive(target, 62'(3000 + $urandom_range(400)), $urandom_range(99) < 60);
      if (index % 3 == 0) request(target, index % 2);
    end
    settle(16);
    audit(conns);
    check_counters();
    immediate_notices();
  endtask

  // Time moves about one microsecond in 850 cycles here, so no deadline can pass and every
  // notice comes from an IMMEDIATE. The arrivals are spaced so that each IMMEDIATE finds the
  // due FIFO empty, where no reservation of the sweep can fill it, and none may be dropped.
  task automatic immediate_notices();
    int     targets [$];
    int     seen [$];
    longint start;
    for (int row = 100; row < 112; row++) targets.push_back(conn_of(0, row));
    foreach (targets[index]) arrive(targets[index], 62'd10);
    settle(16);
    start = cycle;
    foreach (targets[index]) arrive(targets[index], 62'd12, 1'b1, 6);
    settle(64);
    foreach (targets[index]) begin
      int count;
      count = 0;
      foreach (notice_time[targets[index]][position])
        if (notice_time[targets[index]][position] > start) begin
          count++;
          seen.push_back(int'(notice_time[targets[index]][position]));
        end
      if (count != 1)
        fail($sformatf("conn %0d got %0d due notices for one IMMEDIATE with the due FIFO empty",
                       targets[index], count));
    end
    for (int index = 1; index < seen.size(); index++)
      if (seen[index] <= seen[index - 1])
        fail("IMMEDIATE notices of one slice left out of their pipeline order");
    audit(targets);
  endtask

  // FRAMES
  // Builds a row of 1 to 5 ranges from the oldest packet up, with gaps of 1, 2 or 4 varint
  // bytes, mostly short ranges and now and then one over 63 packets, a largest packet number
  // of 1, 2, 4 or 8 bytes and an ACK Delay of 1, 2 or 4 bytes at exponent 0. The arrivals are
  // not ack-eliciting, so the timer stays out of it.
  task automatic random_shape(input int c);
    int          count;
    int          gaps [4];
    int          lengths [5];
    longint      total;
    longint      largest;
    int          age;
    count = $urandom_range(5, 1);
    for (int i = 0; i < 5; i++) lengths[i] = ($urandom_range(9) == 0) ? $urandom_range(70, 64) : $urandom_range(3);
    for (int i = 0; i < 4; i++)
      case ($urandom_range(2))
        0:       gaps[i] = $urandom_range(63);
        1:       gaps[i] = $urandom_range(16383, 64);
        default: gaps[i] = $urandom_range(21000, 16384);
      endcase
    total = lengths[0];
    for (int i = 1; i < count; i++) total += longint'(gaps[i - 1] + 2 + lengths[i]);
    case ($urandom_range(3))
      0:       largest = total + longint'($urandom_range(2));
      1:       largest = longint'($urandom_range(16383, 64));
      2:       largest = longint'($urandom_range(32'h3FFF_FFFF, 16384));
      default: largest = {2'b00, 30'($urandom), 32'($urandom)} | (longint'(1) << 40);
    endcase
    if (largest < total) largest = total + 16384;
    case ($urandom_range(2))
      0:       age = $urandom_range(60);
      1:       age = $urandom_range(16000, 70);
      default: age = $urandom_range(90000, 17000);
    endcase

    build_ranges(c, count, lengths, gaps, largest, age);
  endtask

  // Oldest range first, each from its low end up to its high end. lengths[i] is lo_i - hi_i
  // (First ACK Range for i = 0) and gaps[i - 1] the Gap field before range i.
  task automatic build_ranges(input int c, input int count, input int lengths [5], input int gaps [4],
                              input longint largest, input int age);
    longint high;
    longint low;
    for (int i = count - 1; i >= 0; i--) begin
      high = 0;
      for (int j = 1; j <= i; j++) high += longint'(lengths[j - 1] + gaps[j - 1] + 2);
      low = high + longint'(lengths[i]);
      for (longint offset = low; offset >= high; offset--)
        arrive(c, 62'(largest - offset), 1'b0, 0, (offset == 0) ? age : 1);
    end
  endtask

  // FIELD PLACEMENT
  // Field k of a frame is First ACK Range for k = 0, then the Gap and the Length of ranges 1 to
  // 4. Each is made to end at every byte that it can reach, in every size that its value can
  // take here: a gap in 1, 2 or 4 bytes and a length in 1 or 2 (a 4-byte length would need
  // 16,384 arrivals). The sizes of Largest Acknowledged, ACK Delay and the fields ahead of k
  // put the end there. At most three gaps take 4 bytes, so that every offset stays within
  // 65,535, and a 2-byte length, which costs 65 arrivals, is used only where nothing else fits.
  typedef struct {
    int largest_bytes;
    int delay_bytes;
    int sizes [9];
    int count;
  } layout_t;

  localparam int VARINT_LOW [4] = '{0, 64, 16384, 32'h4000_0000};

  function automatic int size_code(int size);
    return (size == 1) ? 0 : (size == 2) ? 1 : (size == 4) ? 2 : 3;
  endfunction

  function automatic int field_value(int k, int size);
    if (k % 2 == 0) return (size == 1) ? 0 : 64;
    return (size == 1) ? 5 : (size == 2) ? 64 + k : 16384 + k;
  endfunction

  function automatic longint oldest_offset(layout_t layout);
    longint total;
    total = 0;
    for (int j = 0; j < 2 * layout.count - 1; j++)
      total += longint'(field_value(j, layout.sizes[j]) + ((j % 2 == 1) ? 2 : 0));
    return total;
  endfunction

  function automatic bit field_layout(input int k, input int size, input int field_end,
                                      output layout_t layout);
    int gap_count;
    int length_count;
    int long_gaps;
    int base;
    int extra;
    int two_gaps;
    layout.count = (k == 0) ? 1 : (k + 1) / 2 + 1;
    gap_count = k / 2;
    length_count = (k + 1) / 2;
    for (int long_lengths = 0; long_lengths <= length_count; long_lengths++)
      for (int largest_bytes = 1; largest_bytes <= 8; largest_bytes *= 2)
        for (int delay_bytes = 1; delay_bytes <= 4; delay_bytes *= 2) begin
          base = 2 + largest_bytes + delay_bytes + size + gap_count + length_count;
          extra = field_end - base - long_lengths;
          if (extra < 0) continue;
          long_gaps = 0;
          while (long_gaps <= gap_count && long_gaps + ((size == 4) ? 1 : 0) <= 3) begin
            two_gaps = extra - 3 * long_gaps;
            if (two_gaps >= 0 && two_gaps <= gap_count - long_gaps) begin
              int gap_index;
              int length_index;
              gap_index = 0;
              length_index = 0;
              for (int j = 0; j < 9; j++) layout.sizes[j] = 1;
              for (int j = 0; j < k; j++)
                if (j % 2 == 1) begin
                  layout.sizes[j] = (gap_index < long_gaps) ? 4 : (gap_index < long_gaps + two_gaps) ? 2 : 1;
                  gap_index++;
                end else begin
                  layout.sizes[j] = (length_index < long_lengths) ? 2 : 1;
                  length_index++;
                end
              layout.sizes[k] = size;
              layout.largest_bytes = largest_bytes;
              layout.delay_bytes = delay_bytes;
              if (oldest_offset(layout) <= 65535
                  && (largest_bytes == 8 || oldest_offset(layout) + longint'(k) < longint'(VARINT_LOW[size_code(largest_bytes) + 1])))
                return 1'b1;
            end
            long_gaps++;
          end
        end
    return 1'b0;
  endfunction

  task automatic field_placement(inout int next_row);
    int     batch [$];
    int     reached;
    layout_t layout;
    reached = 0;
    for (int k = 0; k < 9; k++)
      for (int size = 1; size <= ((k % 2 == 1) ? 4 : 2); size *= 2)
        for (int field_end = 5 + k; field_end <= 18 + 4 * k; field_end++) begin
          int     c;
          int     lengths [5];
          int     gaps [4];
          longint largest;
          if (!field_layout(k, size, field_end, layout)) continue;
          c = conn_of(next_row % 4, next_row / 4);
          next_row++;
          for (int i = 0; i < 5; i++) lengths[i] = (2 * i < 9) ? field_value(2 * i, layout.sizes[2 * i]) : 0;
          for (int i = 0; i < 4; i++) gaps[i] = field_value(2 * i + 1, layout.sizes[2 * i + 1]);
          largest = longint'(VARINT_LOW[size_code(layout.largest_bytes)]);
          if (largest < oldest_offset(layout)) largest = oldest_offset(layout);
          largest += longint'(k);
          build_ranges(c, layout.count, lengths, gaps, largest,
                       (layout.delay_bytes == 1) ? 5 : (layout.delay_bytes == 2) ? 1000 : 20000);
          batch.push_back(c);
          reached++;
          if (batch.size() == 16) begin
            settle(16);
            foreach (batch[index]) request(batch[index]);
            settle(16);
            batch.delete();
          end
        end
    settle(16);
    foreach (batch[index]) request(batch[index]);
    settle(16);
    $display("frames: %0d field placements", reached);
    if (reached < FIELD_PLACEMENTS) fail($sformatf("only %0d field placements could be built", reached));
  endtask

  task automatic test_frames();
    int conns [$];
    int shapes [$];
    int short_conns [$];
    int mixed [$];
    int empty_conn;
    int placement_row;
    int checked;
    bit slow_seen;
    longint owed;
    longint drained_at;
    real interval;
    longint stall_end;
    int first;
    bit drained;
    ahb_write(REG_EXPONENT, 32'd0);
    for (int slice = 0; slice < 4; slice++)
      for (int row = 0; row < 8; row++) begin
        int c;
        c = conn_of(slice, 40 + row * 37);
        conns.push_back(c);
        build_five_ranges(c, 62'h0000_0123_4567_0000 + 62'(c * 100000), 20000);
      end
    for (int index = 0; index < 8; index++) begin
      int c;
      c = conn_of(index % 4, 300 + index);
      short_conns.push_back(c);
      arrive(c, 62'(77 + index));
    end
    empty_conn = conn_of(2, 511);
    settle(QUIET_CYCLES);

    // BACK-TO-BACK TWO-WORD FRAMES
    frame_log.delete();
    flood_conns = conns;
    flood_position = 0;
    request_flood = 1'b1;
    while (frame_log.size() < 80) @(posedge clk);
    request_flood = 1'b0;
    settle(4);
    interval = mean_interval(frame_log, 8, 64);
    $display("frames: 64 two-word frames at %0.3f cycles each", interval);
    $display("FIGURE frame_interval_cycles %0.3f", interval);

    // DIPS, SHORT AND EMPTY FRAMES MIXED
    frm_dip_percent = 35;
    mixed = conns;
    foreach (short_conns[index]) mixed.push_back(short_conns[index]);
    mixed.push_back(empty_conn);
    mixed.shuffle();
    flood_conns = mixed;
    flood_position = 0;
    request_flood = 1'b1;
    cycles(600);
    request_flood = 1'b0;
    settle(4);
    frm_dip_percent = 0;

    // EXPONENTS 20 AND 3
    ahb_write(REG_EXPONENT, 32'd20);
    foreach (conns[index]) if (index % 4 == 0) request(conns[index]);
    settle(4);
    ahb_write(REG_EXPONENT, 32'd3);
    foreach (mixed[index]) if (index % 3 == 0) request(mixed[index]);
    settle(4);

    // RANDOM SHAPES
    // Every field takes a random varint length, so that each field ends at many different
    // bytes of the two words.
    ahb_write(REG_EXPONENT, 32'd0);
    for (int slice = 0; slice < 4; slice++)
      for (int row = 400; row < 416; row++) begin
        random_shape(conn_of(slice, row));
        shapes.push_back(conn_of(slice, row));
      end
    settle(16);
    foreach (shapes[index]) request(shapes[index]);
    settle(16);
    placement_row = 416 * 4;
    field_placement(placement_row);

    // STALL, THEN DRAIN AT ONE REQUEST IN THREE CYCLES
    // The stall fills the buffer until the room kept for frames in flight stops requests, so
    // that more than half of its 64 entries hold frames. The requests cycle through 33 rows,
    // so an entry that overwrote the one 32 places ahead of it shows a different row. With
    // frm_ready high again frames leave at one every two cycles while new ones come one in
    // three, so the buffer empties within a few hundred cycles and requests go back to one in
    // two.
    ahb_write(REG_EXPONENT, 32'd0);
    frame_log.delete();
    accept_log.delete();
    flood_conns = conns;
    flood_conns.push_back(short_conns[0]);
    flood_position = 0;
    request_flood = 1'b1;
    cycles(40);
    frm_stall_from = cycle;
    frm_stall_until = cycle + 200;
    cycles(200);
    stall_end = cycle;
    owed = requests_taken - frames_taken;
    if (owed <= 32) fail_later($sformatf("the stall left only %0d frames owed, so the staging buffer stayed half empty", owed));

    // Every frame presented after the stall must follow the one before within three cycles,
    // the required rate, and not merely on average. The frame held through the stall was
    // presented before it and is left out. Frames still in the encoder when the buffer
    // empties come out within a few cycles of it.
    first = frame_log.size();
    checked = first;
    slow_seen = 1'b0;
    drained = 1'b0;
    drained_at = -1;
    while ((drained_at < 0 || cycle - drained_at < 16) && cycle - stall_end < 1200) begin
      @(posedge clk);
      if (!drained && accept_log.size() >= 2 && accept_log[accept_log.size() - 1] > stall_end
          && accept_log[accept_log.size() - 1] - accept_log[accept_log.size() - 2] == 2) begin
        drained = 1'b1;
        drained_at = cycle;
      end
      while (checked < frame_log.size()) begin
        if (frame_log[checked] <= stall_end) begin
          first = checked + 1;
        end else if (checked > first && !slow_seen && frame_log[checked] - frame_log[checked - 1] > 3) begin
          fail_later($sformatf("frame %0d after the stall came %0d cycles after the one before",
                               checked - first, frame_log[checked] - frame_log[checked - 1]));
          slow_seen = 1'b1;
        end
        checked++;
      end
    end
    if (!drained) fail_later("staging buffer did not drain after a frm_ready stall");
    if (frame_log.size() - first < owed - 1)
      fail_later($sformatf("%0d frames were owed at the end of the stall and only %0d came out while the buffer drained",
                           owed, frame_log.size() - first));
    if (frame_log.size() - first >= 2) begin
      interval = mean_interval(frame_log, first, frame_log.size() - first - 1);
      $display("frames: %0d frames (%0d owed) in the %0d cycles after the stall, %0.3f cycles each",
               frame_log.size() - first, owed, cycle - stall_end, interval);
    end
    request_flood = 1'b0;
    settle(4);

    audit(mixed);
  endtask

  // LATENCY
  task automatic test_latency();
    int targets [$];
    longint worst;
    build_five_ranges(conn_of(3, 200), 62'd5_000_000_000, 900);
    arrive(conn_of(0, 17), 62'd12);
    arrive(conn_of(1, 99), 62'd40000);
    arrive(conn_of(1, 99), 62'd39990);
    targets = '{conn_of(3, 200), conn_of(0, 17), conn_of(1, 99), conn_of(2, 333)};
    settle(QUIET_CYCLES);
    latency_log.delete();
    for (int round = 0; round < 3; round++)
      foreach (targets[index]) begin
        request(targets[index]);
        settle(20);
      end
    worst = 0;
    foreach (latency_log[index]) begin
      if (latency_log[index] != 10)
        fail($sformatf("uncontended request gave its first word after %0d cycles, the specification states 10",
                       latency_log[index]));
      if (latency_log[index] > worst) worst = latency_log[index];
    end
    $display("latency: %0d uncontended requests", latency_log.size());
    $display("FIGURE ack_latency_cycles %0d", worst);
    ahb_write(REG_EXPONENT, 32'd0);
    foreach (targets[index]) request(targets[index]);
    settle(20);
    ahb_write(REG_EXPONENT, 32'd20);
    foreach (targets[index]) request(targets[index]);
    settle(20);
    ahb_write(REG_EXPONENT, 32'd3);
    audit(targets);
    check_register_map();
    ahb_write(REG_EXPONENT, 32'd21, 1'b1);
    ahb_expect(REG_EXPONENT, 32'd3);
  endtask

  // TIMER
  task automatic test_timer();
    int background [$];
    int chase [$];
    int quick [$];
    int touched [$];
    int lone;
    int idle_conns [$];
    longint idle_deadlines [$];
    longint worst;
    int rearms;
    bit rearmed [512];
    longint deadline_at;
    longint wave;
    longint start;
    rearms = 0;
    foreach (rearmed[row]) rearmed[row] = 1'b0;
    // Time runs at 8 us a cycle and wraps at 2^24 about 1,500 cycles in.
    now_offset = now_offset + (longint'(1) << 24) - 12000 - now_abs;
    now_step = 8;
    cycles(2);
    for (int slice = 1; slice < 4; slice++)
      for (int row = 0; row < 32; row++) begin
        int c;
        c = conn_of(slice, row * 13 + 5);
        background.push_back(c);
        next_pn[c] = 62'(500 + row);
      end
    workload_conns = background;
    workload_percent = 60;
    eliciting_percent = 90;
    answer_notices = 1'b1;
    workload_on = 1'b1;

    // A LONE ARMED CONNECTION UNDER LOAD
    // Its arrival time is 23,400 us old, so the default 25 ms runs out 200 cycles later. The
    // quick ones are read idle before that and must get no notice.
    lone = conn_of(0, 1);
    start = cycle;
    arrive(lone, 62'd77, 1'b1, 0, 23400);
    for (int index = 0; index < 4; index++) begin
      quick.push_back(conn_of(0, 2 + index));
      arrive(conn_of(0, 2 + index), 62'd10, 1'b1, 0, 23400);
      request(conn_of(0, 2 + index), 20);
    end

    // CHECK RESULT AGAINST A NEWER ARM
    // Rows 8 to 511 of slice 0 arm with one deadline. Odd rows stay pending, so that their
    // notices show where the sweep is. Even rows are read idle, and the sweep's CHECK finds
    // each of them idle unless a new arm gets there first. After the notice of odd row r the
    // new arm of even row r + 3 is sent, delayed by 0 to 15 cycles in turn, so that the arms
    // step through the cycles around that row's stale CHECK.
    for (int row = 8; row < 512; row++) chase.push_back(conn_of(0, row));
    foreach (chase[index])
      arrive(chase[index], 62'(100 + index), 1'b1, 0, 25000 - 8 * (2600 - index));
    foreach (chase[index]) if (index % 2 == 0) request(chase[index], (index == 0) ? 520 : 0);
    deadline_at = start + 2600;
    while (cycle < deadline_at) @(posedge clk);
    if (request_script.size() > 0) fail("chase READOUTs were not all taken before the deadline");
    workload_on = 1'b0;
    wave = cycle;
    notice_feed.delete();
    feed_notices = 1'b1;
    while (cycle - wave < 3000) begin
      @(posedge clk);
      while (notice_feed.size() > 0) begin
        int c;
        int target;
        c = notice_feed.pop_front();
        target = c / 4 + 3;
        if (c % 4 == 0 && c / 4 >= 8 && (c / 4) % 2 == 1 && target < 512 && !rearmed[target]) begin
          rearmed[target] = 1'b1;
          arrive(conn_of(0, target), 62'(1000 + target), 1'b1, (target / 2) % 16, 0);
          rearms++;
        end
      end
    end
    feed_notices = 1'b0;
    $display("timer: %0d rows armed again behind the sweep", rearms);
    if (rearms < 100) fail($sformatf("only %0d rows could be armed again behind the sweep", rearms));

    // Remaining background deadlines
    while (watch_list.size() > 0 && cycle - wave < 6200 + NOTICE_LIMIT) @(posedge clk);
    answer_notices = 1'b0;
    settle(16);
    $display("timer: %0d due notices, %0d requests", notices_taken, requests_taken);
    touched = '{lone, chase[0], chase[200], chase[503], background[0], background[50]};

    // MAX_ACK_DELAY OF THE ARMS, IDLE SWEEP
    // Rows 6 and 7 of every slice are opened with 127 ms and 3,968 ms and armed with arrival
    // times so old that each deadline comes about 2,700 cycles later. An arm that lost one of
    // bits 5 to 11 of its max_ack_delay would expire more than a sweep pass early, and its
    // notice would have no cause. Nothing else needs the timer port meanwhile, so each notice
    // must follow its deadline within one idle pass of 2,048 cycles.
    for (int slice = 0; slice < 4; slice++) begin
      init_conn(conn_of(slice, 6), 12'd127);
      init_conn(conn_of(slice, 7), 12'd3968);
    end
    start = cycle;
    for (int slice = 0; slice < 4; slice++) begin
      arrive(conn_of(slice, 6), 62'd40, 1'b1, 0, 127000 - 24000);
      arrive(conn_of(slice, 7), 62'd40, 1'b1, 0, 3968000 - 24000);
    end
    settle(16);
    for (int slice = 0; slice < 4; slice++)
      for (int row = 6; row < 8; row++) begin
        idle_conns.push_back(conn_of(slice, row));
        idle_deadlines.push_back(watch_deadline_us[conn_of(slice, row)]);
      end
    while (watch_list.size() > 0 && cycle - start < 4000 + NOTICE_LIMIT) @(posedge clk);
    worst = 0;
    foreach (idle_conns[index]) begin
      longint reached;
      reached = deadline_sample(idle_deadlines[index]);
      if (reached >= 0 && last_notice[idle_conns[index]] - reached > worst) worst = last_notice[idle_conns[index]] - reached;
      if (reached >= 0 && last_notice[idle_conns[index]] - reached > IDLE_PASS + IDLE_SLACK)
        fail($sformatf("conn %0d got its notice %0d cycles after its deadline with the timer port idle",
                       idle_conns[index], last_notice[idle_conns[index]] - reached));
      touched.push_back(idle_conns[index]);
    end
    $display("timer: notices at most %0d cycles after their deadlines with the port idle", worst);
    foreach (quick[index]) touched.push_back(quick[index]);
    audit(touched);
  endtask

  // IMMEDIATE ACK ON REORDERING AND ON A NEW GAP
  // Time runs at about one microsecond in 850 cycles, so a 25 ms deadline is never reached
  // unless an arrival is given an old time on purpose.
  function automatic longint taken_at(int c, logic [61:0] pn);
    for (int index = history[c].size() - 1; index >= 0; index--)
      if (history[c][index].kind == ITEM_ARRIVE && history[c][index].pn == pn) return history[c][index].accepted;
    return -1;
  endfunction

  function automatic int notices_since(int c, longint from);
    int count;
    count = 0;
    foreach (notice_time[c][index]) if (notice_time[c][index] > from) count++;
    return count;
  endfunction

  function automatic longint notice_after(int c, longint from);
    foreach (notice_time[c][index]) if (notice_time[c][index] > from) return notice_time[c][index];
    return -1;
  endfunction

  // Rows that hold [first, last] and whose frames were sent, so that they are idle.
  task automatic sent_conns(input int conns [$], input logic [61:0] first = 62'd100,
                            input logic [61:0] last = 62'd110);
    foreach (conns[index])
      for (longint pn = longint'(first); pn <= longint'(last); pn++) arrive(conns[index], 62'(pn));
    settle(16);
    foreach (conns[index]) request(conns[index]);
    settle(16);
  endtask

  // Since the arrival of first, conn c must get one notice for each arrival in causes, in that
  // order, each within AT_ONCE of its arrival, and no other.
  int worst_at_once = 0;

  function automatic void expect_at_once(int c, logic [61:0] first, logic [61:0] causes [$], string name);
    longint seen [$];
    longint taken;
    longint from;
    from = taken_at(c, first);
    if (from < 0) begin
      fail($sformatf("%s: arrival %0d of conn %0d was not taken", name, first, c));
      return;
    end
    foreach (notice_time[c][index]) if (notice_time[c][index] > from) seen.push_back(notice_time[c][index]);
    if (seen.size() != causes.size()) begin
      fail($sformatf("%s: conn %0d got %0d due notices from arrival %0d on, expected %0d", name, c, seen.size(),
                     first, causes.size()));
      return;
    end
    foreach (causes[index]) begin
      taken = taken_at(c, causes[index]);
      if (seen[index] <= taken || seen[index] - taken > AT_ONCE) begin
        fail($sformatf("%s: conn %0d got due notice %0d %0d cycles after arrival %0d, at once is %0d", name, c,
                       index, seen[index] - taken, causes[index], AT_ONCE));
        return;
      end
      if (seen[index] - taken > worst_at_once) worst_at_once = int'(seen[index] - taken);
    end
  endfunction

  // The notice of conn c, dropped at the full due FIFO, must come from the deadline of the arm
  // taken at edge armed, neither before it nor later than an idle sweep pass after it.
  function automatic void expect_deadline_notice(int c, longint armed, longint dropped, string name);
    longint reached;
    longint seen;
    reached = deadline_sample(watch_deadline_us[c]);
    seen = notice_after(c, dropped);
    if (watch_index[c] < 0 || history[c][watch_index[c]].accepted != armed)
      fail($sformatf("%s: conn %0d is not watched from its arm at %0d", name, c, armed));
    else if (reached < 0 || seen < 0)
      fail($sformatf("%s: conn %0d got no due notice by the deadline (reached at %0d) of its arm at %0d",
                     name, c, reached, armed));
    else if (seen < reached)
      fail($sformatf("%s: conn %0d got a notice at %0d, before its deadline at %0d, so the notice was not dropped",
                     name, c, seen, reached));
    else if (seen - reached > IDLE_PASS + IDLE_SLACK)
      fail($sformatf("%s: conn %0d got its notice %0d cycles after the deadline of its arm at %0d",
                     name, c, seen - reached, armed));
    else
      $display("immediate: %s, notice %0d cycles after the deadline", name, seen - reached);
  endfunction

  task automatic test_immediate();
    int     sent [$];
    int     phases [$];
    int     fillers [$];
    int     bursts [$];
    int     touched [$];
    int     far;
    int     armed_conn;
    int     pending_conn;
    int     dropped_conn;
    int     filled;
    longint start;
    longint armed;
    longint dropped;
    longint burst_start;

    // ONE CASE AT A TIME
    for (int index = 0; index < 8; index++) sent.push_back(conn_of(index % 4, 10 + index));
    far = conn_of(0, 30);
    pending_conn = conn_of(1, 30);
    sent_conns(sent);
    sent_conns('{far}, 62'd70100, 62'd70110);
    arrive(pending_conn, 62'd100);
    settle(16);
    start = cycle;
    arrive(sent[0], 62'd95, 1'b1, 64);
    arrive(sent[1], 62'd113, 1'b1, 64);
    arrive(sent[2], 62'd111, 1'b1, 64);
    arrive(sent[3], 62'd105, 1'b1, 64);
    arrive(sent[4], 62'd110, 1'b1, 64);
    arrive(sent[5], 62'd95, 1'b0, 64);
    arrive(sent[6], 62'd113, 1'b0, 64);
    arrive(sent[7], 62'd99, 1'b1, 64);
    arrive(far, 62'd70110 - 62'd65536, 1'b1, 64);
    arrive(pending_conn, 62'd102, 1'b1, 64);
    settle(256);
    expect_at_once(sent[0], 62'd95, '{62'd95}, "reordered below L");
    expect_at_once(sent[1], 62'd113, '{62'd113}, "past a gap above L + 1");
    expect_at_once(sent[2], 62'd111, '{}, "in order");
    expect_at_once(sent[3], 62'd105, '{}, "duplicate");
    expect_at_once(sent[4], 62'd110, '{}, "duplicate of L");
    expect_at_once(sent[5], 62'd95, '{}, "non-eliciting below L");
    expect_at_once(sent[6], 62'd113, '{}, "non-eliciting past a gap");
    expect_at_once(sent[7], 62'd99, '{62'd99}, "range 0 grown down");
    expect_at_once(far, 62'd70110 - 62'd65536, '{}, "ignored");
    expect_at_once(pending_conn, 62'd102, '{62'd102}, "IMMEDIATE on a pending row");
    foreach (sent[index]) touched.push_back(sent[index]);
    touched.push_back(far);
    touched.push_back(pending_conn);

    // Every phase of the sweep's guaranteed port slot, which an ARM_NOW write must wait out
    for (int index = 0; index < 16; index++) phases.push_back(conn_of(index % 4, 20 + index / 4));
    sent_conns(phases);
    foreach (phases[index]) arrive(phases[index], 62'd95 - 62'(index), 1'b1, 33 + index);
    settle(64);
    foreach (phases[index]) begin
      expect_at_once(phases[index], 62'd95 - 62'(index), '{62'd95 - 62'(index)}, $sformatf("phase %0d", index % 8));
      touched.push_back(phases[index]);
    end

    // BACK TO BACK TO ONE CONNECTION
    for (int slice = 0; slice < 4; slice++) bursts.push_back(conn_of(slice, 40));
    sent_conns(bursts);
    arrive(bursts[0], 62'd95);
    arrive(bursts[0], 62'd113);
    arrive(bursts[0], 62'd111);
    arrive(bursts[0], 62'd96);
    arrive(bursts[1], 62'd111, 1'b1, 64);
    arrive(bursts[1], 62'd113);
    arrive(bursts[2], 62'd113, 1'b1, 64);
    arrive(bursts[2], 62'd111);
    arrive(bursts[3], 62'd111, 1'b1, 64);
    arrive(bursts[3], 62'd112);
    arrive(bursts[3], 62'd114);
    settle(256);
    burst_start = taken_at(bursts[0], 62'd95);
    if (taken_at(bursts[0], 62'd96) - burst_start != 3)
      fail($sformatf("four arrivals to conn %0d were taken in %0d cycles", bursts[0],
                     taken_at(bursts[0], 62'd96) - burst_start + 1));
    expect_at_once(bursts[0], 62'd95, '{62'd95, 62'd113}, "below L, then past a gap");
    expect_at_once(bursts[1], 62'd111, '{62'd113}, "in order, then past a gap");
    expect_at_once(bursts[2], 62'd113, '{62'd113, 62'd111}, "past a gap, then into it");
    expect_at_once(bursts[3], 62'd111, '{62'd112}, "in order twice, then past a gap");
    foreach (bursts[index]) touched.push_back(bursts[index]);

    // ONE ARRIVAL A CYCLE OVER THE SLICES
    // Every slice arms at once in the same few cycles, so the four writes share the timer port.
    bursts.delete();
    for (int slice = 0; slice < 4; slice++) bursts.push_back(conn_of(slice, 41));
    sent_conns(bursts);
    foreach (bursts[index]) arrive(bursts[index], 62'd90 + 62'(index));
    foreach (bursts[index]) arrive(bursts[index], 62'd120 + 62'(index));
    settle(256);
    foreach (bursts[index]) begin
      expect_at_once(bursts[index], 62'd90 + 62'(index), '{62'd90 + 62'(index), 62'd120 + 62'(index)},
                     $sformatf("slice %0d of four, below L, then past a gap", index));
      touched.push_back(bursts[index]);
    end
    $display("immediate: every notice at most %0d cycles after its arrival", worst_at_once);

    // DROPPED AT A FULL DUE FIFO
    // With due_ready low, 24 rows arm at once, and the first 16 fill the FIFO. Then one
    // row arms at once and a pending row takes a second ack-eliciting arrival, and both
    // notices are dropped. Their deadlines are 3 and 4 us away, and the second arrival's own
    // deadline would be 25 ms away, so a notice near 4 us shows that the IMMEDIATE left the
    // first deadline in place.
    for (int index = 0; index < 24; index++) fillers.push_back(conn_of(index % 4, 50 + index));
    dropped_conn = conn_of(1, 80);
    armed_conn = conn_of(2, 80);
    sent_conns(fillers);
    sent_conns('{dropped_conn, armed_conn});
    arrive(armed_conn, 62'd111, 1'b1, 0, 25000 - 4);
    settle(16);
    armed = taken_at(armed_conn, 62'd111);
    due_dip_percent = 100;
    cycles(4);
    start = cycle;
    foreach (fillers[index]) arrive(fillers[index], 62'd113);
    settle(64);
    arrive(dropped_conn, 62'd95, 1'b1, 0, 25000 - 3);
    arrive(armed_conn, 62'd113, 1'b1, 1, 1);
    settle(64);
    dropped = taken_at(dropped_conn, 62'd95);
    due_dip_percent = 0;
    cycles(64);
    filled = 0;
    foreach (fillers[index]) filled += notices_since(fillers[index], start);
    if (filled != DUE_ENTRIES)
      fail($sformatf("%0d rows armed at once with due_ready low gave %0d notices, the due FIFO holds %0d",
                     fillers.size(), filled, DUE_ENTRIES));
    if (notices_since(fillers[0], start) != 1)
      fail($sformatf("the first row to arm with due_ready low (conn %0d) got %0d notices", fillers[0],
                     notices_since(fillers[0], start)));
    while ((notice_after(dropped_conn, dropped) < 0 || notice_after(armed_conn, dropped) < 0)
           && cycle - start < 8000) @(posedge clk);
    expect_deadline_notice(dropped_conn, dropped, dropped, "ARM_NOW dropped at a full due FIFO");
    expect_deadline_notice(armed_conn, armed, dropped, "IMMEDIATE dropped on a pending row");
    touched.push_back(dropped_conn);
    touched.push_back(armed_conn);
    foreach (fillers[index]) touched.push_back(fillers[index]);
    audit(touched);
    check_counters();
  endtask

  // INIT
  task automatic test_init();
    int background [$];
    int targets [$];
    logic [11:0] mads [$];
    int queued;
    int backed;
    int others [$];
    int fresh [$];
    longint started;
    now_step = 8;
    for (int index = 0; index < 128; index++) begin
      int c;
      c = conn_of(index % 4, 100 + index);
      background.push_back(c);
      next_pn[c] = 62'(7000 + index);
    end
    targets = '{conn_of(0, 7), conn_of(1, 7), conn_of(2, 7), conn_of(3, 7), conn_of(1, 8), conn_of(2, 9)};
    mads = '{12'd0, 12'd1, 12'd2, 12'd5, 12'd4095, 12'd30};
    arrive(targets[0], 62'd55);
    arrive(targets[4], 62'd66);
    arrive(targets[4], 62'd69);
    settle(QUIET_CYCLES);

    // INIT DURING TRAFFIC
    workload_conns = background;
    workload_percent = 80;
    answer_notices = 1'b1;
    workload_on = 1'b1;
    cycles(200);
    foreach (targets[index]) begin
      init_conn(targets[index], mads[index]);
      ahb_expect(REG_DEFAULT_MAD, 32'(cfg_default_mad));
    end
    foreach (targets[index]) request(targets[index]);
    cycles(100);
    foreach (targets[index]) begin
      arrive(targets[index], 62'd1000);
      if (index % 2 == 0) arrive(targets[index], 62'd1001);
    end
    started = cycle;
    while (cycle - started < 4000 + NOTICE_LIMIT) begin
      bit open;
      @(posedge clk);
      open = 1'b0;
      foreach (targets[index]) if (watch_index[targets[index]] >= 0 && watched[targets[index]]) open = 1'b1;
      if (!open && cycle - started > 400) break;
    end
    workload_on = 1'b0;
    settle(16);

    // INIT BEHIND QUEUED ARRIVALS OF THE SAME CONNECTION
    // The INIT write takes about 20 cycles to reach the distributor, longer than a full queue
    // needs to drain. A burst of first arms in every slice oversubscribes the timer port, so
    // the event credits hold arrivals back while READOUTs of other rows of slice 2 keep their
    // slots, and the arrivals of the connection are still queued when the INIT comes in.
    queued = conn_of(2, 200);
    for (int row = 0; row < 16; row++) begin
      others.push_back(conn_of(2, 210 + row));
      arrive(conn_of(2, 210 + row), 62'(20 + row));
    end
    arrive(queued, 62'd4000);
    settle(QUIET_CYCLES);
    flood_conns = others;
    flood_position = 0;
    request_flood = 1'b1;
    for (int row = 256; row < 512; row++)
      for (int slice = 0; slice < 4; slice++) begin
        fresh.push_back(conn_of(slice, row));
        arrive(conn_of(slice, row), 62'd1);
        if (row == 400 && slice == 3)
          for (int index = 0; index < 6; index++) arrive(queued, 62'(5000 + index));
      end
    while (tail_row[queued].largest != 62'd5005) @(posedge clk);
    started = cycle;
    init_conn(queued, 12'd9);
    $display("init: INIT write behind queued arrivals took %0d cycles", cycle - started);
    // Reads straight after the INIT must each get the register, and nothing the INIT left
    // behind in the crossing may answer them.
    repeat (24) ahb_expect(REG_DEFAULT_MAD, 32'(cfg_default_mad));
    request(queued);
    while (request_script.size() > 0 || (req_valid && int'(req_conn) == queued)) @(posedge clk);
    request_flood = 1'b0;
    settle(16);

    // INIT WITH ITS SLICE BACKED UP
    // Arrivals at one a cycle to slice 1 while other rows of it are read at one request in two
    // cycles fill its queue, so the input register holds arrivals of slice 1 when the INIT is
    // taken, and the INIT enters the queue behind them.
    backed = conn_of(1, 260);
    arrive(backed, 62'd700, 1'b0);
    settle(QUIET_CYCLES);
    flood_conns.delete();
    for (int row = 0; row < 16; row++) flood_conns.push_back(conn_of(1, 270 + row));
    flood_position = 0;
    request_flood = 1'b1;
    for (int index = 0; index < 600; index++) arrive(conn_of(1, 300 + index % 64), 62'(100 + index / 64), 1'b0);
    cycles(120);
    init_conn(backed, 12'd77);
    arrive(backed, 62'd800, 1'b0);
    while (arrival_script.size() > 0) @(posedge clk);
    request_flood = 1'b0;
    settle(16);
    others.push_back(backed);
    for (int row = 0; row < 64; row += 9) others.push_back(conn_of(1, 300 + row));

    answer_notices = 1'b0;
    foreach (targets[index]) others.push_back(targets[index]);
    others.push_back(queued);
    others.push_back(background[0]);
    for (int index = 0; index < fresh.size(); index += 37) others.push_back(fresh[index]);
    audit(others);
    check_counters();
  endtask

  // ERRORS
  task automatic inject_flip(input int c, input int column, input logic [63:0] mask);
    int row;
    row = c / 4;
    macro_fault_pkg::scope = $sformatf("u_slice%0d", c % 4);
    macro_fault_pkg::macro = $sformatf("u_rf_b%0d_c%0d", row % 4, column);
    macro_fault_pkg::flip_addr = row / 4;
    macro_fault_pkg::flip_mask = {192'd0, mask};
    macro_fault_pkg::flip_seq++;
    // A write elsewhere in the bank clocks the write port, which applies the flip.
    arrive(c + 16, 62'd1, 1'b0);
    settle(32);
  endtask

  function automatic void double_clear(input int c);
    item_t clear;
    clear = '0;
    clear.kind = ITEM_CLEAR;
    clear.mad = cfg_default_mad;
    clear.accepted = cycle;
    clear.finished = -1;
    append_item(c, clear);
    content_row[c] = row_empty(cfg_default_mad);
    expected_double++;
  endfunction

  // Every codeword bit in turn is flipped in one column of word SWEEP_WORD, which hits one row in
  // every bank of every slice, and the 16 rows are read back. Five ranges and an exponent of 0
  // put every data bit into the frame except the ACK state and max_ack_delay. Time stands
  // nearly still, so the ACK Delay shows the arrival time to the microsecond.
  localparam int SWEEP_WORD = 60;

  task automatic error_sweep();
    int targets [$];
    for (int slice = 0; slice < 4; slice++)
      for (int bank = 0; bank < 4; bank++) begin
        int c;
        c = conn_of(slice, SWEEP_WORD * 4 + bank);
        targets.push_back(c);
        build_five_ranges(c, 62'h2A5_5A5A_0000_0000 + 62'(c * 7919), 1000 + c);
      end
    settle(16);
    ahb_write(REG_EXPONENT, 32'd0);
    macro_fault_pkg::scope = "";
    macro_fault_pkg::flip_addr = SWEEP_WORD;
    for (int position = 0; position < 256; position++) begin
      macro_fault_pkg::macro = $sformatf("_c%0d", position / 64);
      macro_fault_pkg::flip_mask = 256'(1) << (position % 64);
      macro_fault_pkg::flip_seq++;
      cycles(2);
      expected_single += targets.size();
      foreach (targets[index]) request(targets[index]);
      settle(4);
    end
    check_counters();

    // Two bits in one column give every row a double error.
    macro_fault_pkg::macro = "_c1";
    macro_fault_pkg::flip_mask = 256'h3 << 40;
    macro_fault_pkg::flip_seq++;
    cycles(2);
    foreach (targets[index]) begin
      double_clear(targets[index]);
      request(targets[index]);
    end
    settle(16);
    check_counters();
    ahb_write(REG_EXPONENT, 32'd3);
    audit(targets);
  endtask

  task automatic test_errors();
    int single_conn;
    int double_conn;
    int parity_conn;
    int idle_conn;
    longint injected;
    int touched [$];
    int doubles [$];
    error_sweep();
    now_step = 8;
    single_conn = conn_of(1, 37);
    double_conn = conn_of(3, 66);
    parity_conn = conn_of(2, 2);
    idle_conn = conn_of(3, 2);
    arrive(single_conn, 62'd5000);
    arrive(single_conn, 62'd4990, 1'b0);
    arrive(single_conn, 62'd4980, 1'b0);
    settle(16);
    init_conn(double_conn, 12'd3000);
    arrive(double_conn, 62'd800);
    arrive(double_conn, 62'd790, 1'b0);
    settle(QUIET_CYCLES);

    // SINGLE-BIT ERRORS
    inject_flip(single_conn, 2, 64'h0000_0000_0002_0000);
    expected_single++;
    request(single_conn);
    settle(16);
    check_counters();
    request(single_conn);
    settle(16);
    check_counters();
    inject_flip(double_conn, 3, 64'h1000_0000_0000_0000);
    expected_single++;
    request(double_conn);
    settle(16);
    check_counters();
    arrive(double_conn, 62'd801);
    settle(QUIET_CYCLES);

    // DOUBLE-BIT ERROR
    // The row is pending with a 3 s delay. The clear gives it the 1 ms default, which the
    // next arm must use.
    ahb_write(REG_DEFAULT_MAD, 32'd1);
    inject_flip(double_conn, 0, 64'h0000_0100_0000_0008);
    double_clear(double_conn);
    request(double_conn);
    settle(16);
    check_counters();
    arrive(double_conn, 62'd900);
    settle(16);
    cycles(200);
    while (watch_list.size() > 0 && cycle < cycle_limit) @(posedge clk);

    // TIMER PARITY
    init_conn(parity_conn, 12'd4000);
    arrive(parity_conn, 62'd31);
    settle(QUIET_CYCLES);
    macro_fault_pkg::scope = "";
    macro_fault_pkg::macro = "u_ram_timer";
    macro_fault_pkg::flip_addr = parity_conn;
    macro_fault_pkg::flip_mask = 256'(1) << 30;
    macro_fault_pkg::flip_seq++;
    injected = cycle;
    parity_time[parity_conn] = injected;
    while (last_notice[parity_conn] < injected && cycle - injected < NOTICE_LIMIT) @(posedge clk);
    if (last_notice[parity_conn] < injected)
      fail("a parity error on an armed timer entry raised no CHECK within a sweep pass");
    macro_fault_pkg::flip_addr = idle_conn;
    macro_fault_pkg::flip_mask = 256'(1) << 5;
    macro_fault_pkg::flip_seq++;
    cycles(4096);

    // COUNTERS
    check_counters();
    arrive(single_conn, 62'd80000);
    for (int index = 0; index < 3; index++) arrive(single_conn, 62'(10000 - index));
    settle(16);
    check_counters();
    ahb_write(REG_CNT_SINGLE, 32'hFFFF_FFFF);
    ahb_write(REG_CNT_DOUBLE, 32'd0);
    ahb_write(REG_CNT_DROP, 32'd1);
    check_counters();
    touched = '{single_conn, double_conn, parity_conn, idle_conn, single_conn + 16, double_conn + 16};
    audit(touched);
    check_counters();

    // DOUBLE ERRORS PAST 2^15
    // Bit 52 of word 33 reads 0 in every slice macro. In codeword terms that is data bit 45 (in
    // L), two bits of the unused range fields and bit 0 of max_ack_delay. A one-range row with
    // bit 45 of L set and an odd max_ack_delay then has exactly two wrong bits, and so has the
    // row that each double error leaves behind, so every arrival to the 16 rows of that word
    // counts one. Each row is visited once in 16 arrivals, so none is forwarded.
    ahb_write(REG_DEFAULT_MAD, 32'd25);
    for (int bank = 0; bank < 4; bank++)
      for (int slice = 0; slice < 4; slice++) doubles.push_back(conn_of(slice, 33 * 4 + bank));
    foreach (doubles[index]) arrive(doubles[index], (62'(1) << 45) + 62'(index), 1'b0);
    settle(QUIET_CYCLES);
    macro_fault_pkg::scope = "";
    macro_fault_pkg::macro = "u_rf_b";
    macro_fault_pkg::stuck_addr = 33;
    macro_fault_pkg::stuck_bit = 52;
    macro_fault_pkg::stuck_value = 1'b0;
    macro_fault_pkg::stuck_on = 1'b1;
    foreach (doubles[index]) doubled[doubles[index]] = 1'b1;
    for (int index = 0; index < DOUBLE_RUN; index++)
      arrive(doubles[index % doubles.size()], (62'(1) << 45) + 62'(64 + index), 1'b0);
    settle(QUIET_CYCLES, 3 * DOUBLE_RUN);
    macro_fault_pkg::stuck_on = 1'b0;
    foreach (doubles[index]) doubled[doubles[index]] = 1'b0;
    check_counters();
    audit(doubles);
  endtask

  // RESETS
  // held is the number of hclk edges from posting a transfer to hresetn rising. Its address
  // phase is taken at the second edge after the rise for held 0, at the first for 1, and
  // held - 1 edges before the rise from 2 on. Up to held 3 the transfer is held and answered
  // as usual once the reset has ended.
  task automatic access_in_fabric_reset(input bit write, input logic [11:0] address,
                                        input bit expect_error, input logic [31:0] expected,
                                        input int held);
    @(posedge hclk);
    #0.7 hresetn = 1'b0;
    @(posedge hclk);
    ahb_soft = 1'b1;
    ahb_post(write, address, 32'h0, expect_error, 24, 1'b0, !write && !expect_error, expected, '1);
    repeat (held) @(posedge hclk);
    #0.9 hresetn = 1'b1;
    wait (!ahb_go);
    ahb_soft = 1'b0;
  endtask

  // From held 4 on the transfer is outside the protocol. It must end OKAY with zero data after
  // exactly RESET_WAITS wait states and change nothing. It is posted raw so that a write does
  // not reach the bench's copy of the registers.
  task automatic access_before_fabric_release(input bit write, input logic [11:0] address,
                                              input logic [31:0] data, input int held);
    @(posedge hclk);
    #0.7 hresetn = 1'b0;
    @(posedge hclk);
    ahb_post(write, address, data, 1'b0, RESET_WAITS, 1'b1, 1'b0, '0, '0);
    repeat (held) @(posedge hclk);
    #0.9 hresetn = 1'b1;
    wait (!ahb_go);
    if (ahb_error || ahb_rdata !== 32'h0 || u_ahb.last_waits != RESET_WAITS)
      fail_later($sformatf("AHB %0s of 0x%03h taken %0d edges before hresetn rose answered %0s 0x%08h after %0d wait states",
                           write ? "write" : "read", address, held - 1, ahb_error ? "ERROR" : "OKAY", ahb_rdata,
                           u_ahb.last_waits));
  endtask

  // An INIT waits behind a busy slice when hresetn cuts it, and the first access after the release
  // is taken at the first hclk edge after it: a read of ACK_DELAY_EXP (kind 0), a write of it
  // (kind 1) or an INIT of another connection (kind 2). The cut INIT may or may not execute, so
  // its connection takes no request or eliciting arrival until it is opened again.
  localparam logic [11:0] CUT_MAD = 12'd60;
  localparam int CUT_EDGES [CUT_ROUNDS] = '{2, 3, 4, 5, 7, 6};   // H0 to the fall of hresetn
  localparam int CUT_HOLDS [CUT_ROUNDS] = '{1, 3, 6, 2, 1, 5};   // hclk cycles low

  task automatic init_cut_by_fabric_reset(input int kind, input int round, inout int audited [$]);
    int          slice;
    int          requested [$];
    int          receiving [$];
    int          cut;
    int          opened;
    int          cut_at;
    int          held;
    string       state;
    logic [31:0] exponent;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    string       fault;
    string       access;
    item_t       item;
    longint      started;

    slice = (kind * CUT_ROUNDS + round) % 4;
    for (int index = 0; index < 12; index++) begin
      requested.push_back(conn_of(slice, 200 + index));
      receiving.push_back(conn_of(slice, 220 + index));
    end
    cut = receiving[(kind * CUT_ROUNDS + round) % 12];
    opened = conn_of(slice, 240 + round);
    exponent = 32'(1 + (kind * CUT_ROUNDS + round) % 15);
    written = exponent + 32'd5;
    cut_at = CUT_EDGES[(round + kind) % CUT_ROUNDS];
    held = CUT_HOLDS[(round + kind) % CUT_ROUNDS];
    if (kind == 2) begin
      arrive(opened, 62'(500 + 10 * round));
      arrive(opened, 62'(503 + 10 * round));
      settle(16);
      audited.push_back(opened);
    end
    ahb_write(REG_EXPONENT, exponent);

    // BUSY SLICE
    // Requests of empty rows give frames without an ACK Delay, so the exponent written below
    // cannot change them.
    for (int index = 0; index < 120; index++)
      arrive(receiving[index % 12], 62'(1000 * (kind * CUT_ROUNDS + round + 1) + index / 12), 1'b0);
    for (int index = 0; index < 60; index++) request(requested[index % 12]);
    cycles($urandom_range(20, 60));

    // INIT CUT BY HRESETN
    // The INIT's address phase is taken at the second edge after it is posted (H0). hresetn falls
    // cut_at edges later, and the first access is driven in the cycle before the release, while
    // the INIT may still be in its data phase.
    @(posedge hclk);
    ahb_post(1'b1, REG_INIT, {4'd0, CUT_MAD, 5'd0, 11'(cut)}, 1'b0, INIT_WAITS, 1'b1, 1'b0, '0, '0);
    repeat (2 + cut_at) @(posedge hclk);
    #0.7 hresetn = 1'b0;
    state = "answered";
    if (ahb_go) state = "in its wait states";
    repeat (held - 1) @(posedge hclk);
    if (kind == 2) begin
      item = '0;
      item.kind = ITEM_INIT;
      item.mad = 12'(100 + round);
      item.accepted = cycle;
      item.finished = -1;
      started = cycle;
      append_item(opened, item);
      content_row[opened] = row_empty(item.mad);
    end
    fork
      begin
        @(posedge hclk);
        #0.9 hresetn = 1'b1;
      end
      case (kind)
        0: u_ahb.overlapped(1'b0, REG_EXPONENT, '0, INIT_WAITS, rdata, error, waits, fault);
        1: u_ahb.overlapped(1'b1, REG_EXPONENT, written, INIT_WAITS, rdata, error, waits, fault);
        default: u_ahb.overlapped(1'b1, REG_INIT, {4'd0, 12'(100 + round), 5'd0, 11'(opened)}, INIT_WAITS,
                                  rdata, error, waits, fault);
      endcase
    join
    wait (!ahb_go);
    case (kind)
      0: access = "read of ACK_DELAY_EXP";
      1: access = "write of ACK_DELAY_EXP";
      default: access = $sformatf("INIT of conn %0d", opened);
    endcase
    $display("resets: INIT of conn %0d %0s when hresetn fell %0d edges after its address phase, low for %0d cycles; the %0s answered %0s 0x%08h after %0d wait states",
             cut, state, cut_at, held, access, error ? "ERROR" : "OKAY", rdata, waits);
    if (fault != "") begin
      fail($sformatf("the first AHB access after hresetn: %s", fault));
      return;
    end

    // FIRST ACCESS
    if (kind == 0 && (error || rdata !== exponent))
      fail_later($sformatf("the %0s at the first hclk edge after hresetn answered %0s 0x%08h, expected OKAY 0x%08h",
                           access, error ? "ERROR" : "OKAY", rdata, exponent));
    if (kind != 0 && error)
      fail_later($sformatf("the %0s at the first hclk edge after hresetn answered ERROR", access));
    if (kind == 1) begin
      ahb_call(1'b0, REG_EXPONENT, '0, 1'b0, CORE_WAITS, 1'b1, 1'b0, '0, '0);
      data = ahb_rdata;
      if (ahb_error || data !== written)
        fail_later($sformatf("ACK_DELAY_EXP read %0s 0x%08h after the write of 0x%08h at the first hclk edge after hresetn",
                             ahb_error ? "ERROR" : "OKAY", data, written));
    end
    if (kind == 2) begin
      for (int index = history[opened].size() - 1; index >= 0; index--)
        if (history[opened][index].kind == ITEM_INIT && history[opened][index].accepted == started) begin
          history[opened][index].finished = cycle;
          break;
        end
    end

    // The bench's copy of the exponent is set again, and the cut INIT's connection opened again.
    settle(16);
    ahb_write(REG_EXPONENT, 32'd3);
    init_conn(cut, 12'd25);
  endtask

  task automatic test_resets();
    int conns [$];
    int audited [$];
    int early_held [2] = '{4, 12};       // the boundary and a longer reset
    logic [31:0] data;
    logic [15:0] result;
    longint released;
    now_step = 8;
    ahb_write(REG_EXPONENT, 32'd6);
    ahb_write(REG_DEFAULT_MAD, 32'd30);
    for (int index = 0; index < 64; index++) begin
      int c;
      c = conn_of(index % 4, 400 + index);
      conns.push_back(c);
      next_pn[c] = 62'(90000 + index);
    end
    workload_conns = conns;
    workload_percent = 70;
    answer_notices = 1'b1;
    spontaneous_per_mille = 20;
    workload_on = 1'b1;
    cycles(500);

    // FABRIC RESET ALONE
    @(posedge hclk);
    #0.7 hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #0.9 hresetn = 1'b1;
    ahb_expect(REG_EXPONENT, 32'd6);
    ahb_expect(REG_DEFAULT_MAD, 32'd30);
    ahb_expect(REG_ID, ID_VALUE);
    for (int held = 0; held < 4; held++) begin
      access_in_fabric_reset(1'b0, REG_ID, 1'b0, ID_VALUE, held);
      access_in_fabric_reset(1'b0, REG_STATUS, 1'b0, 32'h1, held);
      access_in_fabric_reset(1'b1, REG_ID, 1'b1, 32'h0, held);
      access_in_fabric_reset(1'b0, 12'h030, 1'b1, 32'h0, held);
      access_in_fabric_reset(1'b0, REG_EXPONENT, 1'b0, 32'd6, held);
    end
    foreach (early_held[index]) begin
      access_before_fabric_release(1'b0, REG_ID, 32'h0, early_held[index]);
      access_before_fabric_release(1'b0, REG_STATUS, 32'h0, early_held[index]);
      access_before_fabric_release(1'b1, REG_ID, 32'h0, early_held[index]);
      access_before_fabric_release(1'b0, 12'h030, 32'h0, early_held[index]);
      access_before_fabric_release(1'b1, REG_EXPONENT, 32'd9, early_held[index]);
      ahb_expect(REG_EXPONENT, 32'd6);
    end
    cycles(400);

    // TAP RESET ALONE
    // SCAN_MODE opens every clock gate, which traffic does not survive, so BYPASS is the
    // instruction that the reset must end here.
    tap_ir(IR_BYPASS);
    tap_expect_one_bit("BYPASS");
    @(posedge tck);
    #4.0 trst_n = 1'b0;
    repeat (3) @(posedge tck);
    #6.0 trst_n = 1'b1;
    tap_call(TAP_IDLE, '0, 0);
    tap_expect_idcode();
    tap_ir(IR_MBIST_SEL);
    tap_call(TAP_RESET, '0, 0);
    tap_expect_idcode();
    cycles(300);

    // CORE RESET ALONE
    @(posedge clk);
    #(period_ns * 0.41) rst_n = 1'b0;
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_STATUS, 32'h0, 32'h1);
    ahb_read(REG_CNT_DROP, data, 1'b1);
    ahb_write(REG_EXPONENT, 32'd9, 1'b1);
    ahb_write(REG_INIT, 32'h0001_0005, 1'b1);
    tap_result(result);
    if (result !== 16'h0) fail($sformatf("MBIST_RESULT captured 0x%04h during a core reset", result));
    tap_ir(IR_IDCODE);
    cycles(20);
    @(posedge clk);
    #(period_ns * 0.63) rst_n = 1'b1;
    released = cycle;
    @(posedge hclk);
    ahb_call(1'b0, REG_EXPONENT, '0, 1'b0, CORE_WAITS, 1'b1, 1'b0, '0, '0);
    if (!ahb_error && ahb_rdata !== 32'd3)
      fail($sformatf("ACK_DELAY_EXP read 0x%08h right after the core reset", ahb_rdata));
    repeat (8) @(posedge hclk);
    ahb_expect(REG_EXPONENT, 32'd3);
    ahb_expect(REG_DEFAULT_MAD, 32'd25);
    ahb_call(1'b1, REG_INIT, 32'h0001_0005, 1'b1, INIT_WAITS, 1'b1, 1'b0, '0, '0);
    if (!ahb_error || u_ahb.last_waits > CORE_WAITS)
      fail_later($sformatf("INIT during the clearing after a core reset answered %0s after %0d wait states",
                           ahb_error ? "ERROR" : "OKAY", u_ahb.last_waits));
    wait_ready(released);
    wait_core_ready();
    check_counters();
    cycles(600);
    workload_on = 1'b0;
    spontaneous_per_mille = 0;
    answer_notices = 1'b0;
    audit(conns);
    check_counters();

    // CORE RESET IN THE WAIT STATES OF A READ
    // rst_n falls half a nanosecond later into a DEFAULT_MAX_ACK_DELAY read on each trial. A
    // read still in its wait states when it falls must answer ERROR. Only one whose OKAY the
    // slave had already registered, at the hclk edge before the master samples it, may return
    // the register, so the bench allows OKAY only for a fall less than 2.1 ns before that sample.
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      real fall;
      ahb_write(REG_DEFAULT_MAD, 32'd77);
      @(posedge hclk);
      ahb_post(1'b0, REG_DEFAULT_MAD, '0, 1'b0, CORE_WAITS, 1'b1, 1'b0, '0, '0);
      #(4.5 + 0.5 * trial) rst_n = 1'b0;
      fall = $realtime;
      wait (!ahb_go);
      ahb_size = 3'd2;
      if (fall > u_ahb.last_end) begin
        if (ahb_error || ahb_rdata !== 32'd77)
          fail($sformatf("a read that ended before the core reset answered %0s 0x%08h",
                         ahb_error ? "ERROR" : "OKAY", ahb_rdata));
      end else if (!ahb_error && fall < u_ahb.last_end - 2.1) begin
        fail($sformatf("a read answered OKAY although rst_n fell %0.1f ns before its end", u_ahb.last_end - fall));
      end else if (!ahb_error && ahb_rdata !== 32'd77) begin
        fail($sformatf("a read that met the core reset returned 0x%08h", ahb_rdata));
      end
      #5.0 rst_n = 1'b1;
      released = cycle;
      wait_ready(released);
      wait_core_ready();
    end

    // FABRIC RESET INTO AN INIT
    // Every first access must wait for the cut INIT and then be answered as usual. The INITs of
    // kind 2 are checked by the frames of their connections, which must show the rows empty.
    for (int kind = 0; kind < 3; kind++)
      for (int round = 0; round < CUT_ROUNDS; round++)
        init_cut_by_fabric_reset(kind, round, audited);
    for (int row = 220; row < 232; row++)
      for (int slice = 0; slice < 4; slice++) audited.push_back(conn_of(slice, row));
    audit(audited);
    check_counters();
  endtask

  // TAP RESET INTO A SELECTION UPDATE
  // trst_n falls 0 to 8 ns after the rising edge of tck that leaves Update-DR of MBIST_SEL,
  // which spans the core's take of the update at any clk phase. The selection must then read
  // as the AHB-Lite write before the scan or as the scanned value, the same by both interfaces.
  // The sweep also ends the resets run, which keeps the sign-off bench within twelve runs.
  localparam int  TRST_STEPS = 33;
  localparam real TRST_STEP  = 0.25;      // ns
  localparam real TRST_HELD  = 3.0;       // ns

  task automatic test_tap_reset();
    int conns [$];
    logic [63:0] captured;
    logic [31:0] data;
    logic [6:0]  written;
    logic [6:0]  scanned;
    real         delay;
    now_step = 8;
    for (int index = 0; index < 48; index++) begin
      int c;
      c = conn_of(index % 4, 300 + index);
      conns.push_back(c);
      next_pn[c] = 62'(40000 + index);
    end
    workload_conns = conns;
    workload_percent = 20;
    answer_notices = 1'b1;
    spontaneous_per_mille = 20;
    workload_on = 1'b1;
    cycles(300);

    for (int step = 0; step < TRST_STEPS; step++) begin
      delay = TRST_STEP * step;
      written = 7'(5 + 19 * (step % 6));
      scanned = 7'(1 + (step * 53 + 11) % 127);
      ahb_write(REG_MBIST_SEL, 32'(written));
      cycles(300);

      // Scan through Pause-DR
      tap_ir(IR_MBIST_SEL);
      tap_paused(1'b0, 64'(scanned), 7, 7, captured);
      if (captured[6:0] !== written)
        fail($sformatf("MBIST_SEL captured %0d after an AHB-Lite write of %0d", captured[6:0], written));

      // TAP reset
      // tap_paused returns at the rising edge of tck that leaves Update-DR.
      #(delay) trst_n = 1'b0;
      #(TRST_HELD) trst_n = 1'b1;
      cycles(300);

      // Selection by both interfaces
      ahb_read(REG_MBIST_SEL, data);
      if (data !== 32'(written) && data !== 32'(scanned))
        fail($sformatf("MBIST_SEL reads %0d, neither the AHB-Lite write %0d nor the scan %0d, trst_n falling %0.2f ns after Update-DR",
                       data, written, scanned, delay));
      tap_call(TAP_IDLE, '0, 0);
      tap_expect_idcode();
      tap_ir(IR_MBIST_SEL);
      tap_dr({57'd0, data[6:0]}, 7, captured);
      if (captured[6:0] !== data[6:0])
        fail($sformatf("MBIST_SEL captured %0d by the TAP and reads %0d by AHB-Lite, trst_n falling %0.2f ns after Update-DR",
                       captured[6:0], data[6:0], delay));
      ahb_expect(REG_STATUS, 32'h1, 32'h1);
    end

    workload_on = 1'b0;
    spontaneous_per_mille = 0;
    answer_notices = 1'b0;
    audit(conns);
    check_counters();
  endtask

  // MBIST
  // Polls STATUS until done and returns the clk cycles since the start took effect.
  bit done_while_busy = 1'b0;

  task automatic wait_mbist(input real started, input int limit, output longint elapsed,
                            output bit done);
    logic [31:0] status;
    longint      first;
    int          overlap;
    first = cycle;
    done = 1'b0;
    elapsed = -1;
    overlap = 0;
    done_while_busy = 1'b0;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[2] && status[1]) done_while_busy = 1'b1;
      if (status[2] && elapsed < 0) begin
        elapsed = longint'($rtoi(($realtime - started) / period_ns));
        done = 1'b1;
      end
      overlap = (status[1] && status[0]) ? overlap + 1 : 0;
      if (overlap > 4) fail("STATUS shows core_ready during a MBIST run");
      if (!status[1] && cycle - first > 64) break;
      if (cycle - first > limit) begin
        fail("MBIST run did not end");
        return;
      end
    end
  endtask

  task automatic check_hold(input longint at_least);
    longint start;
    start = cycle;
    while (hold_expected && cycle - start < 200) @(posedge clk);
    if (hold_expected) begin
      fail("readies did not return after the MBIST run");
      return;
    end
    if (hold_last - hold_first < at_least)
      fail($sformatf("readies were low for only %0d cycles during MBIST", hold_last - hold_first));
  endtask

  // The MBIST_STATUS count runs from the start through the drain to the end of the march, and
  // the readies come back once the clearing after the march has ended.
  task automatic check_run_length(input longint count);
    $display("mbist: MBIST_STATUS counts %0d cycles, readies low for %0d", count, hold_last - hold_first);
    if (count < MARCH_CYCLES + DRAIN_CYCLES)
      fail($sformatf("MBIST_STATUS counts %0d cycles, less than the drain and the march", count));
    if (hold_last - hold_first > count + CLEAR_CYCLES + CLEAR_TAIL)
      fail($sformatf("readies were low for %0d cycles after a run of %0d and its clearing",
                     hold_last - hold_first, count));
  endtask

  // Flips planned for later cycles are applied here, in order, while the test goes on. The
  // macro filter is switched only for the edge that applies one, so a stuck cell aimed
  // elsewhere stays.
  typedef struct {
    longint       at;
    int           addr;
    logic [255:0] mask;
    string        macro;
  } flip_t;

  flip_t flip_plan [$];

  initial begin : FLIP_SERVICE
    string kept;
    forever begin
      wait (flip_plan.size() > 0 && cycle >= flip_plan[0].at);
      #(period_ns * 0.3);
      kept = macro_fault_pkg::macro;
      macro_fault_pkg::macro = flip_plan[0].macro;
      macro_fault_pkg::flip_addr = flip_plan[0].addr;
      macro_fault_pkg::flip_mask = flip_plan[0].mask;
      macro_fault_pkg::flip_seq++;
      @(posedge clk);
      #(period_ns * 0.3);
      macro_fault_pkg::macro = kept;
      void'(flip_plan.pop_front());
    end
  end

  task automatic plan_flip(input longint at, input int addr, input logic [255:0] mask, input string macro);
    flip_t flip;
    flip.at = at;
    flip.addr = addr;
    flip.mask = mask;
    flip.macro = macro;
    flip_plan.push_back(flip);
  endtask

  task automatic populate(input int conns [$], input logic [61:0] base);
    foreach (conns[index]) begin
      arrive(conns[index], base + 62'(index));
      arrive(conns[index], base + 62'(index + 3));
    end
  endtask

  // MBIST_RESULT of every macro index by AHB-Lite; failing[i] is the expected first failing
  // address of macro i, or -1 for a pass.
  task automatic check_every_result(input int failing [66]);
    for (int index = 0; index < 66; index++) begin
      ahb_write(REG_MBIST_SEL, 32'(index));
      if (failing[index] < 0)
        ahb_expect(REG_MBIST_RESULT, 32'd0);
      else
        ahb_expect(REG_MBIST_RESULT, {5'd0, 11'(failing[index]), 15'd0, 1'b1});
    end
  endtask

  // An AHB-Lite write takes effect in the core before its response, and the bench allows a TAP
  // write TAP_REACH clk cycles from Update-DR, which covers its two-flop crossing several times.
  // Outside that window the order is known and the later write must win. Inside it either may,
  // and both interfaces must read the same selection. offset is the AHB address phase less
  // Update-DR in ns, give or take 2 ns of hclk alignment.
  localparam real SEL_OFFSETS [18] = '{-26.0, -20.0, -14.0, -8.0, -2.0, 2.0, 4.0, 2.0, 4.0, 2.0, 4.0,
                                       2.0, 4.0, 2.0, 4.0, 8.0, 14.0, 34.0};

  task automatic sel_collision(input real offset, input logic [6:0] tap_value, input logic [6:0] ahb_value);
    logic [63:0] captured;
    logic [31:0] data;
    real         update;
    bit          tap_later;
    bit          ahb_later;
    @(negedge tck);
    tap_post(TAP_DR, {57'd0, tap_value}, 7);
    #(240.0 + offset - 2.0);
    ahb_post(1'b1, REG_MBIST_SEL, {25'd0, ahb_value}, 1'b0, CORE_WAITS, 1'b0, 1'b0, '0, '0);
    wait (!tap_go && !ahb_go);
    update = u_tap.last_update;
    tap_later = update > u_ahb.last_end;
    ahb_later = u_ahb.last_start > update + TAP_REACH * period_ns;
    ahb_read(REG_MBIST_SEL, data);
    repeat (TAP_AGE) @(posedge tck);
    tap_dr({57'd0, data[6:0]}, 7, captured);
    if (captured[6:0] !== data[6:0])
      fail($sformatf("MBIST_SEL reads %0d by AHB-Lite and %0d by the TAP", data[6:0], captured[6:0]));
    else if (tap_later && data[6:0] !== tap_value)
      fail($sformatf("MBIST_SEL kept the AHB-Lite write %0d over a TAP write %0.1f ns after its response",
                     data[6:0], update - u_ahb.last_end));
    else if (ahb_later && data[6:0] !== ahb_value)
      fail($sformatf("MBIST_SEL kept the TAP write %0d over an AHB-Lite write %0.1f ns after Update-DR",
                     data[6:0], u_ahb.last_start - update));
    else if (data[6:0] !== tap_value && data[6:0] !== ahb_value)
      fail($sformatf("MBIST_SEL reads %0d after writes of %0d and %0d", data[6:0], tap_value, ahb_value));
  endtask

  task automatic test_mbist_tap();
    int conns [$];
    int first_failing [66];
    longint run_count;
    logic [63:0] captured;
    logic [15:0] result;
    logic [31:0] data;
    longint elapsed;
    bit done;
    now_step = 8;

    // NO RESULT BEFORE THE FIRST RUN
    for (int index = 0; index < 66; index++) first_failing[index] = -1;
    check_every_result(first_failing);

    // IDCODE, BYPASS, SCAN_MODE
    tap_expect_idcode();
    tap_ir(IR_BYPASS);
    tap_expect_one_bit("BYPASS");
    tap_ir(4'h3);
    tap_expect_one_bit("unused instruction 0x3");
    for (int index = 0; index < 96; index++) begin
      int c;
      c = conn_of(index % 4, 50 + index * 4);
      conns.push_back(c);
      next_pn[c] = 62'(300 + index);
    end
    // SCAN_MODE is entered with the engine idle, since test_mode opens every clock gate. The
    // reset synchronizers pass rst_n straight through, which is high, so the core stays out of
    // reset and ready, before and after. With no pattern shifted the rows written before must
    // read the same after it, because the row stores hold their enables low meanwhile.
    foreach (conns[index]) arrive(conns[index], 62'(200 + index), 1'b0);
    settle(QUIET_CYCLES);
    tap_ir(IR_SCAN_MODE);
    tap_expect_one_bit("SCAN_MODE");
    cycles(100);
    ahb_expect(REG_STATUS, 32'h1, 32'h1);
    tap_ir(IR_IDCODE);
    ahb_expect(REG_STATUS, 32'h1, 32'h1);
    tap_expect_idcode();
    cycles(150);
    ahb_expect(REG_STATUS, 32'h1, 32'h1);
    audit(conns);

    // PAUSE STATES
    // IR through Pause-IR before its first bit, IDCODE through Pause-DR in the middle.
    tap_paused(1'b1, {60'd0, IR_IDCODE}, 4, 0, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("Capture-IR gave %b through Pause-IR", captured[3:0]));
    tap_paused(1'b0, '0, 32, 13, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE DR gave 0x%08h through Pause-DR", captured[31:0]));
    // MBIST_SEL written with a stop after its last bit, then scans with no shift, which update
    // it with what they captured.
    tap_paused(1'b1, {60'd0, IR_MBIST_SEL}, 4, 4, captured);
    tap_paused(1'b0, 64'd85, 7, 7, captured);
    ahb_expect(REG_MBIST_SEL, 32'd85);
    tap_paused(1'b0, '0, 0, -1, captured);
    ahb_expect(REG_MBIST_SEL, 32'd85);
    tap_paused(1'b0, '0, 0, 0, captured);
    ahb_expect(REG_MBIST_SEL, 32'd85);
    tap_paused(1'b0, '0, 7, 3, captured);
    if (captured[6:0] !== 7'd85) fail($sformatf("MBIST_SEL captured %0d through Pause-DR", captured[6:0]));
    ahb_expect(REG_MBIST_SEL, 32'd0);

    // QUICK SECOND UPDATE
    // Straight after an update of 23, a scan with no shift captures the selection from before it
    // and leaves Update-DR five TCK cycles after the first, so it is dropped. A scan of one bit
    // with TDI high leaves it six cycles after an update of 61, and sets bit 6.
    tap_dr(64'd23, 7, captured);
    tap_paused(1'b0, '0, 0, -1, captured);
    ahb_expect(REG_MBIST_SEL, 32'd23);
    tap_dr(64'd61, 7, captured);
    tap_dr(64'd1, 1, captured);
    ahb_read(REG_MBIST_SEL, data);
    if (data[6] !== 1'b1)
      fail($sformatf("MBIST_SEL reads %0d after an update six TCK cycles behind the last", data[6:0]));
    ahb_write(REG_MBIST_SEL, 32'd0);

    // AHB-LITE AND TAP WRITE MBIST_SEL TOGETHER
    tap_ir(IR_MBIST_SEL);
    // Near +3 ns both writes reach the core within a cycle of each other. Time drifts about a
    // fifth of a clk cycle against TCK and hclk per trial, so repeated trials there also land
    // some in one core cycle.
    foreach (SEL_OFFSETS[trial])
      sel_collision(SEL_OFFSETS[trial], 7'(10 + trial), 7'(40 + trial));
    ahb_write(REG_MBIST_SEL, 32'd0);
    tap_ir(IR_IDCODE);
    workload_conns = conns;
    workload_percent = 70;
    answer_notices = 1'b1;
    workload_on = 1'b1;
    cycles(400);

    // FAULT IN EVERY MACRO, SELECTION AND START BY THE TAP UNDER TRAFFIC
    // Bit 5 of word 37 reads 0 in all 66 macros. March C- first reads it as 1 in its third
    // element, so every macro must report 37 and not an address its own march got wrong.
    macro_fault_pkg::scope = "";
    macro_fault_pkg::macro = "";
    macro_fault_pkg::stuck_addr = 37;
    macro_fault_pkg::stuck_bit = 5;
    macro_fault_pkg::stuck_value = 1'b0;
    macro_fault_pkg::stuck_on = 1'b1;
    tap_ir(IR_MBIST_SEL);
    tap_dr(64'd45, 7, captured);
    if (captured[6:0] !== 7'd0) fail($sformatf("MBIST_SEL captured %0d after reset", captured[6:0]));
    ahb_expect(REG_MBIST_SEL, 32'd45);
    tap_ir(IR_MBIST_START);
    hold_expected = 1'b1;
    hold_low_run = 0;
    tap_dr(64'd1, 1, captured);
    if (captured[0] !== 1'b0) fail("MBIST_START captured busy before any run");
    wait_mbist(u_tap.last_update, 40000, elapsed, done);
    if (!done) fail("TAP-started MBIST run never showed done");
    if (!done_while_busy)
      fail_later("STATUS never showed done while busy, so done did not rise at the end of the march");
    $display("mbist_tap: march with a stuck cell took %0d cycles from Update-DR to done on STATUS", elapsed);
    $display("FIGURE mbist_cycles %0d", elapsed);
    macro_fault_pkg::stuck_on = 1'b0;
    ahb_read(REG_MBIST_STATUS, data);
    if (data[2:0] !== 3'b110) fail($sformatf("MBIST_STATUS 0x%08h after a failing run", data));
    if (int'(data[31:16]) < MARCH_CYCLES || longint'(data[31:16]) > elapsed)
      fail($sformatf("MBIST_STATUS counts %0d cycles, the bench saw %0d", data[31:16], elapsed));
    run_count = longint'(data[31:16]);

    // RESULTS BOTH WAYS
    tap_result(result);
    if (result !== {1'b0, 11'd37, 1'b1, 1'b1, 1'b1, 1'b0})
      fail($sformatf("MBIST_RESULT DR 0x%04h for macro 45", result));
    ahb_expect(REG_MBIST_RESULT, {5'd0, 11'd37, 15'd0, 1'b1});
    ahb_expect(REG_STATUS, 32'hD, 32'hF);
    ahb_write(REG_MBIST_SEL, 32'd44);
    ahb_expect(REG_MBIST_RESULT, {5'd0, 11'd37, 15'd0, 1'b1});
    tap_result(result);
    if (result !== {1'b0, 11'd37, 1'b1, 1'b1, 1'b1, 1'b0})
      fail($sformatf("MBIST_RESULT DR 0x%04h for macro 44", result));
    tap_ir(IR_MBIST_SEL);
    tap_dr(64'd64, 7, captured);
    if (captured[6:0] !== 7'd44) fail_later($sformatf("MBIST_SEL captured %0d after an AHB write of 44", captured[6:0]));
    ahb_expect(REG_MBIST_RESULT, {5'd0, 11'd37, 15'd0, 1'b1});
    ahb_write(REG_MBIST_SEL, 32'd70);
    ahb_expect(REG_MBIST_RESULT, 32'd0);
    for (int index = 0; index < 66; index++) first_failing[index] = 37;
    check_every_result(first_failing);
    check_hold(MARCH_CYCLES + CLEAR_CYCLES);
    check_run_length(run_count);
    counters_known = 1'b0;

    // ROWS CLEARED, TRAFFIC AGAIN
    cycles(600);
    workload_on = 1'b0;
    settle(16);
    audit(conns);

    // TAP RESET ENDING A TAP-STARTED RUN
    workload_on = 1'b1;
    tap_ir(IR_MBIST_START);
    hold_expected = 1'b1;
    hold_low_run = 0;
    tap_dr(64'd1, 1, captured);
    cycles(3000);
    tap_result(result);
    if (result[1:0] !== 2'b01) fail($sformatf("MBIST_RESULT DR 0x%04h during a run", result));
    @(negedge tck);
    #3.0 trst_n = 1'b0;
    #25.0 trst_n = 1'b1;
    tap_call(TAP_IDLE, '0, 0);
    wait_mbist($realtime, 6000, elapsed, done);
    if (done) fail("an aborted MBIST run showed done");
    ahb_read(REG_MBIST_STATUS, data);
    if (data[1:0] !== 2'b00) fail($sformatf("MBIST_STATUS 0x%08h after an aborted run", data));
    check_hold(3000 + CLEAR_CYCLES);
    cycles(400);
    workload_on = 1'b0;
    answer_notices = 1'b0;
    audit(conns);

    // TAP RESET IN THE DRAIN
    // trst_n falls about ten core cycles after Update-DR, inside the 16-cycle drain. The rows
    // hold the traffic's arrivals, and the clearing that follows the abort must empty them.
    tap_ir(IR_MBIST_START);
    hold_expected = 1'b1;
    hold_low_run = 0;
    tap_dr(64'd1, 1, captured);
    #2.0 trst_n = 1'b0;
    #10.0 trst_n = 1'b1;
    tap_call(TAP_IDLE, '0, 0);
    wait_mbist($realtime, 6000, elapsed, done);
    if (done) fail("a run aborted in its drain showed done");
    ahb_read(REG_MBIST_STATUS, data);
    if (data[1:0] !== 2'b00) fail($sformatf("MBIST_STATUS 0x%08h after a run aborted in its drain", data));
    check_hold(CLEAR_CYCLES);
    audit(conns);
  endtask

  task automatic test_mbist_ahb();
    int conns [$];
    int first_failing [66];
    longint run_count;
    logic [63:0] captured;
    logic [15:0] result;
    logic [31:0] data;
    longint elapsed;
    bit done;
    // TAP RESET WITH TCK STOPPED
    // SCAN_MODE is left in force, TCK stops and trst_n is pulsed. The IR must be IDCODE when
    // TCK runs again, with no TCK edge in between.
    now_step = 8;
    tap_ir(IR_SCAN_MODE);
    @(negedge tck);
    tck_running = 1'b0;
    #55.0 trst_n = 1'b0;
    #40.0 trst_n = 1'b1;
    #45.0 tck_running = 1'b1;
    tap_call(TAP_IDLE, '0, 0);
    tap_expect_idcode();

    for (int index = 0; index < 96; index++) begin
      int c;
      c = conn_of(index % 4, 60 + index * 4);
      conns.push_back(c);
      next_pn[c] = 62'(4000 + index);
    end
    workload_conns = conns;
    workload_percent = 80;
    answer_notices = 1'b1;
    spontaneous_per_mille = 10;
    workload_on = 1'b1;
    cycles(800);

    // START BY AHB-LITE UNDER TRAFFIC, A FAULT IN THE TIMER MACRO
    macro_fault_pkg::scope = "";
    macro_fault_pkg::macro = "u_ram_timer";
    macro_fault_pkg::stuck_addr = 1233;
    macro_fault_pkg::stuck_bit = 20;
    macro_fault_pkg::stuck_value = 1'b0;
    macro_fault_pkg::stuck_on = 1'b1;
    ahb_write(REG_MBIST_SEL, 32'd64);
    hold_expected = 1'b1;
    hold_low_run = 0;
    ahb_write(REG_MBIST_CTRL, 32'd1);

    // A flip of bit 9 of word 120 in every slice macro, between the write of that word in the
    // fifth element and its read in the last, so only a march that reads to its end sees it.
    // A slice march of 128 words writes it about 910 cycles after mbist_run rises and reads it
    // about 1,272 cycles after, and mbist_run rises 16 cycles after the readies fall. A second
    // flip, of word 100, comes after the slice marches have read it for the last time (about
    // 1,252 cycles), so a march that takes longer than its 1,280 operations reports 100 first.
    plan_flip(hold_low_start + 16 + 1090, 120, 256'(1) << 9, "u_rf_b");
    plan_flip(hold_low_start + 16 + 1340, 100, 256'(1) << 9, "u_rf_b");
    begin
      real started;
      started = u_ahb.last_end;
      cycles(500);
      ahb_read(REG_MBIST_STATUS, data);
      if (data[1:0] !== 2'b01) fail($sformatf("MBIST_STATUS 0x%08h during a run", data));
      ahb_write(REG_MBIST_CTRL, 32'd1);
      tap_ir(IR_MBIST_START);
      tap_dr(64'd1, 1, captured);
      if (captured[0] !== 1'b1) fail_later("MBIST_START did not capture busy during a run");
      // A TAP reset with TCK stopped must not end an AHB-started run.
      @(negedge tck);
      tck_running = 1'b0;
      #30.0 trst_n = 1'b0;
      #30.0 trst_n = 1'b1;
      #30.0 tck_running = 1'b1;
      tap_call(TAP_IDLE, '0, 0);
      wait_mbist(started, 40000, elapsed, done);
    end
    if (!done) fail("AHB-started MBIST run never showed done");
    if (!done_while_busy)
      fail_later("STATUS never showed done while busy, so done did not rise at the end of the march");
    if (elapsed < MARCH_CYCLES) fail($sformatf("MBIST run ended after %0d cycles", elapsed));
    $display("mbist_ahb: march with a stuck timer cell took %0d cycles to done on STATUS", elapsed);
    macro_fault_pkg::stuck_on = 1'b0;
    ahb_read(REG_MBIST_STATUS, data);
    if (data[2:0] !== 3'b110) fail($sformatf("MBIST_STATUS 0x%08h after a failing run", data));
    if (int'(data[31:16]) < MARCH_CYCLES || int'(data[31:16]) > MBIST_LIMIT)
      fail($sformatf("MBIST_STATUS counts %0d cycles", data[31:16]));
    run_count = longint'(data[31:16]);
    ahb_expect(REG_MBIST_RESULT, {5'd0, 11'd1233, 15'd0, 1'b1});
    tap_result(result);
    if (result !== {1'b0, 11'd1233, 1'b1, 1'b1, 1'b1, 1'b0})
      fail($sformatf("MBIST_RESULT DR 0x%04h for the timer macro", result));
    tap_ir(IR_MBIST_SEL);
    tap_dr(64'd65, 7, captured);
    if (captured[6:0] !== 7'd64) fail_later($sformatf("MBIST_SEL captured %0d after an AHB write of 64", captured[6:0]));
    ahb_expect(REG_MBIST_SEL, 32'd65);
    ahb_expect(REG_MBIST_RESULT, 32'd0);
    tap_result(result);
    if (result !== 16'h0006) fail($sformatf("MBIST_RESULT DR 0x%04h for the staging macro", result));
    tap_ir(IR_IDCODE);
    for (int index = 0; index < 64; index++) first_failing[index] = 120;
    first_failing[64] = 1233;
    first_failing[65] = -1;
    check_every_result(first_failing);
    check_hold(MARCH_CYCLES + CLEAR_CYCLES);
    check_run_length(run_count);
    counters_known = 1'b0;

    // ROWS CLEARED
    cycles(800);
    workload_on = 1'b0;
    spontaneous_per_mille = 0;
    answer_notices = 1'b0;
    audit(conns);
  endtask

  // MBIST RESULT ON STATUS
  // STATUS is read on every hclk cycle from the start of a run to the fall of busy. Its MBIST bits
  // may show the last run's state, then the run started (busy without done), then ended (busy and
  // done) and cleared (done alone). Every read with done must show the fail of the run that set
  // it, and no read may show busy of the new run with done of the last. An AHB-Lite start answers
  // after the new bits have reached STATUS, so only a TAP start lets the reads see the step from
  // the last run.
  localparam int STATUS_RUNS = 5;
  localparam bit    STATUS_BY_TAP [STATUS_RUNS] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
  localparam bit    STATUS_FAIL [STATUS_RUNS]   = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
  localparam string STATUS_SCOPE [STATUS_RUNS]  = '{"", "u_slice2", "", "", ""};
  localparam string STATUS_MACRO [STATUS_RUNS]  = '{"u_ram_timer", "u_rf_b1_c3", "", "u_ram_stage", "u_rf_b"};
  localparam int    STATUS_ADDR [STATUS_RUNS]   = '{1233, 91, 0, 17, 37};
  localparam int    STATUS_BIT [STATUS_RUNS]    = '{20, 44, 0, 100, 5};
  localparam int    STATUS_READS = 20000;       // hclk cycles of a run and its clearing, with margin

  typedef enum int {
    RUN_BEFORE,         // the start not yet seen
    RUN_STARTED,
    RUN_ENDED,
    RUN_CLEARED
  } run_phase_t;

  function automatic string mbist_bits(logic [3:0] status);
    return $sformatf("0x%01h: busy %b done %b fail %b", status, status[1], status[2], status[3]);
  endfunction

  task automatic poll_mbist_run(input int run, inout logic [3:0] previous);
    logic [3:0]  status;
    logic [31:0] data;
    logic [63:0] captured;
    run_phase_t  phase;
    string       problem;
    int          reads;
    int          complaints;
    bit          failing;
    string       kind;
    string       starter;

    failing = STATUS_FAIL[run];
    kind = "passing";
    if (failing) kind = "failing";
    starter = "AHB-Lite";
    if (STATUS_BY_TAP[run]) starter = "the TAP";
    macro_fault_pkg::scope = STATUS_SCOPE[run];
    macro_fault_pkg::macro = STATUS_MACRO[run];
    macro_fault_pkg::stuck_addr = STATUS_ADDR[run];
    macro_fault_pkg::stuck_bit = STATUS_BIT[run];
    macro_fault_pkg::stuck_value = 1'b0;
    macro_fault_pkg::stuck_on = failing;

    // The hclk edges move against clk from run to run.
    hclk_half = 1.0 + 0.011 * run;
    cycles(7 * run + 3);

    // START
    hold_expected = 1'b1;
    hold_low_run = 0;
    u_ahb.poll_data.delete();
    if (STATUS_BY_TAP[run]) begin
      tap_ir(IR_MBIST_START);
      u_ahb.poll_on = 1'b1;
      fork
        u_ahb.poll(REG_STATUS);
      join_none
      wait (u_ahb.poll_running);
      cycles(40);
      tap_dr(64'd1, 1, captured);
    end else begin
      ahb_write(REG_MBIST_CTRL, 32'd1);
      u_ahb.poll_on = 1'b1;
      fork
        u_ahb.poll(REG_STATUS);
      join_none
      wait (u_ahb.poll_running);
    end

    // READS
    phase = RUN_BEFORE;
    reads = 0;
    complaints = 0;
    while (phase != RUN_CLEARED && reads < STATUS_READS) begin
      wait (u_ahb.poll_data.size() > 0 || !u_ahb.poll_running);
      if (u_ahb.poll_data.size() == 0) break;
      status = u_ahb.poll_data.pop_front();
      reads++;
      problem = "";
      case (phase)
        RUN_BEFORE: begin
          if (status[1] && !status[2]) phase = RUN_STARTED;
          else if (status[1] && status[2]) problem = "shows busy of this run with done of the last";
          else if (status[2] && status[3] !== previous[3]) problem = "shows done of the last run with another fail";
        end
        RUN_STARTED: begin
          if (!status[1] && !status[2]) problem = "shows busy fallen before done";
          if (status[2]) begin
            if (status[3] !== failing || !status[1])
              problem = $sformatf("is the first to show done and should read 0x%01h", {failing, 3'b110});
            phase = RUN_ENDED;
          end
        end
        default: begin
          if (!status[2] || status[3] !== failing) problem = $sformatf("follows done and should read 0x%01h", {failing, 3'b110});
          else if (!status[1]) phase = RUN_CLEARED;
        end
      endcase
      if (problem != "" && complaints < 3) begin
        fail_later($sformatf("%s run %0d: STATUS read %0d (%s) %s", kind, run, reads, mbist_bits(status), problem));
        complaints++;
      end
    end
    u_ahb.poll_on = 1'b0;
    wait (!u_ahb.poll_running);
    if (u_ahb.poll_fault != "") fail($sformatf("STATUS polling: %s", u_ahb.poll_fault));
    if (phase != RUN_CLEARED) fail($sformatf("%s run %0d: STATUS read %0d times without busy falling after done", kind, run, reads));
    while (u_ahb.poll_data.size() > 0) begin
      status = u_ahb.poll_data.pop_front();
      if (status[3:1] !== {failing, 2'b10})
        fail_later($sformatf("%s run %0d: STATUS reads %s after the run ended", kind, run, mbist_bits(status)));
    end
    $display("mbist_status: %s run %0d started by %s, STATUS read on %0d hclk cycles", kind, run, starter, reads);
    macro_fault_pkg::stuck_on = 1'b0;
    if (STATUS_BY_TAP[run]) tap_ir(IR_IDCODE);

    // MBIST_STATUS crosses by the request handshake and must agree.
    ahb_read(REG_MBIST_STATUS, data);
    if (data[2:0] !== {failing, 2'b10}) fail($sformatf("MBIST_STATUS 0x%08h after a %s run", data, kind));
    check_hold(MARCH_CYCLES + CLEAR_CYCLES);
    previous = {failing, 3'b100};
  endtask

  task automatic test_mbist_status();
    logic [3:0] previous;
    now_step = 8;
    counters_known = 1'b0;
    previous = 4'h0;
    for (int run = 0; run < STATUS_RUNS; run++) poll_mbist_run(run, previous);
    hclk_half = 1.0;
  endtask

  // SCAN
  // Under SCAN_MODE the engine takes unmodelled traffic, runs a march started over AHB-Lite and
  // then shifts in bursts, all with the macro idle watch on, so the timer, staging and slice
  // macros must see no enable from either path. The monitor is off meanwhile, since the
  // outputs carry nothing in scan. Both resets follow, as after any scan, and the engine must
  // come up and carry traffic as from power-up.
  localparam int SCAN_CAPTURE = 300;
  localparam int SCAN_MARCH   = 1500;     // the staging march ends, the timer march is in element 1
  localparam int SCAN_BURSTS  = 20;
  localparam int SCAN_SHIFT   = 40;

  task automatic test_scan();
    int conns [$];
    longint released;
    for (int index = 0; index < 32; index++) begin
      int c;
      c = conn_of(index % 4, 30 + index * 4);
      conns.push_back(c);
      next_pn[c] = 62'(700 + index);
    end
    foreach (conns[index]) arrive(conns[index], next_pn[conns[index]] + 62'(index % 3));
    audit(conns);

    // CAPTURE WITH TRAFFIC
    // Frames are held back, so that readouts fill the staging memory rather than park.
    monitor_on = 1'b0;
    tap_ir(IR_SCAN_MODE);
    macro_fault_pkg::hold_idle = 1'b1;
    frm_dip_percent = 100;
    arrive(conns[3], 62'd9000);
    request(conns[5]);
    cycles(SCAN_CAPTURE);

    // MARCH, THEN SHIFT
    ahb_write(REG_MBIST_CTRL, 32'd1);
    cycles(SCAN_MARCH);
    repeat (SCAN_BURSTS) begin
      @(posedge clk);
      #(DRIVE_DELAY) scan_en = 1'b1;
      cycles(SCAN_SHIFT);
      #(DRIVE_DELAY) scan_en = 1'b0;
      cycles($urandom_range(1, 3));
    end

    // LEAVE SCAN
    arrival_script.delete();
    request_script.delete();
    arr_valid = 1'b0;
    req_valid = 1'b0;
    frm_dip_percent = 0;
    cycles(4);
    macro_fault_pkg::hold_idle = 1'b0;
    tap_ir(IR_IDCODE);

    // The monitor clears its model at the first sample in reset, after the outputs have gone idle.
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b0;
    hresetn = 1'b0;
    cycles(4);
    reset_samples = 0;
    monitor_on = 1'b1;
    cycles(8);
    #1.1 hresetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    released = cycle;
    wait_ready(released);
    wait_core_ready();
    ahb_expect(REG_STATUS, 32'h1, 32'hF);
    ahb_expect(REG_EXPONENT, 32'd3);
    ahb_expect(REG_DEFAULT_MAD, 32'd25);
    ahb_expect(REG_MBIST_STATUS, 32'h0, 32'h3);
    check_counters();

    foreach (conns[index]) arrive(conns[index], 62'(40 + index));
    audit(conns);
  endtask

  // RUN
  initial begin : RUN
    @(posedge clk);
    bring_up();
    case (test_name)
      "workload":  begin cycle_limit = 30000;  test_workload();  end
      "ordering":  begin cycle_limit = 30000;  test_ordering();  end
      "frames":    begin cycle_limit = 40000;  test_frames();    end
      "latency":   begin cycle_limit = 20000;  test_latency();   end
      "timer":     begin cycle_limit = 90000;  test_timer();     end
      "immediate": begin cycle_limit = 40000;  test_immediate(); end
      "init":      begin cycle_limit = 40000;  test_init();      end
      "errors":    begin cycle_limit = 100000; test_errors();    end
      "resets":    begin cycle_limit = 200000; test_resets(); test_tap_reset(); end
      "tap_reset": begin cycle_limit = 100000; test_tap_reset(); end
      "mbist_tap": begin cycle_limit = 100000; test_mbist_tap(); end
      "mbist_ahb": begin cycle_limit = 80000;  test_mbist_ahb(); end
      "mbist_status": begin cycle_limit = 150000; test_mbist_status(); end
      "scan":      begin cycle_limit = 20000;  test_scan();      end
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    settle(16);
    foreach (watch_list[index]) request(watch_list[index]);
    settle(16);
    for (int c = 0; c < CONNS; c++) explain_notices(c, 1'b1);
    if (later_reason != "") fail(later_reason);
    $display("%s: %0d cycles, %0d arrivals, %0d requests, %0d frames, %0d due notices", test_name,
             cycle, arrivals_taken, requests_taken, frames_taken, notices_taken);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // Backstop in simulated time, for a run whose cycle count stops advancing
  initial begin : WATCHDOG
    #(1.0e6);
    fail("watchdog: one millisecond of simulated time");
  end

endmodule
