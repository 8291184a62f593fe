// Test point watch of one RAM collar of the top: idle macro, read data and observe flop in scan.
module ram_watch #(
  parameter string NAME = "",
  parameter int    AW   = 11,
  parameter int    W    = 39
) (
  input logic          clk,
  input logic          rst_n,
  input logic          test_mode,

  // COLLAR INPUTS
  input logic          ce,
  input logic          we,
  input logic [AW-1:0] addr,
  input logic [W-1:0]  wdata,
  input logic          march,
  input logic [AW-1:0] march_addr,
  input logic          march_read,
  input logic          march_write,
  input logic          march_bit,

  // MACRO PINS
  input logic          pin_ce,
  input logic          pin_we,
  input logic [AW-1:0] pin_addr,
  input logic [W-1:0]  pin_wdata,

  // READ DATA
  input logic [W-1:0]  rdata,              // as the memory's consumer sees it
  input logic [W-1:0]  compare_rdata,      // at the MBIST comparator
  input logic          observe
);

  localparam int SHOWN = 3;

  // COLLAR
  // What the collar drives ahead of the scan gate, from the functional port or the march.
  logic          chip_enable;
  logic          write_enable;
  logic [AW-1:0] address;
  logic [W-1:0]  write_data;

  assign chip_enable  = march ? (march_read || march_write) : ce;
  assign write_enable = march ? march_write : we;
  assign address      = march ? march_addr : addr;
  assign write_data   = march ? {W{march_bit}} : wdata;

  int cycles_test = 0;
  int enabled_test = 0;
  int functional_test = 0;
  int writes_test = 0;
  int march_test = 0;
  int pin_misses = 0;
  int enable_misses = 0;
  int data_misses = 0;
  int compare_misses = 0;
  int observe_misses = 0;
  bit observe_next = 1'b0;
  bit observe_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && test_mode === 1'b0) begin
      if (pin_ce !== chip_enable || (chip_enable && (pin_we !== write_enable || pin_addr !== address))
          || (chip_enable && write_enable && pin_wdata !== write_data)) begin
        pin_misses++;
        if (pin_misses <= SHOWN)
          $error("%s outside test mode: pins ce %b we %b address %0d, collar %b %b %0d", NAME, pin_ce, pin_we,
                 pin_addr, chip_enable, write_enable, address);
      end
    end

    if (test_mode === 1'b1) begin
      cycles_test++;
      enabled_test += int'(chip_enable === 1'b1);
      functional_test += int'(chip_enable === 1'b1 && march === 1'b0);
      writes_test  += int'(chip_enable === 1'b1 && write_enable === 1'b1);
      march_test   += int'(march === 1'b1);
      if (pin_ce !== 1'b0) begin
        enable_misses++;
        if (enable_misses <= SHOWN)
          $error("%s in test mode: chip enable %b at the macro (collar %b, march %b)", NAME, pin_ce, chip_enable, march);
      end
    end

    observe_armed = !$isunknown({test_mode, address, chip_enable, write_enable});
    observe_next  = test_mode === 1'b1 && ^{address, chip_enable, write_enable};
  end

  always @(negedge clk) begin
    logic [W-1:0] expected;
    if (observe_armed && rst_n === 1'b1 && observe !== observe_next) begin
      observe_misses++;
      if (observe_misses <= SHOWN)
        $error("%s: observe flop %b, expected %b (test_mode %b)", NAME, observe, observe_next, test_mode);
    end

    // In test mode the read data is the write data of a write under way, else zero.
    if (test_mode === 1'b1) begin
      expected = (chip_enable && write_enable) ? write_data : '0;
      if (rdata !== expected) begin
        data_misses++;
        if (data_misses <= SHOWN)
          $error("%s in test mode: read data %h, expected %h (ce %b we %b)", NAME, rdata, expected,
                 chip_enable, write_enable);
      end
      if (compare_rdata !== expected) begin
        compare_misses++;
        if (compare_misses <= SHOWN)
          $error("%s in test mode: comparator sees %h, expected %h", NAME, compare_rdata, expected);
      end
    end
  end

  final begin
    $display("PROBE %s: %0d cycles in test mode, %0d enabled by the collar (%0d by the functional port), %0d writes, %0d in a march",
             NAME, cycles_test, enabled_test, functional_test, writes_test, march_test);
    $display("PROBE %s misses: %0d pins outside test mode, %0d enables, %0d read data, %0d comparator, %0d observe",
             NAME, pin_misses, enable_misses, data_misses, compare_misses, observe_misses);
  end

endmodule
