// Slice testbench: ops checked against the ack_ref_pkg scoreboard, hazards, SEC-DED errors and MBIST.
module ack_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ack_ref_pkg::*;

  // BENCH LIMITS
  localparam int LATENCY      = 5;        // slots from driving an op to its outputs
  localparam int CLEAR_CYCLES = 128;
  localparam int CLEAR_SLACK  = 8;        // reset synchronizer and output registers
  localparam int MBIST_LIMIT  = 25000;
  localparam int SELECT_WAIT  = 3;
  localparam int ERROR_LIMIT  = 10;
  localparam int WATCHDOG     = 200000;   // cycles in any run

  // SETTINGS
  real   period_ns = 1.176;
  string test_name = "random";
  int    seed      = 1;
  int    ranges    = MAX_RANGES;
  bit    trace     = 1'b0;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;
  logic [11:0]  cfg_default_mad = 12'd25;
  logic         op_ready;
  logic         op_valid;
  logic [1:0]   op_kind;
  logic         op_fold;
  logic [8:0]   op_row;
  logic [61:0]  op_pn;
  logic [23:0]  op_time;
  logic         op_eliciting;
  logic [11:0]  op_mad;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic         ev_valid;
  logic [1:0]   ev_kind;
  logic [8:0]   ev_row;
  logic [23:0]  ev_time;
  logic [11:0]  ev_mad;
  logic         cnt_single;
  logic         cnt_double;
  logic         cnt_drop;
  logic         mbist_run = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic [3:0]   mbist_sel = '0;
  logic         mbist_sel_fail;
  logic [6:0]   mbist_sel_addr;

  ack_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_default_mad(cfg_default_mad),
    .op_ready       (op_ready),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_fold        (op_fold),
    .op_row         (op_row),
    .op_pn          (op_pn),
    .op_time        (op_time),
    .op_eliciting   (op_eliciting),
    .op_mad         (op_mad),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .ev_valid       (ev_valid),
    .ev_kind        (ev_kind),
    .ev_row         (ev_row),
    .ev_time        (ev_time),
    .ev_mad         (ev_mad),
    .cnt_single     (cnt_single),
    .cnt_double     (cnt_double),
    .cnt_drop       (cnt_drop),
    .mbist_run      (mbist_run),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_sel      (mbist_sel),
    .mbist_sel_fail (mbist_sel_fail),
    .mbist_sel_addr (mbist_sel_addr)
  );

  // OP PORT
  logic bus_valid = 1'b0;
  op_t  bus_op = '0;

  assign op_valid     = bus_valid;
  assign op_kind      = bus_op.kind;
  assign op_fold      = bus_op.fold;
  assign op_row       = bus_op.row;
  assign op_pn        = bus_op.pn;
  assign op_time      = bus_op.arrival;
  assign op_eliciting = bus_op.eliciting;
  assign op_mad       = bus_op.mad;

  // SCOREBOARD STATE
  typedef struct packed {
    int         due;
    op_t        op;
    slice_out_t out;
  } pending_t;

  row_t       rows [512];
  logic [1:0] faults [512];
  pending_t   pending [$];
  int         edges = 0;
  int         errors = 0;
  int         ops_issued = 0;
  bit         check_enable = 1'b0;
  bit         ready_expected = 1'b0;
  int         offered = 0;         // slots in which the bench had an op to issue
  int         accepted = 0;
  int         count_single = 0;
  int         count_double = 0;
  int         count_drop = 0;
  int         count_events = 0;
  int         count_snapshots = 0;

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) edges <= edges + 1;

  // mbist_done may take two edges to follow the fall of mbist_run.
  int run_low = 0;
  always @(posedge clk) run_low <= mbist_run ? 0 : run_low + 1;

  // RESULT
  task automatic finish_run();
    if (errors == 0) begin
      $display("run %s: %0d ops, %0d cycles, %0d snapshots, %0d events, counters %0d %0d %0d",
               test_name, ops_issued, edges, count_snapshots, count_events,
               count_single, count_double, count_drop);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  task automatic mismatch(string what);
    errors++;
    $display("MISMATCH slot %0d (%0t): %s", edges, $realtime, what);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic fail_now(string what);
    errors++;
    $display("MISMATCH slot %0d (%0t): %s", edges, $realtime, what);
    finish_run();
  endtask

  always @(posedge clk)
    if (edges > WATCHDOG)
      fail_now("watchdog expired");

  // OUTPUT CHECK
  function automatic string op_text(op_t op);
    return $sformatf("kind %0d fold %0d row %0d pn %0h time %0h elic %0d mad %0d",
                     op.kind, op.fold, op.row, op.pn, op.arrival, op.eliciting, op.mad);
  endfunction

  task automatic compare(pending_t expect_item, bit has_op);
    slice_out_t   want;
    logic [255:0] care;
    string        context_text;
    want = expect_item.out;
    context_text = has_op ? {" for op ", op_text(expect_item.op)} : " with no op due";

    if ($isunknown({rd_valid, ev_valid, cnt_single, cnt_double, cnt_drop, op_ready, mbist_done}))
      mismatch({"unknown control output", context_text});

    if (rd_valid !== want.rd_valid)
      mismatch($sformatf("rd_valid %b, expected %b%s", rd_valid, want.rd_valid, context_text));
    if (want.rd_valid) begin
      care = snapshot_care(row_unpack(want.rd_data[246:0]));
      if ((rd_data & care) !== (want.rd_data & care))
        mismatch($sformatf("rd_data %h, expected %h (care %h)%s", rd_data, want.rd_data, care, context_text));
    end else if (rd_data !== '0) begin
      mismatch($sformatf("rd_data %h without rd_valid%s", rd_data, context_text));
    end

    if (ev_valid !== want.ev_valid)
      mismatch($sformatf("ev_valid %b, expected %b%s", ev_valid, want.ev_valid, context_text));
    else if (want.ev_valid) begin
      if (ev_kind !== want.ev_kind || ev_row !== want.ev_row)
        mismatch($sformatf("event %0d row %0d, expected %0d row %0d%s", ev_kind, ev_row,
                           want.ev_kind, want.ev_row, context_text));
      else if (ev_time !== want.ev_time || ev_mad !== want.ev_mad)
        mismatch($sformatf("event %0d time %h mad %0d, expected %h %0d%s", ev_kind, ev_time, ev_mad,
                           want.ev_time, want.ev_mad, context_text));
    end

    if ({cnt_single, cnt_double, cnt_drop} !== {want.cnt_single, want.cnt_double, want.cnt_drop})
      mismatch($sformatf("counters %b%b%b, expected %b%b%b%s", cnt_single, cnt_double, cnt_drop,
                         want.cnt_single, want.cnt_double, want.cnt_drop, context_text));

    count_snapshots += int'(rd_valid === 1'b1);
    count_events    += int'(ev_valid === 1'b1);
    count_single    += int'(cnt_single === 1'b1);
    count_double    += int'(cnt_double === 1'b1);
    count_drop      += int'(cnt_drop === 1'b1);
  endtask

  always @(negedge clk) begin
    pending_t item;
    bit       has_op;
    if (check_enable) begin
      item = '0;
      has_op = 1'b0;
      if (pending.size() > 0 && pending[0].due < edges)
        fail_now($sformatf("scoreboard lost an op due at slot %0d", pending[0].due));
      if (pending.size() > 0 && pending[0].due == edges) begin
        item = pending.pop_front();
        has_op = 1'b1;
      end
      compare(item, has_op);
      if (ready_expected && op_ready !== 1'b1)
        mismatch("op_ready low outside reset, clearing and MBIST");
      if (run_low > 2 && mbist_done !== 1'b0)
        mismatch("mbist_done high while mbist_run is low");
    end
  end

  // SCOREBOARD
  // Every op is applied to the model rows at the edge where the slice samples it. op_ready is
  // taken from the falling edge before, because the slice may update it at the same edge.
  // Ops issued while test_mode is high must leave the rows alone, so the model skips them.
  logic ready_seen = 1'b0;
  always @(negedge clk) ready_seen <= op_ready;

  always @(posedge clk) begin
    op_t         op;
    slice_step_t step;
    if (rst_n === 1'b1 && op_valid === 1'b1 && ready_seen === 1'b1 && test_mode === 1'b0) begin
      op = '{kind: op_kind, fold: op_fold, row: op_row, pn: op_pn, arrival: op_time,
             eliciting: op_eliciting, mad: op_mad};
      step = slice_op(rows[op.row], op, ranges, faults[op.row], cfg_default_mad);
      rows[op.row]   = step.row;
      faults[op.row] = FAULT_NONE;
      pending.push_back('{due: edges + LATENCY, op: op, out: step.out});
      ops_issued++;
      if (trace)
        $display("slot %0d op %s", edges, op_text(op));
    end
  end

  // OP DRIVER
  task automatic drive_idle();
    bus_valid = 1'b0;
    bus_op    = noise_op();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      drive_idle();
      @(negedge clk);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (pending.size() > 0) begin
      idle(1);
      waited++;
      if (waited > 2 * LATENCY)
        fail_now("pipeline did not drain");
    end
    idle(2);
  endtask

  task automatic issue(op_t op);
    int waited;
    waited = 0;
    while (op_ready !== 1'b1) begin
      offered++;
      idle(1);
      waited++;
      if (waited > 4 * CLEAR_CYCLES)
        fail_now("op_ready stays low");
    end

    bus_valid = 1'b1;
    bus_op    = op;
    offered++;
    accepted++;
    @(negedge clk);
  endtask

  // OP MAKERS
  function automatic op_t noise_op();
    op_t op;
    op.kind      = 2'($urandom);
    op.fold      = 1'($urandom);
    op.row       = 9'($urandom);
    op.pn        = {30'($urandom), 32'($urandom)};
    op.arrival   = 24'($urandom);
    op.eliciting = 1'($urandom);
    op.mad       = 12'($urandom);
    return op;
  endfunction

  // Fields that an op kind does not use carry random values.
  function automatic op_t make_op(logic [1:0] kind, int row);
    op_t op;
    op.kind      = kind;
    op.fold      = 1'b0;
    op.row       = 9'(row);
    op.pn        = {30'($urandom), 32'($urandom)};
    op.arrival   = 24'($urandom);
    op.eliciting = 1'($urandom);
    op.mad       = 12'($urandom);
    return op;
  endfunction

  function automatic op_t make_arrive(int row, logic [61:0] pn, bit fold = 1'b0, bit eliciting = 1'b1);
    op_t op;
    op = make_op(OP_ARRIVE, row);
    op.pn        = pn;
    op.fold      = fold;
    op.eliciting = eliciting;
    return op;
  endfunction

  function automatic logic [61:0] clamp_pn(longint value);
    if (value < 0)
      return '0;
    if (value > longint'({2'b0, PN_MAX}))
      return PN_MAX;
    return value[61:0];
  endfunction

  // A packet number near the row's state: next, gaps, reorder into range edges, duplicates,
  // aging jumps, drops and the packet-number limits.
  function automatic logic [61:0] near_pn(row_t state);
    longint largest;
    int     pick;
    int     index;
    largest = longint'({2'b0, state.largest});
    pick    = $urandom_range(0, 99);
    if (state.count == 0)
      return (pick < 5) ? PN_MAX : clamp_pn(longint'($urandom_range(0, 5000)));
    if (pick < 35)
      return clamp_pn(largest + 1);
    if (pick < 50)
      return clamp_pn(largest + longint'($urandom_range(2, 9)));
    if (pick < 70) begin
      index = $urandom_range(0, int'(state.count) - 1);
      if ($urandom_range(0, 1) == 1 || index == 0)
        return clamp_pn(largest - longint'(state.lo[index]) - 1);
      return clamp_pn(largest - longint'(state.hi[index]) + 1);
    end
    if (pick < 82)
      return clamp_pn(largest - longint'($urandom_range(1, 14)));
    if (pick < 88)
      return clamp_pn(largest - longint'($urandom_range(0, int'(state.lo[0]))));
    if (pick < 92)
      return clamp_pn(largest + longint'($urandom_range(65530, 65542)));
    if (pick < 96)
      return clamp_pn(largest - longint'($urandom_range(65530, 65542)));
    if (pick < 98)
      return '0;
    return PN_MAX - 62'($urandom_range(0, 2));
  endfunction

  function automatic op_t random_op(int row, row_t state);
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 60)
      return make_arrive(row, near_pn(state), 1'b0, $urandom_range(0, 3) != 0);
    if (pick < 72)
      return make_arrive(row, near_pn(state), 1'b1, $urandom_range(0, 3) != 0);
    if (pick < 82)
      return make_op(OP_READOUT, row);
    if (pick < 95)
      return make_op(OP_CHECK, row);
    return make_op(OP_INIT, row);
  endfunction

  function automatic op_t kind_op(int choice, int row, row_t state);
    case (choice)
      0:       return make_arrive(row, near_pn(state), 1'b0, 1'b1);
      1:       return make_arrive(row, near_pn(state), 1'b1, 1'b1);
      2:       return make_op(OP_READOUT, row);
      3:       return make_op(OP_INIT, row);
      default: return make_op(OP_CHECK, row);
    endcase
  endfunction

  // Row in a bank: bank = row[1:0], macro address = row[8:2].
  function automatic int bank_row(int bank, int address);
    return (address << 2) | bank;
  endfunction

  // RESET AND CLEARING
  task automatic forget_rows();
    for (int row = 0; row < 512; row++) begin
      rows[row]   = row_empty(cfg_default_mad);
      faults[row] = FAULT_NONE;
    end
  endtask

  // start is the edge count when the reset or mbist_run was released.
  task automatic wait_clearing(int start, string after);
    int cycles;
    while (op_ready !== 1'b1) begin
      idle(1);
      if (edges - start > CLEAR_CYCLES + CLEAR_SLACK)
        fail_now($sformatf("op_ready still low %0d cycles after %s", edges - start, after));
    end
    cycles = edges - start;
    if (cycles < CLEAR_CYCLES)
      mismatch($sformatf("op_ready rose %0d cycles after %s, before the %0d-cycle clearing",
                         cycles, after, CLEAR_CYCLES));
    $display("op_ready rose %0d cycles after %s", cycles, after);
    forget_rows();
    ready_expected = 1'b1;
  endtask

  // The first and last macro addresses of every bank, read and then armed, show that the
  // clearing wrote them empty with cfg_default_mad.
  task automatic check_cleared();
    int row;
    for (int index = 0; index < 8; index++) begin
      row = (index < 4) ? bank_row(index, 0) : bank_row(index - 4, 127);
      issue(make_op(OP_READOUT, row));
      issue(make_arrive(row, near_pn(rows[row]), 1'b0, 1'b1));
    end
  endtask

  // Reset asserts and releases between clock edges, while ops may be in flight.
  task automatic assert_reset();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    check_enable   = 1'b0;
    ready_expected = 1'b0;
    pending.delete();
    @(posedge clk);
    @(negedge clk);
    if (op_ready !== 1'b0)
      mismatch("op_ready still high in the cycle after reset asserted");
  endtask

  task automatic release_reset();
    int start;
    #(period_ns * 0.2);
    rst_n = 1'b1;
    start = edges;
    @(negedge clk);
    @(negedge clk);
    check_enable = 1'b1;
    wait_clearing(start, "reset release");
  endtask

  task automatic apply_reset(int cycles_low);
    assert_reset();
    idle(cycles_low);
    release_reset();
  endtask

  // SEC-DED FAULTS
  // The macro model applies a flip at its next write-clock edge, so an op to another row of
  // the same bank is written back before the faulty row is read.
  task automatic flip_bits(int row, int column, logic [63:0] mask);
    int bank;
    int other;
    bank = row & 3;
    macro_fault_pkg::scope     = "";
    macro_fault_pkg::macro     = $sformatf("u_rf_b%0d_c%0d", bank, column);
    macro_fault_pkg::flip_addr = row >> 2;
    macro_fault_pkg::flip_mask = {192'd0, mask};
    macro_fault_pkg::flip_seq  = macro_fault_pkg::flip_seq + 1;
    other = bank_row(bank, ((row >> 2) + 1 + $urandom_range(0, 120)) % 128);
    issue(make_op(OP_CHECK, other));
    drain();
  endtask

  // Codeword bit of data bit k: the Hamming positions from 3 up that are not powers of two.
  function automatic int codeword_bit(int data_bit);
    int seen;
    seen = -1;
    for (int position = 3; position < 256; position++)
      if ((position & (position - 1)) != 0) begin
        seen++;
        if (seen == data_bit)
          return position;
      end
    return 0;
  endfunction

  // A data bit that a later snapshot or event shows: L, count, the live offsets, the time,
  // the ACK state or max_ack_delay. Offsets of unused ranges are not compared.
  function automatic int visible_data_bit(row_t state);
    int live;
    int pick;
    live = (state.count == 0) ? 65 : 81 + 32 * (int'(state.count) - 1);
    pick = $urandom_range(0, live + 37);
    return (pick < live) ? pick : 209 + pick - live;
  endfunction

  task automatic inject_single(int row);
    int position;
    if ($urandom_range(0, 3) != 0)
      position = codeword_bit(visible_data_bit(rows[row]));
    else
      position = $urandom_range(0, 255);
    flip_bits(row, position / 64, 64'd1 << (position % 64));
    faults[row] = FAULT_SINGLE;
  endtask

  task automatic inject_double(int row, bit split);
    int first;
    int second;
    int column;
    column = $urandom_range(0, 3);
    first  = $urandom_range(0, 63);
    second = (first + 1 + $urandom_range(0, 62)) % 64;
    if (split) begin
      flip_bits(row, column, 64'd1 << first);
      flip_bits(row, (column + 1 + $urandom_range(0, 2)) % 4, 64'd1 << second);
    end else begin
      flip_bits(row, column, (64'd1 << first) | (64'd1 << second));
    end
    faults[row] = FAULT_DOUBLE;
  endtask

  // MBIST
  // fail_macro is -1 for no fault and ALL_MACROS for a stuck cell in every macro. A flip at
  // flip_address (-1 for none) lands in the first march element after that word was written
  // with zeros, so the next element reads it wrong once. With the flip below the stuck cell
  // the first failing address is the flip's and the last one is the stuck cell's.
  localparam int ALL_MACROS = 16;
  localparam int FLIP_AFTER = 64;

  int march_cycles = 0;                   // mbist_run high to mbist_done seen, last full run

  task automatic run_mbist(int fail_macro, int fail_address, bit fail_value, int fail_bit,
                           int flip_address = -1);
    int cycles;
    int held;
    drain();
    idle(16);

    macro_fault_pkg::stuck_on = (fail_macro >= 0);
    if (fail_macro >= 0) begin
      macro_fault_pkg::scope       = "";
      macro_fault_pkg::macro       = (fail_macro == ALL_MACROS) ? "" :
                                     $sformatf("u_rf_b%0d_c%0d", fail_macro / 4, fail_macro % 4);
      macro_fault_pkg::stuck_addr  = fail_address;
      macro_fault_pkg::stuck_bit   = fail_bit;
      macro_fault_pkg::stuck_value = fail_value;
    end

    ready_expected = 1'b0;
    mbist_run = 1'b1;
    cycles = 0;
    held = 0;
    while (mbist_done !== 1'b1) begin
      idle(1);
      cycles++;
      if (cycles >= 2 && op_ready !== 1'b0)
        held++;
      if (cycles > MBIST_LIMIT)
        fail_now($sformatf("MBIST not done after %0d cycles", cycles));
      if (cycles == FLIP_AFTER && flip_address >= 0) begin
        macro_fault_pkg::flip_addr = flip_address;
        macro_fault_pkg::flip_mask = 256'd1 << fail_bit;
        macro_fault_pkg::flip_seq  = macro_fault_pkg::flip_seq + 1;
      end
    end
    if (held > 0)
      mismatch($sformatf("op_ready high in %0d cycles of MBIST", held));
    $display("slice MBIST done after %0d cycles", cycles);
    march_cycles = cycles;

    check_results(fail_macro, (flip_address >= 0) ? flip_address : fail_address, 1'b1);

    // The top reads the results after the run, so they must outlast mbist_run and the clearing.
    macro_fault_pkg::stuck_on = 1'b0;
    mbist_run = 1'b0;
    wait_clearing(edges, "the fall of mbist_run");
    check_results(fail_macro, (flip_address >= 0) ? flip_address : fail_address, 1'b0);
  endtask

  task automatic check_results(int fail_macro, int first_address, bit running);
    bit selected_fails;
    if (mbist_fail !== (fail_macro >= 0))
      mismatch($sformatf("mbist_fail %b, expected %b", mbist_fail, fail_macro >= 0));
    for (int selected = 0; selected < 16; selected++) begin
      mbist_sel = 4'(selected);
      selected_fails = (selected == fail_macro) || (fail_macro == ALL_MACROS);
      if (!running)
        issue(make_op(OP_CHECK, $urandom_range(0, 511)));
      idle(SELECT_WAIT);
      if (mbist_sel_fail !== selected_fails)
        mismatch($sformatf("macro %0d: mbist_sel_fail %b", selected, mbist_sel_fail));
      else if (selected_fails && mbist_sel_addr !== 7'(first_address))
        mismatch($sformatf("macro %0d: first failing address %0d, expected %0d", selected, mbist_sel_addr,
                           first_address));
      if (running && (mbist_done !== 1'b1 || op_ready !== 1'b0))
        mismatch("mbist_done or op_ready changed while mbist_run is high");
    end
    mbist_sel = '0;
  endtask

  // mbist_run falls in the middle of the march, as when a TAP reset ends a TAP-started run.
  // mbist_done must stay low, and the rows are cleared as after a complete run.
  task automatic abort_mbist(int cycles);
    drain();
    idle(16);
    ready_expected = 1'b0;
    mbist_run = 1'b1;
    for (int index = 0; index < cycles; index++) begin
      idle(1);
      if (mbist_done !== 1'b0)
        mismatch("mbist_done high in the middle of the march");
      if (index >= 2 && op_ready !== 1'b0)
        mismatch("op_ready high during MBIST");
    end
    mbist_run = 1'b0;
    wait_clearing(edges, "an aborted MBIST run");
  endtask

  // TEST MODE
  // Rows in every bank are filled, then ops of every kind hit them with test_mode high. The row
  // store holds its macro enables low in test mode, so CHECK, READOUT and an arrival afterwards
  // must find each row as the model left it. Outputs under test_mode are not compared.
  task automatic test_mode_ops(int count);
    int used [$];
    int row;
    for (int index = 0; index < 8; index++) begin
      row = bank_row(index % 4, $urandom_range(0, 127));
      used.push_back(row);
      issue(make_op(OP_INIT, row));
      for (int step = 0; step < 4; step++)
        issue(make_arrive(row, near_pn(rows[row]), 1'b0, step != 2));
    end
    drain();

    check_enable   = 1'b0;
    ready_expected = 1'b0;
    test_mode      = 1'b1;
    idle(2);
    for (int index = 0; index < count; index++) begin
      row = used[$urandom_range(0, used.size() - 1)];
      issue(kind_op($urandom_range(0, 4), row, rows[row]));
    end

    // The last op must be written back before test_mode falls, or its write would go through.
    idle(LATENCY + 2);
    test_mode = 1'b0;
    idle(LATENCY + 2);
    check_enable   = 1'b1;
    ready_expected = 1'b1;

    foreach (used[index]) begin
      row = used[index];
      issue(make_op(OP_CHECK, row));
      issue(make_op(OP_READOUT, row));
      issue(make_arrive(row, near_pn(rows[row]), 1'b0, 1'b1));
    end
    drain();
  endtask

  // RUN: SCAN
  // Ops and a march reach the row store in capture (test_mode high, scan_en low). The clearing
  // after the march runs under another cfg_default_mad, so a row that it reached would show that
  // value once test_mode has fallen. Shifting follows, which on the netlist loads every flop from
  // its chain, so the rows are judged only after a reset and the clearing that it starts. The
  // macro models report any enable in both parts.
  localparam int SCAN_OPS    = 40;
  localparam int SCAN_MARCH  = 600;       // cycles of march, through its first two elements
  localparam int SHIFT_OPS   = 80;        // shift cycles with ops offered, then a march
  localparam int SHIFT_MARCH = 200;
  localparam int SHIFT_TAIL  = 20;
  localparam logic [11:0] SCAN_MAD  = 12'd3001;
  localparam logic [11:0] RESET_MAD = 12'd1777;

  task automatic run_scan();
    int written [$];
    int rows_used [$];
    int row;
    int waited;
    logic [11:0] mad_before;

    // Two written and two untouched rows in each bank
    for (int bank = 0; bank < 4; bank++)
      for (int address = 0; address < 4; address++) begin
        row = bank_row(bank, 9 + 29 * address + 7 * bank);
        rows_used.push_back(row);
        if (address < 2) written.push_back(row);
      end
    foreach (written[index]) begin
      row = written[index];
      issue(make_op(OP_INIT, row));
      for (int step = 0; step < 4; step++)
        issue(make_arrive(row, near_pn(rows[row]), 1'b0, step != 1));
    end
    drain();

    // CAPTURE: OPS
    check_enable   = 1'b0;
    ready_expected = 1'b0;
    test_mode      = 1'b1;
    idle(2);
    macro_fault_pkg::hold_idle = 1'b1;
    for (int index = 0; index < SCAN_OPS; index++) begin
      row = rows_used[$urandom_range(0, rows_used.size() - 1)];
      issue(kind_op($urandom_range(0, 4), row, rows[row]));
    end
    idle(LATENCY + 2);

    // CAPTURE: MARCH AND CLEARING
    mad_before = cfg_default_mad;
    cfg_default_mad = SCAN_MAD;
    idle(16);
    mbist_run = 1'b1;
    idle(SCAN_MARCH);
    mbist_run = 1'b0;
    waited = 0;
    while (op_ready !== 1'b1) begin
      idle(1);
      waited++;
      if (waited > CLEAR_CYCLES + CLEAR_SLACK)
        fail_now("op_ready still low after the clearing in test mode");
    end
    cfg_default_mad = mad_before;
    idle(LATENCY + 2);

    macro_fault_pkg::hold_idle = 1'b0;
    test_mode = 1'b0;
    idle(LATENCY + 2);
    check_enable   = 1'b1;
    ready_expected = 1'b1;

    // Every row as before
    foreach (rows_used[index]) begin
      row = rows_used[index];
      issue(make_op(OP_CHECK, row));
      issue(make_op(OP_READOUT, row));
      issue(make_arrive(row, near_pn(rows[row]), 1'b0, 1'b1));
    end
    drain();

    // SHIFT
    // Shifted patterns leave op_ready meaningless, so no op waits for it. Ops are offered while
    // it reads high, up to 16 cycles before the march.
    check_enable   = 1'b0;
    ready_expected = 1'b0;
    test_mode      = 1'b1;
    idle(2);
    macro_fault_pkg::hold_idle = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_OPS + SHIFT_MARCH + SHIFT_TAIL; cycle++) begin
      scan_in   = 6'($urandom);
      mbist_run = (cycle >= SHIFT_OPS && cycle < SHIFT_OPS + SHIFT_MARCH);
      row = rows_used[$urandom_range(0, rows_used.size() - 1)];
      if (cycle < SHIFT_OPS - 16 && op_ready === 1'b1 && $urandom_range(0, 3) != 0) begin
        bus_valid = 1'b1;
        bus_op    = kind_op($urandom_range(0, 4), row, rows[row]);
      end else begin
        drive_idle();
      end
      @(negedge clk);
    end
    drive_idle();
    scan_en = 1'b0;
    scan_in = '0;
    idle(2);

    // RESET AFTER SHIFT
    // Scan mode ends while rst_n is low, so the flops that the patterns left are never used.
    cfg_default_mad = RESET_MAD;
    assert_reset();
    idle(4);
    macro_fault_pkg::hold_idle = 1'b0;
    test_mode = 1'b0;
    idle(4);
    release_reset();

    // Every row cleared
    foreach (rows_used[index]) begin
      row = rows_used[index];
      issue(make_op(OP_READOUT, row));
      issue(make_arrive(row, near_pn(rows[row]), 1'b0, 1'b1));
    end
    check_cleared();
    drain();
  endtask

  // RUN: LOOP
  // Back-to-back arrivals to one row, every second one with its own folded READOUT, as a
  // connection sending at full rate with an ACK every second packet.
  task automatic run_loop();
    int          row;
    int          start_offered;
    int          start_accepted;
    longint      next;
    logic [61:0] pn;
    real         figure;
    row = $urandom_range(0, 511);
    issue(make_op(OP_INIT, row));
    next = longint'($urandom_range(0, 1000));
    start_offered  = offered;
    start_accepted = accepted;

    for (int index = 0; index < 1200; index++) begin
      pn = clamp_pn(next);
      next++;
      issue(make_arrive(row, pn, index % 2 == 1, 1'b1));
    end

    for (int index = 0; index < 1200; index++)
      issue(make_arrive(row, near_pn(rows[row]), $urandom_range(0, 1) == 1, $urandom_range(0, 4) != 0));

    figure = real'(accepted - start_accepted) / real'(offered - start_offered);
    drain();
    $display("FIGURE arrivals_per_cycle %0.3f", figure);
  endtask

  // RUN: HAZARDS
  task automatic hazard_sequence(int bank, int first, int last, int between, bit gaps);
    int row;
    row = bank_row(bank, 0);
    issue(kind_op(first, row, rows[row]));
    for (int index = 1; index <= between; index++)
      if (gaps)
        idle(1);
      else
        issue(make_arrive(bank_row(bank, index), near_pn(rows[bank_row(bank, index)]), 1'b0, 1'b1));
    issue(kind_op(last, row, rows[row]));
  endtask

  task automatic directed(int row, logic [61:0] pns [$], bit spaced);
    foreach (pns[index]) begin
      issue(make_arrive(row, pns[index], 1'b0, 1'b1));
      if (spaced)
        issue(make_arrive(row ^ 4, near_pn(rows[row ^ 4]), 1'b0, 1'b1));
    end
    issue(make_op(OP_READOUT, row));
  endtask

  // Counterexamples of the pipeline model on an empty row, with packet number P for the
  // model's 2 and P - 2 for its 0. Between the two arrivals go ops to other rows of the bank
  // or idle cycles.
  task automatic pipeline_case(int row, logic [61:0] first, logic [61:0] last, int between,
                               bit other_rows);
    issue(make_op(OP_INIT, row));
    idle(LATENCY + 1);
    issue(make_arrive(row, first, 1'b0, 1'b1));
    for (int index = 1; index <= between; index++)
      if (other_rows)
        issue(make_op(OP_READOUT, row ^ (index << 2)));
      else
        idle(1);
    issue(make_arrive(row, last, 1'b0, 1'b1));
    issue(make_op(OP_READOUT, row));
    drain();
  endtask

  task automatic run_hazards();
    int          bank;
    int          row;
    logic [61:0] limits [$];
    logic [61:0] empty_start [$];
    logic [61:0] low_start [$];
    logic [61:0] pn;

    // A-A to A-B-C-D-E-A on one bank, and A with one to five idle cycles between
    for (int between = 0; between <= 5; between++)
      for (int first = 0; first < 5; first++)
        for (int last = 0; last < 5; last++) begin
          bank = (first + last + between) % 4;
          hazard_sequence(bank, first, last, between, 1'b0);
          if (between > 0)
            hazard_sequence(bank, first, last, between, 1'b1);
        end
    drain();

    // A, B, A on one bank, where the second A must not see the row from before the first
    row = bank_row(1, 9);
    issue(make_op(OP_INIT, row));
    issue(make_arrive(row, 62'd900));
    idle(8);
    issue(make_arrive(row, 62'd1000));
    issue(make_arrive(bank_row(1, 10), 62'd5));
    issue(make_arrive(row, 62'd1001));
    issue(make_op(OP_READOUT, row));
    drain();

    // packet numbers 0 and 2^62-1, back to back and interleaved
    limits      = '{62'd0, PN_MAX, PN_MAX - 1, 62'd0, PN_MAX - 65535, PN_MAX - 65536, PN_MAX,
                    PN_MAX - 3, 62'd1};
    empty_start = '{PN_MAX, 62'd0, 62'd1, PN_MAX - 65534};
    low_start   = '{62'd1, 62'd0, 62'd2, PN_MAX};
    for (int spaced = 0; spaced < 2; spaced++) begin
      row = bank_row(2, 20 + spaced);
      issue(make_op(OP_INIT, row));
      directed(row, limits, spaced == 1);
      issue(make_op(OP_INIT, row));
      directed(row, empty_start, spaced == 1);
      issue(make_op(OP_INIT, row));
      directed(row, low_start, spaced == 1);
    end
    drain();

    // stale difference, three ops apart, same-edge read and write
    for (int scale = 0; scale < 3; scale++) begin
      pn = (scale == 0) ? 62'd2 : (scale == 1) ? 62'd1000 : PN_MAX;
      row = bank_row(scale, 40);
      for (int other_rows = 0; other_rows < 2; other_rows++) begin
        pipeline_case(row, pn, pn - 2, 1, other_rows == 1);
        pipeline_case(row, pn, pn, 2, other_rows == 1);
        pipeline_case(row, pn, pn, 3, other_rows == 1);
      end
    end

    // random ops on three rows of every bank
    for (int index = 0; index < 600; index++) begin
      bank = $urandom_range(0, 3);
      row  = bank_row(bank, $urandom_range(0, 2));
      issue(random_op(row, rows[row]));
    end
    drain();
  endtask

  // RUN: RANDOM
  task automatic run_random();
    int pool [16];
    int row;
    for (int index = 0; index < 16; index++)
      pool[index] = (index < 8) ? bank_row(index % 2, index / 2) : $urandom_range(0, 511);

    for (int index = 0; index < 6000; index++) begin
      row = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 511) : pool[$urandom_range(0, 15)];
      issue(random_op(row, rows[row]));
      if ($urandom_range(0, 6) == 0)
        idle($urandom_range(1, 3));
      if (index == 2500) begin
        drain();
        cfg_default_mad = 12'($urandom);
        idle(2);
      end
      if (index == 4000) begin
        cfg_default_mad = 12'($urandom);
        apply_reset($urandom_range(1, 4));
        for (int slot = 0; slot < 16; slot++)
          issue(make_op(OP_READOUT, pool[slot]));
        check_cleared();
      end
    end
    drain();
  endtask

  // RUN: IMMEDIATE
  // Most cases arrive at a row that holds [BASE, BASE + 10] and whose frame was already read,
  // so that the row is idle. The scoreboard checks the slice against the reference, and each
  // case also names the event it needs, so that a wrong rule in the reference shows too.
  localparam logic [61:0] BASE = 62'd100000;

  int cases_checked = 0;

  task automatic check_case(bit valid, logic [1:0] kind, string name);
    cases_checked++;
    if (pending.size() == 0)
      fail_now({"no op recorded for case ", name});
    else if (pending[$].out.ev_valid !== valid || (valid && pending[$].out.ev_kind !== kind))
      mismatch($sformatf("case %s: reference gives event %b kind %0d, the case needs %b kind %0d",
                         name, pending[$].out.ev_valid, pending[$].out.ev_kind, valid, kind));
  endtask

  task automatic expect_event(op_t op, logic [1:0] kind, string name);
    issue(op);
    check_case(1'b1, kind, name);
  endtask

  task automatic expect_none(op_t op, string name);
    issue(op);
    check_case(1'b0, EV_ARM, name);
  endtask

  task automatic arrive_run(int row, logic [61:0] first, logic [61:0] last, bit eliciting = 1'b1);
    for (longint pn = longint'({2'b0, first}); pn <= longint'({2'b0, last}); pn++)
      issue(make_arrive(row, pn[61:0], 1'b0, eliciting));
  endtask

  task automatic sent_row(int row, logic [61:0] first = BASE, logic [61:0] last = BASE + 10);
    op_t init;
    init = make_op(OP_INIT, row);
    init.mad = 12'(20 + row);
    issue(init);
    arrive_run(row, first, last);
    issue(make_op(OP_READOUT, row));
  endtask

  // Ops to other rows of the bank, which put the row's newest copy into S5 or a hold register.
  task automatic other_rows(int row, int count);
    for (int index = 1; index <= count; index++)
      issue(make_op(OP_READOUT, row ^ (index << 2)));
  endtask

  task automatic run_immediate();
    int row;
    row = 0;

    // BELOW L AND PAST A GAP
    sent_row(row);
    expect_event(make_arrive(row, BASE - 5), EV_ARM_NOW, "insert below L");
    sent_row(++row);
    expect_event(make_arrive(row, BASE + 13), EV_ARM_NOW, "new gap above L + 1");
    sent_row(++row);
    expect_event(make_arrive(row, BASE + 12), EV_ARM_NOW, "L + 2");
    sent_row(++row);
    expect_event(make_arrive(row, BASE + 70000), EV_ARM_NOW, "every range ages out");
    sent_row(++row);
    expect_event(make_arrive(row, BASE - 1), EV_ARM_NOW, "range 0 grows down");
    sent_row(++row, BASE - 20, BASE - 15);
    arrive_run(row, BASE, BASE + 10);
    issue(make_op(OP_READOUT, row));
    expect_event(make_arrive(row, BASE - 14), EV_ARM_NOW, "older range grows up");
    issue(make_op(OP_READOUT, row));
    arrive_run(row, BASE - 13, BASE - 2, 1'b0);
    expect_event(make_arrive(row, BASE - 1), EV_ARM_NOW, "two ranges join");

    // AS IN 1.0
    sent_row(++row);
    expect_event(make_arrive(row, BASE + 11), EV_ARM, "in order, L + 1");
    sent_row(++row);
    expect_none(make_arrive(row, BASE + 5), "duplicate inside range 0");
    expect_none(make_arrive(row, BASE + 10), "duplicate of L");
    expect_none(make_arrive(row, BASE + 10 - 65536), "ignored, 65536 below L");
    expect_none(make_arrive(row, BASE - 5, 1'b0, 1'b0), "non-eliciting below L");
    expect_none(make_arrive(row, BASE + 13, 1'b0, 1'b0), "non-eliciting past a gap");
    expect_event(make_arrive(row, BASE + 14), EV_ARM, "in order behind a non-eliciting L");
    sent_row(++row);
    expect_none(make_arrive(row, BASE - 5, 1'b1), "folded with its READOUT");
    expect_event(make_arrive(row, BASE - 6), EV_ARM_NOW, "below L after a folded READOUT");

    // FIVE RANGES IN USE
    sent_row(++row, BASE, BASE);
    for (int index = 1; index < MAX_RANGES; index++)
      issue(make_arrive(row, BASE + 3 * index, 1'b0, 1'b0));
    issue(make_op(OP_READOUT, row));
    expect_none(make_arrive(row, BASE - 2), "ignored below the oldest of five");
    expect_event(make_arrive(row, BASE + 2), EV_ARM_NOW, "insert, the oldest falls off");

    // EMPTY ROWS AND PACKET-NUMBER LIMITS
    issue(make_op(OP_INIT, ++row));
    expect_event(make_arrive(row, BASE + 500), EV_ARM, "first arrival of an empty row");
    issue(make_op(OP_INIT, ++row));
    expect_event(make_arrive(row, PN_MAX), EV_ARM, "first arrival at 2^62 - 1");
    sent_row(++row, PN_MAX - 10, PN_MAX - 1);
    expect_event(make_arrive(row, PN_MAX), EV_ARM, "2^62 - 1 in order");
    sent_row(++row, PN_MAX - 10, PN_MAX);
    expect_event(make_arrive(row, PN_MAX - 20), EV_ARM_NOW, "below L at 2^62 - 1");
    expect_none(make_arrive(row, 62'd0), "0 behind L at 2^62 - 1");
    sent_row(++row, 62'd0, 62'd0);
    expect_event(make_arrive(row, PN_MAX), EV_ARM_NOW, "2^62 - 1 after 0");
    sent_row(++row, 62'd0, 62'd0);
    expect_event(make_arrive(row, 62'd1), EV_ARM, "1 after 0");

    // FROM PENDING AND IMMEDIATE SENT
    sent_row(++row);
    expect_event(make_arrive(row, BASE + 11), EV_ARM, "arms in order");
    expect_event(make_arrive(row, BASE - 5), EV_IMMEDIATE, "below L on a pending row");
    expect_none(make_arrive(row, BASE + 20), "past a gap, immediate sent");
    expect_event(make_op(OP_CHECK, row), EV_CHECK, "CHECK of a sent row");
    sent_row(++row);
    expect_event(make_arrive(row, BASE + 13), EV_ARM_NOW, "arms past a gap");
    expect_event(make_arrive(row, BASE + 15), EV_IMMEDIATE, "past a gap on a pending row");
    expect_event(make_op(OP_CHECK, row), EV_CHECK, "CHECK of a sent row");
    issue(make_op(OP_READOUT, row));
    expect_event(make_op(OP_CHECK, row), EV_CHECK, "CHECK of an idle row");
    drain();

    // BACK TO BACK AND CLOSE BEHIND
    // The op ahead leaves the row idle with a new L, so the case must be judged against that L
    // and not against the copy from before it, with 0 to 3 ops to other rows in between.
    for (int between = 0; between < 4; between++) begin
      sent_row(++row);
      issue(make_arrive(row, BASE + 11, 1'b0, 1'b0));
      other_rows(row, between);
      expect_event(make_arrive(row, BASE + 12), EV_ARM, $sformatf("L + 1 of a new L, %0d between", between));

      sent_row(++row);
      issue(make_arrive(row, BASE + 14, 1'b0, 1'b0));
      other_rows(row, between);
      expect_event(make_arrive(row, BASE + 15), EV_ARM, $sformatf("L + 1 past a gap, %0d between", between));

      sent_row(++row);
      issue(make_arrive(row, BASE + 11, 1'b0, 1'b0));
      other_rows(row, between);
      expect_event(make_arrive(row, BASE + 13), EV_ARM_NOW, $sformatf("L + 2 of a new L, %0d between", between));

      sent_row(++row);
      issue(make_arrive(row, BASE + 11, 1'b1, 1'b1));
      other_rows(row, between);
      expect_event(make_arrive(row, BASE + 12), EV_ARM, $sformatf("L + 1 after a fold, %0d between", between));

      sent_row(++row);
      issue(make_arrive(row, BASE + 11, 1'b1, 1'b1));
      other_rows(row, between);
      expect_none(make_arrive(row, BASE + 9 - 2 * between),
                   $sformatf("duplicate after a fold, %0d between", between));
      expect_event(make_arrive(row, BASE - 1), EV_ARM_NOW, $sformatf("below L after a fold, %0d between", between));

      issue(make_op(OP_INIT, ++row));
      issue(make_arrive(row, BASE, 1'b0, 1'b0));
      other_rows(row, between);
      expect_event(make_arrive(row, BASE - 3), EV_ARM_NOW, $sformatf("below the first arrival, %0d between", between));
    end

    // One connection at one arrival a cycle, reordered: an arm at once, then an IMMEDIATE
    sent_row(++row);
    expect_event(make_arrive(row, BASE - 5), EV_ARM_NOW, "burst, below L");
    expect_event(make_arrive(row, BASE + 13), EV_IMMEDIATE, "burst, past a gap");
    expect_none(make_arrive(row, BASE + 11), "burst, into the gap");
    expect_none(make_arrive(row, BASE - 4), "burst, grows down");
    expect_none(make_arrive(row, BASE + 14, 1'b1), "burst, folded");
    expect_event(make_arrive(row, BASE + 12), EV_ARM_NOW, "burst, closes the gap after the fold");
    expect_event(make_arrive(row, BASE + 16), EV_IMMEDIATE, "burst, past a gap again");
    drain();
    $display("immediate: %0d cases on %0d rows", cases_checked, row + 1);
  endtask

  // RUN: ERRORS
  task automatic error_case(int row, int kind, bit double, bit split);
    for (int index = 0; index < 3; index++)
      issue(make_arrive(row, near_pn(rows[row]), 1'b0, 1'b1));
    if ($urandom_range(0, 1) == 1)
      for (int index = 0; index < MAX_RANGES; index++)
        issue(make_arrive(row, clamp_pn(longint'({2'b0, rows[row].largest}) + 2), 1'b0, 1'b0));
    drain();
    if (double)
      inject_double(row, split);
    else
      inject_single(row);
    issue(kind_op(kind, row, rows[row]));
    issue(kind_op($urandom_range(0, 4), row, rows[row]));
    issue(make_arrive(row, near_pn(rows[row]), 1'b0, 1'b1));
    drain();
    issue(make_op(OP_CHECK, row));
    issue(make_op(OP_READOUT, row));
    issue(make_arrive(row, near_pn(rows[row]), 1'b0, 1'b1));
  endtask

  // Every codeword bit in turn, on rows with all five ranges in use so that every data field
  // is compared. CHECK shows the ACK state, READOUT the snapshot and the ARM max_ack_delay.
  task automatic error_sweep();
    int row;
    int position;
    for (int index = 0; index < 8; index++) begin
      row = bank_row(index % 4, 64 + index);
      issue(make_op(OP_INIT, row));
      issue(make_arrive(row, 62'($urandom_range(1000, 5000)), 1'b0, 1'b1));
      for (int step = 1; step < MAX_RANGES; step++)
        issue(make_arrive(row, clamp_pn(longint'({2'b0, rows[row].largest}) + 2 + step), 1'b0, 1'b1));
    end
    drain();

    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      row = bank_row(bit_index % 4, 64 + bit_index % 8);
      position = (bit_index < 247) ? codeword_bit(bit_index) : (bit_index == 247) ? 0 : 1 << (bit_index - 248);
      flip_bits(row, position / 64, 64'd1 << (position % 64));
      faults[row] = FAULT_SINGLE;
      issue(make_op(OP_CHECK, row));
      issue(make_op(OP_READOUT, row));
      issue(make_arrive(row, clamp_pn(longint'({2'b0, rows[row].largest}) + 1), 1'b0, 1'b1));
    end
    drain();
  endtask

  task automatic run_errors();
    int row;
    cfg_default_mad = 12'hA5C;
    for (int kind = 0; kind < 5; kind++)
      for (int index = 0; index < 4; index++) begin
        row = bank_row(index, $urandom_range(0, 127));
        error_case(row, kind, 1'b0, 1'b0);
        error_case(row, kind, 1'b1, index % 2 == 1);
      end

    // every column and the parity bit
    for (int column = 0; column < 4; column++) begin
      row = bank_row(column, 127 - column);
      for (int index = 0; index < 3; index++)
        issue(make_arrive(row, near_pn(rows[row]), 1'b0, 1'b1));
      drain();
      flip_bits(row, column, (column == 0) ? 64'd1 : 64'd1 << 63);
      faults[row] = FAULT_SINGLE;
      issue(make_op(OP_READOUT, row));
    end
    drain();

    error_sweep();
  endtask

  // RUN: MBIST
  task automatic run_mbist_test();
    int row;
    for (int index = 0; index < 200; index++) begin
      row = bank_row($urandom_range(0, 3), $urandom_range(0, 7));
      issue(random_op(row, rows[row]));
    end
    run_mbist(-1, 0, 1'b0, 0);
    check_cleared();

    cfg_default_mad = 12'd1234;
    run_mbist(9, 37, 1'b1, 5);
    check_cleared();
    for (int index = 0; index < 64; index++) begin
      row = bank_row($urandom_range(0, 3), $urandom_range(0, 127));
      issue(make_op(OP_READOUT, row));
      issue(make_arrive(row, near_pn(rows[row]), 1'b0, 1'b1));
    end
    issue(make_op(OP_READOUT, bank_row(2, 37)));
    issue(make_arrive(bank_row(2, 37), 62'd77, 1'b0, 1'b1));

    cfg_default_mad = 12'd7;
    run_mbist(3, 127, 1'b0, 63);
    check_cleared();

    run_mbist(ALL_MACROS, 100, 1'b1, 17, 3);
    check_cleared();
    for (int index = 0; index < 100; index++) begin
      row = bank_row($urandom_range(0, 3), $urandom_range(0, 127));
      issue(random_op(row, rows[row]));
    end

    cfg_default_mad = 12'd25;
    abort_mbist(300);
    check_cleared();

    // mbist_run falls in each of the last cycles of the march, the drain cycle among them
    for (int early = 1; early <= 4; early++) begin
      abort_mbist(march_cycles - early);
      check_cleared();
    end

    test_mode_ops(60);
    drain();
  endtask

  // MAIN
  initial begin
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ranges=%d", ranges));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    macro_fault_pkg::stuck_on = 1'b0;
    forget_rows();
    drive_idle();

    repeat (3) @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    start = edges;
    @(negedge clk);
    @(negedge clk);
    check_enable = 1'b1;
    wait_clearing(start, "reset release");

    case (test_name)
      "loop":    run_loop();
      "hazards": run_hazards();
      "random":  run_random();
      "immediate": run_immediate();
      "errors":  run_errors();
      "mbist":   run_mbist_test();
      "scan":    run_scan();
      default:   fail_now({"unknown test ", test_name});
    endcase

    drain();
    finish_run();
  end

endmodule
