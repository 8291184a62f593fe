// Stuck-at fault runs on a netlist copy: chain flops loaded and compared by name, the chain test shifted.
module fault_sample_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "fault_sample.svh"

  localparam real TEST_PERIOD = 10.0;
  localparam real TEST_STROBE = 2.0;
  localparam real CLOCK_RISE  = 6.0;
  localparam real CLOCK_FALL  = 9.0;
  localparam real TAP_PERIOD  = 100.0;
  localparam real TCK_RISE    = 50.0;
  localparam real TCK_FALL    = 90.0;
  localparam int  SETUP_BITS  = 2 + CLOCKS + INPUTS;    // table, tck, clocks, inputs

  // PATTERN DATA
  logic [0:SETUP_BITS-1] setup_vectors [SETUP];
  logic [0:CHAINS-1]     shift_in [CYCLES];
  logic [0:CHAINS-1]     shift_out [CYCLES];
  logic [0:CHAINS-1]     last_in [PATTERNS];
  logic [0:CHAINS-1]     capture_so [PATTERNS];
  logic [0:FLOPS-1]      power_up [1];
  logic [0:FLOPS-1]      loads [PATTERNS];
  logic [0:FLOPS-1]      captures [PATTERNS];
  logic [0:PIS-1]        pattern_pi [PATTERNS];
  logic [0:POS-1]        pattern_po [PATTERNS];
  int                    known_captures [PATTERNS];
  string                 folder;

  task automatic read_data();
    if (!$value$plusargs("data=%s", folder)) $fatal(1, "FAULT FAIL the bench needs +data");
    $readmemb({folder, "/setup.mem"}, setup_vectors);
    $readmemb({folder, "/shift_in.mem"}, shift_in);
    $readmemb({folder, "/shift_out.mem"}, shift_out);
    $readmemb({folder, "/last_in.mem"}, last_in);
    $readmemb({folder, "/capture_so.mem"}, capture_so);
    $readmemb({folder, "/power_up.mem"}, power_up);
    $readmemb({folder, "/load.mem"}, loads);
    $readmemb({folder, "/capture.mem"}, captures);
    $readmemb({folder, "/pi.mem"}, pattern_pi);
    $readmemb({folder, "/po.mem"}, pattern_po);
    if ($isunknown(power_up[0]) || $isunknown(loads[PATTERNS - 1]) || $isunknown(last_in[PATTERNS - 1])
        || $isunknown(shift_in[CYCLES - 1]))
      $fatal(1, "FAULT FAIL the data in %s is not complete", folder);
    foreach (captures[index]) known_captures[index] = $countbits(captures[index], 1'b0, 1'b1);
  endtask

  // CHECKS
  // An unknown where 0 or 1 is expected counts apart from a definite miss.
  int     shown = 8;
  int     definite = 0;
  int     unknown = 0;
  longint compared = 0;
  int     first_failing = -1;                   // pattern number, 0 for the chain test

  function automatic void check(string kind, int pattern, int index, logic seen, logic expected);
    if ($isunknown(expected)) return;
    compared++;
    if (seen === expected) return;
    if ($isunknown(seen)) unknown++;
    else definite++;
    if (first_failing < 0) first_failing = pattern;
    if (definite + unknown <= shown)
      $display("FAULT MISMATCH %s pattern %0d bit %0d: %b, expected %b", kind, pattern, index, seen, expected);
  endfunction

  // TEST SETUP
  // Inputs change at the start of each vector, tck pulses in the TAP table and the clocks in the test table.
  task automatic setup_vector(logic [0:SETUP_BITS-1] vector);
    drive_inputs(vector[2 + CLOCKS +: INPUTS]);
    drive_clocks('0);
    drive_tck(1'b0);
    if (vector[0]) begin
      #(TCK_RISE);
      if (vector[1]) drive_tck(1'b1);
      #(TCK_FALL - TCK_RISE);
      drive_tck(1'b0);
      #(TAP_PERIOD - TCK_FALL);
    end else begin
      #(CLOCK_RISE);
      drive_clocks(vector[2 +: CLOCKS]);
      #(CLOCK_FALL - CLOCK_RISE);
      drive_clocks('0);
      #(TEST_PERIOD - CLOCK_FALL);
    end
  endtask

  // CHAIN TEST
  task automatic chain_test();
    drive_inputs(SHIFT_INPUTS);
    drive_clocks('0);
    #(TEST_PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive_scan_in(shift_in[cycle]);
      #(TEST_STROBE);
      for (int chain = 0; chain < CHAINS; chain++) check("chain", 0, chain, so_seen[chain], shift_out[cycle][chain]);
      #(CLOCK_RISE - TEST_STROBE);
      drive_clocks('1);
      #(CLOCK_FALL - CLOCK_RISE);
      drive_clocks('0);
      #(TEST_PERIOD - CLOCK_FALL);
    end
  endtask

  // CAPTURE
  // The load takes the place of the shift: the shift's inputs are applied, scan_in is left as the
  // last shift cycle would leave it, and every chain flop is set by name with the clocks low.
  task automatic capture(int pattern);
    int index;
    index = pattern - 1;
    drive_inputs(SHIFT_INPUTS);
    drive_clocks('0);
    drive_scan_in(last_in[index]);
    load_flops(loads[index]);
    #(TEST_PERIOD);
    drive_pi(pattern_pi[index]);
    drive_capture_fixed();
    #(TEST_STROBE);
    for (int bit_index = 0; bit_index < POS; bit_index++)
      check("output", pattern, bit_index, po_seen[bit_index], pattern_po[index][bit_index]);
    for (int chain = 0; chain < CHAINS; chain++) check("scan_out", pattern, chain, so_seen[chain], capture_so[index][chain]);
    #(CLOCK_RISE - TEST_STROBE);
    drive_clocks(CAPTURE_CLOCKS);
    #(CLOCK_FALL - CLOCK_RISE);
    drive_clocks('0);
    #(TEST_PERIOD - CLOCK_FALL);
    // Where every expected flop bit matches (==? takes an expected X as a wildcard and gives X for
    // an unknown seen bit), the pattern's known bits are counted at once; else bit by bit.
    if ((flop_seen ==? captures[index]) === 1'b1) compared += known_captures[index];
    else for (int flop = 0; flop < FLOPS; flop++) check("flop", pattern, flop, flop_seen[flop], captures[index][flop]);
  endtask

  // SEQUENCE
  initial begin
    int fault;
    int first;
    int last;
    int with_chain_test;
    fault = -1;
    first = 1;
    last = PATTERNS;
    with_chain_test = 1;
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    void'($value$plusargs("chain_test=%d", with_chain_test));
    void'($value$plusargs("shown=%d", shown));
    if (first < 1 || last > PATTERNS) $fatal(1, "FAULT FAIL patterns %0d to %0d outside 1 to %0d", first, last, PATTERNS);
    read_data();
    force_fault(fault);

    // The power-up state is set after time 0, since a fault site's select settles at time 0 and a
    // clock pin tied to 1 would otherwise take its rising edge over the power-up value.
    #0.001;
    load_flops(power_up[0]);
    for (int vector = 0; vector < SETUP; vector++) setup_vector(setup_vectors[vector]);
    if (with_chain_test) chain_test();
    for (int pattern = first; pattern <= last; pattern++) capture(pattern);
    $display("FAULT RESULT fault %0d chain test %0d patterns %0d to %0d: %0d bits compared, %0d definite, %0d unknown, first failing %0d",
             fault, with_chain_test, first, last, compared, definite, unknown, first_failing);
    $finish;
  end

endmodule
