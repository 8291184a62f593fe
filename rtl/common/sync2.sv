// Two-flop synchronizer for level signals from another clock domain.
module sync2 #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // Both stages invert, so the pair passes d through unchanged.
  logic [W-1:0] meta_n;

  for (genvar i = 0; i < W; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_R u_meta (
      .CLK (clk),
      .D   (d[i]),
      .QN  (meta_n[i])
    );

    DFFHQNx1_ASAP7_75t_R u_sync (
      .CLK (clk),
      .D   (meta_n[i]),
      .QN  (q[i])
    );
  end

endmodule
