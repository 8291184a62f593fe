// Slice bench run with probes on the row store's test points and the clock gates.
module slice_test_points_tb;
  timeunit 1ns;
  timeprecision 1ps;

  ack_slice_tb bench ();

  localparam int FORCE_AFTER  = 10;       // cycles of test mode before the MBIST state is forced
  localparam int FORCE_CYCLES = 120;
  localparam int SHOWN        = 3;        // messages of each kind

  // ROW STORE
  logic         clk;
  logic         test_mode;
  logic         rd_en;
  logic [8:0]   rd_row;
  logic         wr_en;
  logic         wr_all;
  logic [8:0]   wr_row;
  logic [255:0] wr_code;
  logic [255:0] rd_code;
  logic [1:0]   rd_bank;
  logic         observe_read;
  logic         observe_write;
  logic         march;
  logic [6:0]   march_addr;
  logic         march_read;
  logic         march_write;
  logic         march_bit;

  assign clk           = bench.clk;
  assign test_mode     = bench.dut.test_mode;
  assign rd_en         = bench.dut.u_mem.rd_en;
  assign rd_row        = bench.dut.u_mem.rd_row;
  assign wr_en         = bench.dut.u_mem.wr_en;
  assign wr_all        = bench.dut.u_mem.wr_all;
  assign wr_row        = bench.dut.u_mem.wr_row;
  assign wr_code       = bench.dut.u_mem.wr_code;
  assign rd_code       = bench.dut.u_mem.rd_code;
  assign rd_bank       = bench.dut.u_mem.rd_bank;
  assign observe_read  = bench.dut.u_mem.observe_read;
  assign observe_write = bench.dut.u_mem.observe_write;
  assign march         = bench.dut.u_mem.u_mbist_seq.active;
  assign march_addr    = bench.dut.u_mem.u_mbist_seq.addr;
  assign march_read    = bench.dut.u_mem.u_mbist_seq.read;
  assign march_write   = bench.dut.u_mem.u_mbist_seq.write;
  assign march_bit     = bench.dut.u_mem.u_mbist_seq.wbit;

  // MACRO PINS
  // Macro (b, c) is index b*4 + c and holds codeword bits [64c+63:64c] of the rows of bank b.
  logic [15:0] pin_ren;
  logic [15:0] pin_wen;
  logic [6:0]  pin_raddr [16];
  logic [6:0]  pin_waddr [16];
  logic [63:0] pin_wdata [16];

`define MACRO_PINS(index, name) \
  assign pin_ren[index]   = bench.dut.u_mem.name.ren_in; \
  assign pin_wen[index]   = bench.dut.u_mem.name.wen_in; \
  assign pin_raddr[index] = bench.dut.u_mem.name.raddr_in; \
  assign pin_waddr[index] = bench.dut.u_mem.name.waddr_in; \
  assign pin_wdata[index] = bench.dut.u_mem.name.wdata_in;

  `MACRO_PINS(0, u_rf_b0_c0)
  `MACRO_PINS(1, u_rf_b0_c1)
  `MACRO_PINS(2, u_rf_b0_c2)
  `MACRO_PINS(3, u_rf_b0_c3)
  `MACRO_PINS(4, u_rf_b1_c0)
  `MACRO_PINS(5, u_rf_b1_c1)
  `MACRO_PINS(6, u_rf_b1_c2)
  `MACRO_PINS(7, u_rf_b1_c3)
  `MACRO_PINS(8, u_rf_b2_c0)
  `MACRO_PINS(9, u_rf_b2_c1)
  `MACRO_PINS(10, u_rf_b2_c2)
  `MACRO_PINS(11, u_rf_b2_c3)
  `MACRO_PINS(12, u_rf_b3_c0)
  `MACRO_PINS(13, u_rf_b3_c1)
  `MACRO_PINS(14, u_rf_b3_c2)
  `MACRO_PINS(15, u_rf_b3_c3)
`undef MACRO_PINS

  // COLLAR
  // What the collar drives ahead of the scan gate: the op pipeline's read and write, or the
  // march on every bank at once. Outside test mode the macro pins must show exactly this.
  logic [3:0]  read_enable;
  logic [3:0]  write_enable;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] write_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_enable[bank]  = march ? march_read : rd_en && rd_row[1:0] == 2'(bank);
      write_enable[bank] = march ? march_write : wr_en && (wr_all || wr_row[1:0] == 2'(bank));
    end
    read_address  = march ? march_addr : rd_row[8:2];
    write_address = march ? march_addr : wr_row[8:2];
    for (int column = 0; column < 4; column++)
      write_data[column] = march ? {64{march_bit}} : wr_code[64 * column +: 64];
  end

  // CHECKS AT EACH EDGE
  int cycles_test = 0;
  int reads_test = 0;
  int writes_test = 0;
  int march_test = 0;
  int functional_test = 0;
  int pin_misses = 0;
  int enable_misses = 0;
  int code_misses = 0;
  int code_misses_unwritten = 0;          // in cycles with the read bank not written
  int observe_misses = 0;
  int code_checked = 0;
  int code_written = 0;
  int code_unwritten = 0;
  bit observe_read_next = 1'b0;
  bit observe_write_next = 1'b0;
  bit observe_armed = 1'b0;

  function automatic void pin_miss(string what);
    pin_misses++;
    if (pin_misses <= SHOWN) $error("macro pins outside test mode: %s", what);
  endfunction

  always @(posedge clk) begin
    if (bench.rst_n === 1'b1 && test_mode === 1'b0) begin
      for (int index = 0; index < 16; index++) begin
        if (pin_ren[index] !== read_enable[index / 4] || pin_wen[index] !== write_enable[index / 4])
          pin_miss($sformatf("macro %0d enables %b%b, collar %b%b", index, pin_ren[index], pin_wen[index],
                             read_enable[index / 4], write_enable[index / 4]));
        if (read_enable[index / 4] && pin_raddr[index] !== read_address)
          pin_miss($sformatf("macro %0d read address %0d, collar %0d", index, pin_raddr[index], read_address));
        if (write_enable[index / 4] && (pin_waddr[index] !== write_address || pin_wdata[index] !== write_data[index % 4]))
          pin_miss($sformatf("macro %0d write address %0d data %h, collar %0d %h", index, pin_waddr[index],
                             pin_wdata[index], write_address, write_data[index % 4]));
      end
    end

    if (test_mode === 1'b1) begin
      cycles_test++;
      reads_test  += int'(|read_enable);
      writes_test += int'(|write_enable);
      march_test  += int'(march === 1'b1);
      functional_test += int'(march === 1'b0 && (|read_enable || |write_enable));
      if (pin_ren !== '0 || pin_wen !== '0) begin
        enable_misses++;
        if (enable_misses <= SHOWN)
          $error("test mode: macro read enables %b, write enables %b (collar %b %b)", pin_ren, pin_wen,
                 read_enable, write_enable);
      end
    end

    // The observe flops take the collar's parity at this edge.
    observe_armed      = !$isunknown({test_mode, read_address, read_enable, write_address, write_enable});
    observe_read_next  = test_mode === 1'b1 && ^{read_address, read_enable};
    observe_write_next = test_mode === 1'b1 && ^{write_address, write_enable};
  end

  always @(negedge clk) begin
    bit written;
    if (observe_armed && bench.rst_n === 1'b1) begin
      if (observe_read !== observe_read_next || observe_write !== observe_write_next) begin
        observe_misses++;
        if (observe_misses <= SHOWN)
          $error("observe flops %b %b, expected %b %b (test_mode %b)", observe_read, observe_write,
                 observe_read_next, observe_write_next, test_mode);
      end
    end

    // Read code in test mode: each column carries the write data at the pins of every macro in
    // that column, in every cycle, whatever the read-bank register holds.
    if (test_mode === 1'b1) begin
      written = !$isunknown(rd_bank) && write_enable[rd_bank] === 1'b1;
      code_checked++;
      code_written   += int'(written);
      code_unwritten += int'(!written);
      for (int column = 0; column < 4; column++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (rd_code[64 * column +: 64] !== pin_wdata[4 * bank + column]) begin
            code_misses++;
            code_misses_unwritten += int'(!written);
            if (code_misses <= SHOWN)
              $error("test mode: read code column %0d is %h, macro %0d writes %h (read bank %0d, write enables %b)",
                     column, rd_code[64 * column +: 64], 4 * bank + column, pin_wdata[4 * bank + column],
                     rd_bank, write_enable);
            break;
          end
        end
      end
    end
  end

  // FORCED MARCH
  // Shifted data can leave the MBIST sequencer in its march state. Here it is forced there
  // for a while in test mode, so that the collar drives every bank from the march.
  initial begin
    wait (test_mode === 1'b1);
    repeat (FORCE_AFTER) @(negedge clk);
    force bench.dut.u_mem.u_mbist_seq.state = bench.dut.u_mem.u_mbist_seq.MARCH;
    force bench.dut.u_mem.u_mbist_seq.run_q = 1'b1;
    repeat (FORCE_CYCLES) @(negedge clk);
    release bench.dut.u_mem.u_mbist_seq.state;
    release bench.dut.u_mem.u_mbist_seq.run_q;
  end

  // CLOCK GATES
  gate_watch #(.NAME("s1"), .W(9)) u_gate_s1 (
    .clk (clk), .en (bench.dut.u_cg_s1.en), .test_en (bench.dut.u_cg_s1.test_en), .gclk (bench.dut.u_cg_s1.gclk),
    .d (bench.dut.s0_row), .q (bench.dut.s1_row));
  gate_watch #(.NAME("s2"), .W(9)) u_gate_s2 (
    .clk (clk), .en (bench.dut.u_cg_s2.en), .test_en (bench.dut.u_cg_s2.test_en), .gclk (bench.dut.u_cg_s2.gclk),
    .d (bench.dut.s1_row), .q (bench.dut.s2_row));
  gate_watch #(.NAME("s3"), .W(9)) u_gate_s3 (
    .clk (clk), .en (bench.dut.u_cg_s3.en), .test_en (bench.dut.u_cg_s3.test_en), .gclk (bench.dut.u_cg_s3.gclk),
    .d (bench.dut.s2_row), .q (bench.dut.s3_row));
  gate_watch #(.NAME("s4"), .W(9)) u_gate_s4 (
    .clk (clk), .en (bench.dut.u_cg_s4.en), .test_en (bench.dut.u_cg_s4.test_en), .gclk (bench.dut.u_cg_s4.gclk),
    .d (bench.dut.s3_row), .q (bench.dut.s4_row));
  gate_watch #(.NAME("near"), .W(247)) u_gate_near (
    .clk (clk), .en (bench.dut.u_cg_near.en), .test_en (bench.dut.u_cg_near.test_en), .gclk (bench.dut.u_cg_near.gclk),
    .d (bench.dut.s4_data), .q (bench.dut.hold_near));
  gate_watch #(.NAME("far"), .W(247)) u_gate_far (
    .clk (clk), .en (bench.dut.u_cg_far.en), .test_en (bench.dut.u_cg_far.test_en), .gclk (bench.dut.u_cg_far.gclk),
    .d (bench.dut.hold_near), .q (bench.dut.hold_far));
  gate_watch #(.NAME("snapshot"), .W(233)) u_gate_snapshot (
    .clk (clk), .en (bench.dut.u_ctrl.u_cg_snap.en), .test_en (bench.dut.u_ctrl.u_cg_snap.test_en),
    .gclk (bench.dut.u_ctrl.u_cg_snap.gclk),
    .d (bench.dut.u_ctrl.snap_next ? bench.dut.u_ctrl.result_data : 233'd0), .q (bench.dut.u_ctrl.snap_q));

  // The test enable of every gate is the scan_en port.
  int test_enable_misses = 0;

  always @(negedge clk)
    if ({bench.dut.u_cg_s1.test_en, bench.dut.u_cg_s2.test_en, bench.dut.u_cg_s3.test_en, bench.dut.u_cg_s4.test_en,
         bench.dut.u_cg_near.test_en, bench.dut.u_cg_far.test_en, bench.dut.u_ctrl.u_cg_snap.test_en} !== {7{bench.scan_en}}) begin
      test_enable_misses++;
      if (test_enable_misses <= SHOWN)
        $error("a clock gate's test enable differs from scan_en (%b)", bench.scan_en);
    end

  // SUMMARY
  // A scan run must have driven both paths in test mode, or the checks above saw nothing.
  final begin
    $display("PROBE row store: %0d cycles in test mode, %0d with a collar read, %0d with a write, %0d in a march, %0d with a functional access",
             cycles_test, reads_test, writes_test, march_test, functional_test);
    $display("PROBE read code: %0d cycles checked, %0d with the read bank written, %0d without, %0d column misses (%0d of them unwritten)",
             code_checked, code_written, code_unwritten, code_misses, code_misses_unwritten);
    $display("PROBE misses: %0d macro pins outside test mode, %0d enables in test mode, %0d observe flops, %0d gate test enables",
             pin_misses, enable_misses, observe_misses, test_enable_misses);
    if (bench.test_name == "scan" && (reads_test == 0 || writes_test == 0 || march_test == 0 || functional_test == 0
        || code_written == 0 || code_unwritten == 0))
      $error("the scan run drove too little in test mode to check");
  end

endmodule
