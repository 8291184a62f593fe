// Scan shift and stuck-at capture of the final netlists, or the capture responses of the synthesized ones.
module final_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "final_scan.svh"

  localparam real PERIOD       = 10.0;    // tester clock, 100 MHz
  localparam real CLK_PERIOD   = 1.176;
  localparam real DRIVE_AT     = 2.0;     // after the falling edge
  localparam real SAMPLE_AT    = 4.0;
  localparam real HCLK_LAG     = 1.0;     // hclk behind clk in the lagged shift
  localparam int  FLUSH_CYCLES = LONGEST + 16;
  localparam int  OUTPUT_BITS  = 324;     // every output but scan_out
  localparam int  INPUT_BITS   = 194;     // data inputs, then rst_n and hresetn

  // DESIGN
  // With FINAL_SCAN_REFERENCE the synthesized netlists stand in, with the same ports and no chains.
  logic             clk = 1'b0;
  logic             hclk = 1'b0;
  logic             rst_n = 1'b0;
  logic             hresetn = 1'b0;
  logic             tck = 1'b0;
  logic             trst_n = 1'b0;
  logic             tms;
  logic             tdi;
  logic             tdo;
  logic             scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
  logic             arr_valid;
  logic             arr_ready;
  logic [10:0]      arr_conn;
  logic [61:0]      arr_pn;
  logic [23:0]      arr_time;
  logic             arr_eliciting;
  logic [23:0]      now_us;
  logic             req_valid;
  logic             req_ready;
  logic [10:0]      req_conn;
  logic             frm_valid;
  logic             frm_ready;
  logic [255:0]     frm_data;
  logic [10:0]      frm_conn;
  logic             frm_last;
  logic [5:0]       frm_bytes;
  logic             due_valid;
  logic             due_ready;
  logic [10:0]      due_conn;
  logic             hsel;
  logic [11:0]      haddr;
  logic [1:0]       htrans;
  logic             hwrite;
  logic [2:0]       hsize;
  logic [31:0]      hwdata;
  logic [31:0]      hrdata;
  logic             hreadyout;
  logic             hresp;

  // Inputs of the capture cycle, which take over from the traffic drivers in scan mode
  bit               scan_phase = 1'b1;
  logic [191:0]     pattern_inputs = '0;

  wire              arr_valid_in     = scan_phase ? pattern_inputs[0] : arr_valid;
  wire [10:0]       arr_conn_in      = scan_phase ? pattern_inputs[11:1] : arr_conn;
  wire [61:0]       arr_pn_in        = scan_phase ? pattern_inputs[73:12] : arr_pn;
  wire              arr_eliciting_in = scan_phase ? pattern_inputs[74] : arr_eliciting;
  wire              req_valid_in     = scan_phase ? pattern_inputs[75] : req_valid;
  wire [10:0]       req_conn_in      = scan_phase ? pattern_inputs[86:76] : req_conn;
  wire              frm_ready_in     = scan_phase ? pattern_inputs[87] : frm_ready;
  wire              due_ready_in     = scan_phase ? pattern_inputs[88] : due_ready;
  wire [23:0]       arr_time_in      = scan_phase ? pattern_inputs[112:89] : arr_time;
  wire [23:0]       now_us_in        = scan_phase ? pattern_inputs[136:113] : now_us;
  wire              hsel_in          = scan_phase ? pattern_inputs[137] : hsel;
  wire [11:0]       haddr_in         = scan_phase ? pattern_inputs[149:138] : haddr;
  wire [1:0]        htrans_in        = scan_phase ? pattern_inputs[151:150] : htrans;
  wire              hwrite_in        = scan_phase ? pattern_inputs[152] : hwrite;
  wire [2:0]        hsize_in         = scan_phase ? pattern_inputs[155:153] : hsize;
  wire [31:0]       hwdata_in        = scan_phase ? pattern_inputs[187:156] : hwdata;
  wire              hready_in        = scan_phase ? pattern_inputs[188] : hreadyout;

  beccles_ack dut (
    .clk(clk), .rst_n(rst_n),
    .arr_valid(arr_valid_in), .arr_ready(arr_ready), .arr_conn(arr_conn_in), .arr_pn(arr_pn_in),
    .arr_time(arr_time_in), .arr_eliciting(arr_eliciting_in), .now_us(now_us_in),
    .frm_valid(frm_valid), .frm_ready(frm_ready_in), .frm_data(frm_data), .frm_conn(frm_conn),
    .frm_last(frm_last), .frm_bytes(frm_bytes),
    .req_valid(req_valid_in), .req_ready(req_ready), .req_conn(req_conn_in),
    .due_valid(due_valid), .due_ready(due_ready_in), .due_conn(due_conn),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel_in), .haddr(haddr_in), .htrans(htrans_in), .hwrite(hwrite_in),
    .hsize(hsize_in), .hwdata(hwdata_in), .hready(hready_in), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  wire [OUTPUT_BITS-1:0] outputs = {arr_ready, req_ready, frm_valid, frm_data, frm_conn, frm_last, frm_bytes,
                                    due_valid, due_conn, hrdata, hreadyout, hresp, tdo};

  final_traffic u_traffic (
    .clk, .arr_valid, .arr_ready, .arr_conn, .arr_pn, .arr_time, .arr_eliciting, .now_us,
    .req_valid, .req_ready, .req_conn, .frm_valid, .frm_ready, .frm_data, .frm_conn, .frm_last, .frm_bytes,
    .due_valid, .due_ready, .due_conn);

  tb_ahb_master u_ahb (.hclk, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hrdata, .hreadyout, .hresp);

  tb_tap_driver u_tap (.tck, .tms, .tdi, .tdo);

  // PATTERNS
  // Load values, inputs and macro read data of every pattern come from files, so that the design
  // and the reference see the same ones. The reference writes its responses for the design.
  int                     patterns = PATTERNS;
  logic [FLOPS-1:0]       pattern_loads [PATTERNS];
  logic [INPUT_BITS-1:0]  pattern_words [PATTERNS];
  logic [FLOPS-1:0]       expected_states [PATTERNS];
  logic [OUTPUT_BITS-1:0] expected_outputs [PATTERNS];
  string                  folder;

  task automatic read_patterns();
    if (!$value$plusargs("pattern_folder=%s", folder)) $fatal(1, "SCAN FAIL the bench needs +pattern_folder");
    $readmemh({folder, "/loads.hex"}, pattern_loads);
    $readmemh({folder, "/inputs.hex"}, pattern_words);
    $readmemh({folder, "/macros.hex"}, macro_words);
`ifndef FINAL_SCAN_REFERENCE
    $readmemh({folder, "/states.hex"}, expected_states);
    $readmemh({folder, "/outputs.hex"}, expected_outputs);
`endif
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      if ($isunknown(pattern_loads[pattern]) || $isunknown(pattern_words[pattern]))
        $fatal(1, "SCAN FAIL pattern %0d is not complete in %s", pattern, folder);
  endtask

  // CLOCKS
  // In scan mode the tester drives clk and hclk from one clock, edge by edge. Afterwards both run
  // at their own periods, and tck runs only for TAP sequences.
  bit functional = 1'b0;
  bit tck_on = 1'b0;
  bit hclk_late = 1'b0;

  initial begin
    wait (functional);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    wait (functional);
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  initial begin
    forever begin
      #10.0;
      if (tck_on) tck = 1'b1;
      #10.0;
      tck = 1'b0;
    end
  end

  // A cycle from its rising edge. With hclk late, each hclk edge follows clk by HCLK_LAG, and the
  // next cycle starts that much later.
  function automatic real lag();
    return hclk_late ? HCLK_LAG : 0.0;
  endfunction

  task automatic tester_cycle();
    clk = 1'b1;
    if (hclk_late) #(HCLK_LAG);
    hclk = 1'b1;
    #(PERIOD / 2 - lag());
    clk = 1'b0;
    if (hclk_late) #(HCLK_LAG);
    hclk = 1'b0;
  endtask

  // CHECKS
  int     errors = 0;
  int     reported [string];
  int     shown = 8;                       // mismatches printed a kind
  longint shift_bits = 0;
  longint loaded_bits = 0;
  longint response_bits = 0;
  longint output_bits = 0;

  function automatic void mismatch(string kind, string text);
    errors++;
    if (!reported.exists(kind)) reported[kind] = 0;
    if (reported[kind]++ < shown) $display("SCAN MISMATCH %s %s", kind, text);
  endfunction

  // SHIFT
  // After t shift edges, scan_out of a chain of length L shows the bit shifted in at t - L, with
  // the chain's own inversion, so every chain is compared from its own length on.
  bit stream [CHAINS][$];

  task automatic shift_stream(string label, int cycles, bit flush);
    int compared;
    int earlier;
    compared = 0;
    earlier = errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain].delete();
      for (int cycle = 0; cycle < cycles; cycle++)
        stream[chain].push_back(flush ? cycle % 4 >= 2 : 1'($urandom));
    end
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(DRIVE_AT - lag());
      for (int chain = 0; chain < CHAINS; chain++) scan_in[PORT_BIT[chain]] = stream[chain][cycle];
      #(SAMPLE_AT - DRIVE_AT);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        bit   expected;
        if (cycle < LENGTH[chain]) continue;
        seen = scan_out[PORT_BIT[chain]];
        expected = stream[chain][cycle - LENGTH[chain]] ^ OUT_INVERT[chain];
        compared++;
        if (seen !== expected)
          mismatch(label, $sformatf("chain %0d (scan_out[%0d]) cycle %0d: %b, expected %b", chain,
                                    PORT_BIT[chain], cycle, seen, expected));
      end
      #(PERIOD / 2 - SAMPLE_AT);
      tester_cycle();
    end
    $display("SCAN SHIFT %s: %0d chains, %0d cycles, %0d bits compared at scan_out, %0d mismatches", label,
             CHAINS, cycles, compared, errors - earlier);
    shift_bits += compared;
  endtask

  // CAPTURE
  // Each pattern loads every chain flop while the last response is unloaded, then one capture
  // cycle runs with scan_en low at the tester period. A response bit leaves scan_out with the
  // inversion from its flop to the end of the chain.
  int flip_expected = -1;                  // fault case: one expected bit of the first unload

  function automatic bit load_bit(int pattern, int chain, int cycle);
    int position;
    position = LONGEST - 1 - cycle;
    if (pattern >= patterns || position >= LENGTH[chain]) return 1'b0;
    return pattern_loads[pattern][OFFSET[chain] + position] ^ FLOP_INVERT[OFFSET[chain] + position];
  endfunction

  task automatic load_unload(int pattern);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      #(DRIVE_AT);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[PORT_BIT[chain]] = load_bit(pattern, chain, cycle);
      #(SAMPLE_AT - DRIVE_AT);
      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int   index;
          logic seen;
          logic expected;
          if (cycle >= LENGTH[chain]) continue;
          index = OFFSET[chain] + LENGTH[chain] - 1 - cycle;
          seen = scan_out[PORT_BIT[chain]];
          expected = expected_states[pattern - 1][index] ^ FLOP_INVERT[index] ^ OUT_INVERT[chain];
          if (index == flip_expected && pattern == 1) expected = !expected;
          response_bits++;
          if (seen !== expected || $isunknown(expected))
            mismatch("response", $sformatf("pattern %0d chain %0d position %0d flop %0d: %b, expected %b",
                                           pattern - 1, chain, LENGTH[chain] - 1 - cycle, index, seen, expected));
        end
      end
      #(PERIOD / 2 - SAMPLE_AT);
      tester_cycle();
    end
  endtask

  // The capture cycle: inputs and macro read data are applied with clk low, outputs sampled, and
  // one edge of clk and hclk together.
  task automatic capture_cycle(int pattern);
    pattern_inputs = pattern_words[pattern][191:0];
    set_macro_outputs(pattern);
    #(DRIVE_AT);
    scan_en = 1'b0;
    rst_n = pattern_words[pattern][192];
    hresetn = pattern_words[pattern][193];
    #(SAMPLE_AT - DRIVE_AT);
`ifdef FINAL_SCAN_REFERENCE
    expected_outputs[pattern] = outputs;
`else
    for (int index = 0; index < FLOPS; index++) begin
      loaded_bits++;
      if (dut_state[index] !== pattern_loads[pattern][index])
        mismatch("load", $sformatf("pattern %0d flop %0d: %b, loaded %b", pattern, index, dut_state[index],
                                   pattern_loads[pattern][index]));
    end
    for (int index = 0; index < OUTPUT_BITS; index++) begin
      output_bits++;
      if (outputs[index] !== expected_outputs[pattern][index] || $isunknown(expected_outputs[pattern][index]))
        mismatch("output", $sformatf("pattern %0d output bit %0d: %b, reference %b", pattern, index, outputs[index],
                                     expected_outputs[pattern][index]));
    end
`endif
    #(PERIOD / 2 - SAMPLE_AT);
    tester_cycle();
`ifdef FINAL_SCAN_REFERENCE
    expected_states[pattern] = dut_state;
`endif
    #(DRIVE_AT);
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(PERIOD - DRIVE_AT);
  endtask

`ifdef FINAL_SCAN_REFERENCE
  // The reference has no chains: each flop is set to its load value with clk low.
  task automatic reference_patterns();
    int states_file;
    int outputs_file;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      load_reference(pattern_loads[pattern]);
      #(DRIVE_AT);
      for (int index = 0; index < FLOPS; index++) begin
        loaded_bits++;
        if (dut_state[index] !== pattern_loads[pattern][index])
          mismatch("load", $sformatf("pattern %0d flop %0d: %b, loaded %b", pattern, index, dut_state[index],
                                     pattern_loads[pattern][index]));
      end
      #(PERIOD - DRIVE_AT);
      capture_cycle(pattern);
    end
    states_file = $fopen({folder, "/states.hex"}, "w");
    outputs_file = $fopen({folder, "/outputs.hex"}, "w");
    for (int pattern = 0; pattern < patterns; pattern++) begin
      $fwrite(states_file, "%h\n", expected_states[pattern]);
      $fwrite(outputs_file, "%h\n", expected_outputs[pattern]);
    end
    $fclose(states_file);
    $fclose(outputs_file);
    $display("SCAN REFERENCE %0d patterns, %0d flops, %0d outputs, %0d loaded bits compared, %0d mismatches", patterns,
             FLOPS, OUTPUT_BITS, loaded_bits, errors);
    if (errors != 0) $error("SCAN FAIL the reference did not take its load");
  endtask
`endif

  task automatic capture_patterns();
    int earlier;
    earlier = errors;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      load_unload(pattern);
      if (pattern < patterns) capture_cycle(pattern);
    end
    $display("SCAN CAPTURE %0d patterns: %0d response bits, %0d loaded bits, %0d output bits compared, %0d mismatches",
             patterns, response_bits, loaded_bits, output_bits, errors - earlier);
  endtask

  // TAP
  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tck_on = 1'b1;
    u_tap.shift_ir(instruction, captured);
    if (captured[1:0] !== 2'b01) mismatch("tap", $sformatf("Capture-IR gave %b", captured));
    @(negedge tck);
    tck_on = 1'b0;
  endtask

  // POWER-UP
  // Every reset is applied on the tester clock, so that the flops outside the chains (reset
  // synchronizers and the TAP) start alike in the design and the reference.
  task automatic power_up();
    u_traffic.watching = 1'b0;
    repeat (16) begin
      #(PERIOD / 2);
      tester_cycle();
    end
    trst_n = 1'b1;
    hresetn = 1'b1;
    #(PERIOD / 2);
    rst_n = 1'b1;
    repeat (64) begin
      #(PERIOD / 2);
      tester_cycle();
    end
    tck_on = 1'b1;
    u_tap.go(1'b0);
    tap_instruction(4'hC);
  endtask

  // TRAFFIC AFTER SCAN MODE
  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data);
    u_ahb.transfer(write, address, data, 3'd2, 16);
    if (u_ahb.last_fault != "" || u_ahb.last_error || (!write && u_ahb.last_rdata !== data))
      mismatch("traffic", $sformatf("%s of 0x%03h: %s%s read 0x%08h", write ? "write" : "read", address,
                                    u_ahb.last_fault, u_ahb.last_error ? "ERROR, " : "", u_ahb.last_rdata));
  endtask


  // The flops hold what the patterns left, so both resets are applied before traffic.
  task automatic leave_scan_mode();
    logic [31:0] status;
    int          polls;
    scan_en = 1'b0;
    scan_in = '0;
    tap_instruction(4'h1);
    scan_phase = 1'b0;
    u_traffic.watching = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    functional = 1'b1;
    repeat (20) @(posedge clk);
    #1.1 hresetn = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b1;
    polls = 0;
    do begin
      repeat (64) @(posedge clk);
      u_ahb.transfer(1'b0, 12'h004, '0, 3'd2, 16);
      status = u_ahb.last_rdata;
      if (u_ahb.last_fault != "") mismatch("traffic", $sformatf("STATUS read: %s", u_ahb.last_fault));
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (status[3:0] !== 4'b0001) mismatch("traffic", $sformatf("STATUS 0x%08h after scan mode", status));
    register_access(1'b1, 12'h00C, 32'd25);
    register_access(1'b0, 12'h00C, 32'd25);
    register_access(1'b0, 12'h000, 32'h4245_4301);
    u_traffic.fresh_engine("after scan mode", 401);
    errors += u_traffic.errors;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("flip_expected=%d", flip_expected));
    void'($value$plusargs("shown=%d", shown));
    read_patterns();
    power_up();
`ifdef FINAL_SCAN_REFERENCE
    reference_patterns();
`else
    shift_stream("flush", FLUSH_CYCLES, 1'b1);
    shift_stream("random", 2 * LONGEST, 1'b0);
    hclk_late = 1'b1;
    shift_stream("random, hclk 1 ns late", 2 * LONGEST, 1'b0);
    hclk_late = 1'b0;
    capture_patterns();
    leave_scan_mode();
    $display("SCAN %0d chains, %0d flops, %0d lockup latches, %0d shift bits, %0d patterns, %s", CHAINS, FLOPS,
             LOCKUPS, shift_bits, patterns, $sformatf("%0d response bits, %0d errors", response_bits, errors));
    if (errors != 0) $error("SCAN FAIL %0d mismatches", errors);
    else $display("SCAN PASS");
`endif
    $finish;
  end

  // Shift, every pattern's load and capture, and 100 us for the traffic after scan mode
  initial begin
    #(PERIOD * (8 * LONGEST + (PATTERNS + 1) * (LONGEST + 4) + 2000) + 100000.0);
    $fatal(1, "SCAN FAIL watchdog");
  end

endmodule

`ifdef FINAL_SCAN_REFERENCE
// Flop of the reference netlists: the function of DFFHQN, with a state that the bench sets.
module reference_flop (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  logic state;
  assign QN = state;
  always @(posedge CLK) state <= !D;
endmodule
`endif
