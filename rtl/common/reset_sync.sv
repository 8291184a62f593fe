// Reset synchronizer: asserts at once, releases two clock edges after the input.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_n;
  logic sync_n;

  // First stage clears (QN high) and the second presets (QN low) on reset.
  // A constant one then walks through both inverting stages, so rst_n_out
  // rises at the second edge after rst_n_in does.
  DFFASRHQNx1_ASAP7_75t_R u_meta (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync (
    .CLK    (clk),
    .D      (meta_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (sync_n)
  );

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : sync_n;

endmodule
