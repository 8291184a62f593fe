module flat_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire link;
  wire start;
  wire start_n;

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(din), .QN(start_n));
  INVx2_ASAP7_75t_R u_start (.A(start_n), .Y(start));
  flat_block u_block0 (.clk(clk), .d(start), .q(link));
  flat_block u_block1 (.clk(clk), .d(link), .q(dout));
endmodule
