// MBIST comparator with a fail flag and the first failing address of one macro.
module mbist_cmp #(
  parameter int W  = 64,
  parameter int AW = 7
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          clear,
  input  logic          check,
  input  logic          expect_bit,
  input  logic [AW-1:0] addr,
  input  logic [W-1:0]  rdata,
  output logic          fail,
  output logic [AW-1:0] fail_addr
);

  logic mismatch;

  assign mismatch = check && (rdata != {W{expect_bit}});

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (mismatch && !fail) begin
      fail      <= 1'b1;
      fail_addr <= addr;
    end
  end

endmodule
