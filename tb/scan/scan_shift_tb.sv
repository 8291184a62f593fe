// Shifts a random pattern through every scan chain of a netlist and checks each flop and scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD    = 10.0;          // shift clock, clk and hclk in phase
  localparam real TCK_HALF  = 10.0;
  localparam int  CYCLES    = 2 * LONGEST + 32;
  localparam int  SNAPSHOTS = 32;            // cycles on which every flop is compared
  localparam int  REPORTED  = 8;             // mismatches printed a chain

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN
`ifdef SCAN_TOP
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire  tdo;

  beccles_ack dut (
    .clk(clk), .rst_n(1'b1),
    .arr_valid(1'b0), .arr_ready(), .arr_conn(11'd0), .arr_pn(62'd0), .arr_time(24'd0),
    .arr_eliciting(1'b0), .now_us(24'd0),
    .frm_valid(), .frm_ready(1'b1), .frm_data(), .frm_conn(), .frm_last(), .frm_bytes(),
    .req_valid(1'b0), .req_ready(), .req_conn(11'd0),
    .due_valid(), .due_ready(1'b1), .due_conn(),
    .hclk(clk), .hresetn(1'b1), .hsel(1'b0), .haddr(12'd0), .htrans(2'd0), .hwrite(1'b0),
    .hsize(3'd2), .hwdata(32'd0), .hready(1'b1), .hrdata(), .hreadyout(), .hresp(),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  task automatic tck_cycle(input logic tms_value);
    tms = tms_value;
    #(TCK_HALF) tck = 1'b1;
    #(TCK_HALF) tck = 1'b0;
  endtask

  // SCAN_MODE (IR 0xC) from Test-Logic-Reset, ending in Run-Test/Idle with TCK stopped
  task automatic enter_test_mode();
    logic [3:0] instruction = 4'hC;
    #(TCK_HALF) trst_n = 1'b1;
    tck_cycle(1'b0);
    tck_cycle(1'b1);
    tck_cycle(1'b1);
    tck_cycle(1'b0);
    tck_cycle(1'b0);
    for (int index = 0; index < 4; index++) begin
      tdi = instruction[index];
      tck_cycle(index == 3);
    end
    tdi = 1'b0;
    tck_cycle(1'b1);
    tck_cycle(1'b0);
  endtask
`else
  logic test_mode = 1'b0;

  ack_slice dut (
    .clk(clk), .rst_n(1'b1), .test_mode(test_mode),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .cfg_default_mad(12'd25), .op_ready(),
    .op_valid(1'b0), .op_kind(2'd0), .op_fold(1'b0), .op_row(9'd0), .op_pn(62'd0), .op_time(24'd0),
    .op_eliciting(1'b0), .op_mad(12'd0),
    .rd_valid(), .rd_data(), .ev_valid(), .ev_kind(), .ev_row(), .ev_time(), .ev_mad(),
    .cnt_single(), .cnt_double(), .cnt_drop(),
    .mbist_run(1'b0), .mbist_done(), .mbist_fail(), .mbist_sel(4'd0), .mbist_sel_fail(),
    .mbist_sel_addr());

  task automatic enter_test_mode();
    test_mode = 1'b1;
  endtask
`endif

  // PATTERN
  bit pattern [CHAINS][CYCLES];

  function automatic int unsigned next_random(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unsigned value = 32'h2545_F491 + 32'h9E37_79B9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        value = next_random(value);
        pattern[chain][cycle] = value[16];
      end
    end
  end

  // SHIFT
  // After t shift edges the flop at position k of a chain shows pattern bit t-1-k on QN, inverted
  // where k is even, because every SDFH passes its scan input to QN inverted. Latches do not invert.
  int chain_errors [CHAINS];
  int flop_errors;
  int compared;

  function automatic bit expected_flop(int chain, int position, int cycle);
    return pattern[chain][cycle - 1 - position] ^ (position % 2 == 0);
  endfunction

  function automatic bit expected_out(int chain, int cycle);
    return pattern[chain][cycle - LENGTH[chain]] ^ (LENGTH[chain] % 2 == 1);
  endfunction

  initial begin
    bit flop_failed [FLOPS];

    enter_test_mode();
    scan_en = 1'b1;
    @(posedge clk);
    #2;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[PORT_BIT[chain]] = pattern[chain][cycle];
      end
      #6;

      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        bit expected;
        if (cycle < LENGTH[chain]) continue;
        seen = scan_out[PORT_BIT[chain]];
        expected = expected_out(chain, cycle);
        compared++;
        if (seen !== expected) begin
          if (chain_errors[chain] < REPORTED) begin
            $display("SCAN OUT chain %0d cycle %0d expected %b seen %b", chain, cycle, expected, seen);
          end
          chain_errors[chain]++;
        end
      end

      if (cycle >= LONGEST && cycle < LONGEST + SNAPSHOTS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            automatic int index = OFFSET[chain] + position;
            automatic logic seen = state[index];
            automatic bit expected = expected_flop(chain, position, cycle);
            compared++;
            if (seen !== expected) begin
              if (!flop_failed[index]) begin
                $display("SCAN FLOP chain %0d position %0d cycle %0d expected %b seen %b",
                         chain, position, cycle, expected, seen);
              end
              flop_failed[index] = 1'b1;
              flop_errors++;
            end
          end
        end
      end

      @(posedge clk);
      #2;
    end

    // RESULT
    begin
      int failed_chains;
      failed_chains = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_errors[chain] != 0) begin
          $display("SCAN CHAIN %0d port bit %0d length %0d: %0d scan_out mismatches",
                   chain, PORT_BIT[chain], LENGTH[chain], chain_errors[chain]);
          failed_chains++;
        end
      end
      $display("SCAN %0d chains, %0d flops, %0d shift cycles, %0d comparisons", CHAINS, FLOPS, CYCLES, compared);
      if (failed_chains != 0 || flop_errors != 0) begin
        $error("SCAN FAIL %0d chains with scan_out mismatches, %0d flop mismatches", failed_chains, flop_errors);
      end else begin
        $display("SCAN PASS");
      end
    end
    $finish;
  end

  initial begin
    #(PERIOD * (CYCLES + 200) + 400.0);
    $fatal(1, "SCAN FAIL watchdog");
  end

endmodule
