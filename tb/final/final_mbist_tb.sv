// MBIST of the final netlists, started from the TAP or AHB-Lite, with one stuck macro cell or none.
module final_mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD   = 1.176;
  localparam int  MACROS       = 66;
  localparam int  SLICE_MACROS = 16;
  localparam int  TIMER_INDEX  = 64;
  localparam int  STAGE_INDEX  = 65;
  localparam int  MARCH_CYCLES = 20480;   // ten operations a word of the 2,048-word timer macro
  localparam int  DRAIN_CYCLES = 16;
  localparam int  MBIST_LIMIT  = 25000;
  localparam int  RUN_LIMIT    = 40000;   // start to busy low, the clearing included
  localparam int  CORE_WAITS   = 16;
  localparam int  TAP_AGE      = 8;       // tck cycles by which a TAP capture may lag the core

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h020;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h024;
  localparam logic [11:0] REG_MBIST_SEL    = 12'h028;
  localparam logic [11:0] REG_MBIST_RESULT = 12'h02C;

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_START  = 4'h8;
  localparam logic [3:0] IR_MBIST_SEL    = 4'h9;
  localparam logic [3:0] IR_MBIST_RESULT = 4'hA;

  // DESIGN
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         arr_valid;
  logic         arr_ready;
  logic [10:0]  arr_conn;
  logic [61:0]  arr_pn;
  logic [23:0]  arr_time;
  logic         arr_eliciting;
  logic [23:0]  now_us;
  logic         req_valid;
  logic         req_ready;
  logic [10:0]  req_conn;
  logic         frm_valid;
  logic         frm_ready;
  logic [255:0] frm_data;
  logic [10:0]  frm_conn;
  logic         frm_last;
  logic [5:0]   frm_bytes;
  logic         due_valid;
  logic         due_ready;
  logic [10:0]  due_conn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  initial begin
    #3.1;
    forever #10.0 tck = ~tck;
  end

  // The scan ports are tied off by fill, which fits either width of them.
  beccles_ack dut (
    .clk(clk), .rst_n(rst_n),
    .arr_valid(arr_valid), .arr_ready(arr_ready), .arr_conn(arr_conn), .arr_pn(arr_pn), .arr_time(arr_time),
    .arr_eliciting(arr_eliciting), .now_us(now_us),
    .frm_valid(frm_valid), .frm_ready(frm_ready), .frm_data(frm_data), .frm_conn(frm_conn),
    .frm_last(frm_last), .frm_bytes(frm_bytes),
    .req_valid(req_valid), .req_ready(req_ready), .req_conn(req_conn),
    .due_valid(due_valid), .due_ready(due_ready), .due_conn(due_conn),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hreadyout), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo),
    .scan_en(1'b0), .scan_in('0), .scan_out());

  final_traffic u_traffic (.*);

  tb_ahb_master u_ahb (.hclk, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hrdata, .hreadyout, .hresp);

  tb_tap_driver u_tap (.tck, .tms, .tdi, .tdo);

  // CHECKS
  int errors = 0;

  function automatic void error(string text);
    errors++;
    $display("MBIST FAIL %s at %0.3f ns", text, $realtime);
  endfunction

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    u_ahb.transfer(1'b0, address, '0, 3'd2, CORE_WAITS);
    if (u_ahb.last_fault != "" || u_ahb.last_error)
      error($sformatf("read of 0x%03h: %s%s", address, u_ahb.last_fault, u_ahb.last_error ? "ERROR" : ""));
    data = u_ahb.last_rdata;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    u_ahb.transfer(1'b1, address, data, 3'd2, CORE_WAITS);
    if (u_ahb.last_fault != "" || u_ahb.last_error)
      error($sformatf("write of 0x%03h: %s%s", address, u_ahb.last_fault, u_ahb.last_error ? "ERROR" : ""));
  endtask

  task automatic tap_ir(logic [3:0] instruction);
    logic [3:0] captured;
    u_tap.shift_ir(instruction, captured);
    if (captured[1:0] !== 2'b01) error($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic tap_dr(logic [63:0] data, int length, output logic [63:0] captured);
    u_tap.shift_dr(data, length, captured);
  endtask

  // MARCH C-
  // Elements in order: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with
  // every data bit equal. A read of the stuck word fails where the cell's value differs from
  // the element's expected value, and the first such read gives the first failing address.
  function automatic int first_failing(int depth, int stuck_addr, bit stuck_value, output int element);
    bit expected [6] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    bit down [6] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    for (element = 1; element < 6; element++) begin
      for (int step = 0; step < depth; step++) begin
        int address;
        address = down[element] ? depth - 1 - step : step;
        if (address == stuck_addr && stuck_value != expected[element]) return address;
      end
    end
    element = -1;
    return -1;
  endfunction

  // FAULT
  string fault = "none";
  string start = "tap";
  int    fault_index = -1;
  int    fault_depth = 0;
  int    expected_addr [MACROS];

  task automatic plan_fault();
    int addr;
    int bit_index;
    int value;
    int element;
    for (int index = 0; index < MACROS; index++) expected_addr[index] = -1;
    if (fault == "none") return;
    if (!$value$plusargs("fault_addr=%d", addr) || !$value$plusargs("fault_bit=%d", bit_index)
        || !$value$plusargs("fault_value=%d", value)) begin
      error("a fault needs +fault_addr, +fault_bit and +fault_value");
      return;
    end
    macro_fault_pkg::stuck_addr = addr;
    macro_fault_pkg::stuck_bit = bit_index;
    macro_fault_pkg::stuck_value = value[0];
    if (fault == "slice") begin
      int slice_index;
      int bank;
      int column;
      if (!$value$plusargs("fault_slice=%d", slice_index) || !$value$plusargs("fault_bank=%d", bank)
          || !$value$plusargs("fault_column=%d", column)) begin
        error("a slice fault needs +fault_slice, +fault_bank and +fault_column");
        return;
      end
      macro_fault_pkg::scope = $sformatf("u_slice%0d.", slice_index);
      macro_fault_pkg::macro = $sformatf("u_rf_b%0d_c%0d", bank, column);
      fault_index = SLICE_MACROS * slice_index + 4 * bank + column;
      fault_depth = 128;
    end else if (fault == "timer") begin
      macro_fault_pkg::scope = "";
      macro_fault_pkg::macro = "u_ram_timer";
      fault_index = TIMER_INDEX;
      fault_depth = 2048;
    end else if (fault == "staging") begin
      macro_fault_pkg::scope = "";
      macro_fault_pkg::macro = "u_ram_stage";
      fault_index = STAGE_INDEX;
      fault_depth = 64;
    end else begin
      error($sformatf("unknown fault %s", fault));
      return;
    end
    expected_addr[fault_index] = first_failing(fault_depth, addr, value[0], element);
    $display("MBIST fault %s: macro %0d word %0d bit %0d stuck at %0d, first failing address %0d in element %0d",
             fault, fault_index, addr, bit_index, value, expected_addr[fault_index], element);
    if (expected_addr[fault_index] < 0) error("the stuck cell agrees with every read of the march");
    macro_fault_pkg::stuck_on = 1'b1;

    // Fault case of the bench itself: the cell stays stuck, and a clean result is expected.
    if ($test$plusargs("expect_clean")) begin
      $display("MBIST expecting a clean result despite the stuck cell");
      expected_addr[fault_index] = -1;
      fault_index = -1;
    end
  endtask

  // BRING-UP
  task automatic bring_up();
    logic [31:0] status;
    int          polls;
    repeat (20) @(posedge clk);
    #7.3 trst_n = 1'b1;
    #1.1 hresetn = 1'b1;
    u_tap.go(1'b0);
    @(posedge clk);
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b1;
    polls = 0;
    do begin
      repeat (64) @(posedge clk);
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (status[3:0] !== 4'b0001) error($sformatf("STATUS 0x%08h after reset", status));
    ahb_read(REG_ID, status);
    if (status !== 32'h4245_4301) error($sformatf("ID 0x%08h", status));
    tap_ir(IR_IDCODE);
    begin
      logic [63:0] captured;
      tap_dr('0, 32, captured);
      if (captured[31:0] !== 32'h1BEC_A001) error($sformatf("IDCODE 0x%08h", captured[31:0]));
    end
  endtask

  // RUN
  longint started_cycle;
  longint done_cycle;
  int     status_cycles;
  longint ready_low;

  task automatic start_run();
    logic [63:0] captured;
    if (start == "tap") begin
      tap_ir(IR_MBIST_START);
      tap_dr(64'd1, 1, captured);
      if (captured[0] !== 1'b0) error("MBIST_START captured busy before the run");
    end else begin
      ahb_write(REG_MBIST_CTRL, 32'd1);
    end
    started_cycle = u_traffic.cycle;
    u_traffic.ready_low = 0;
  endtask

  // Polls the interface that started the run until done, then AHB-Lite STATUS until busy falls.
  task automatic wait_run();
    logic [63:0] captured;
    logic [31:0] status;
    bit          done;
    done = 1'b0;
    if (start == "tap") tap_ir(IR_MBIST_RESULT);
    while (!done && u_traffic.cycle - started_cycle < RUN_LIMIT) begin
      if (start == "tap") begin
        tap_dr('0, 16, captured);
        done = captured[1] === 1'b1;
      end else begin
        ahb_read(REG_STATUS, status);
        done = status[2] === 1'b1;
        if (status[0] === 1'b1 && status[1] === 1'b1) error("STATUS shows core_ready during the run");
      end
    end
    done_cycle = u_traffic.cycle;
    if (!done) begin
      error($sformatf("no done within %0d cycles of the start", RUN_LIMIT));
      return;
    end
    do ahb_read(REG_STATUS, status);
    while (status[1] === 1'b1 && u_traffic.cycle - started_cycle < RUN_LIMIT);
    ready_low = u_traffic.ready_low;
    if (status[3:0] !== {fault_index >= 0, 3'b101})
      error($sformatf("STATUS 0x%08h after the run", status));
  endtask

  // RESULTS
  // Every macro through AHB-Lite and through the TAP, which also captures the any-fail bit.
  int compared = 0;

  task automatic ahb_results();
    logic [31:0] data;
    ahb_read(REG_MBIST_STATUS, data);
    status_cycles = int'(data[31:16]);
    if (data[2:0] !== {fault_index >= 0, 2'b10}) error($sformatf("MBIST_STATUS 0x%08h", data));
    for (int index = 0; index < MACROS; index++) begin
      logic [31:0] expected;
      expected = expected_addr[index] < 0 ? 32'd0 : {5'd0, 11'(expected_addr[index]), 15'd0, 1'b1};
      ahb_write(REG_MBIST_SEL, 32'(index));
      ahb_read(REG_MBIST_RESULT, data);
      compared++;
      if (data !== expected)
        error($sformatf("AHB-Lite MBIST_RESULT of macro %0d is 0x%08h, expected 0x%08h", index, data, expected));
    end
  endtask

  task automatic tap_result_of(int index);
    logic [63:0] captured;
    logic [15:0] expected;
    bit          failing;
    failing = expected_addr[index] >= 0;
    expected = {1'b0, failing ? 11'(expected_addr[index]) : 11'd0, failing, fault_index >= 0, 1'b1, 1'b0};
    tap_ir(IR_MBIST_SEL);
    tap_dr(64'(index), 7, captured);
    repeat (TAP_AGE) @(posedge tck);
    tap_ir(IR_MBIST_RESULT);
    tap_dr('0, 16, captured);
    compared++;
    if (captured[15:0] !== expected)
      error($sformatf("TAP MBIST_RESULT of macro %0d is 0x%04h, expected 0x%04h", index, captured[15:0], expected));
  endtask

  task automatic tap_results();
    for (int index = 0; index < MACROS; index++) tap_result_of(index);
  endtask

  // SEQUENCE
  initial begin
    int base;
    if (!$value$plusargs("start=%s", start)) start = "tap";
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (start != "tap" && start != "ahb") error($sformatf("unknown start %s", start));
    bring_up();
    u_traffic.fresh_engine("after reset", 101);
    u_traffic.leave_pending(301);
    plan_fault();

    start_run();
    wait_run();
    macro_fault_pkg::stuck_on = 1'b0;
    ahb_results();
    tap_results();
    $display("MBIST start %s fault %s: MBIST_STATUS counts %0d cycles, done seen %0d cycles after the start, %s",
             start, fault, status_cycles, done_cycle - started_cycle, $sformatf("readies low %0d cycles", ready_low));
    $display("FIGURE mbist_cycles %0d", status_cycles);
    if (status_cycles < MARCH_CYCLES + DRAIN_CYCLES || status_cycles > MBIST_LIMIT)
      error($sformatf("the run counts %0d cycles, outside %0d to %0d", status_cycles, MARCH_CYCLES + DRAIN_CYCLES,
                      MBIST_LIMIT));

    u_traffic.fresh_engine("after the run", 201, 301);
    errors += u_traffic.errors;
    $display("MBIST %0d results compared, %0d traffic checks, %0d errors", compared, u_traffic.checks, errors);
    if (errors != 0) $error("MBIST FAIL start %s fault %s", start, fault);
    else $display("MBIST PASS start %s fault %s", start, fault);
    $finish;
  end

  initial begin
    #(CLK_PERIOD * 250000);
    $fatal(1, "MBIST FAIL watchdog");
  end

endmodule
