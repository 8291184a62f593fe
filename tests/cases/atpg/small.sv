// Small scan design with the block's TAP, clock gate, lockup latch and reset synchronizer, for ATPG cases.
module atpg_small (
  // CLOCK AND DATA
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] data_in,
  output logic [3:0] data_out,

  // TAP AND SCAN
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  // STATE
  // Every value below is a flop's QN. Chain a has five flops on clk, the lockup latch, then three
  // on the gated clock. Chain b has seven flops on clk.
  logic [7:0] state_a;
  logic [7:0] next_a;
  logic [6:0] state_b;
  logic [6:0] next_b;
  logic       lockup_q;

  // CONTROL
  logic       test_mode;
  logic       rst_sync_n;
  logic       gclk;
  logic       gate_enable;

  ack_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .tap_reset   (),
    .start_req   (),
    .start_ack   (1'b0),
    .sel_req     (),
    .sel_data    (),
    .sel_ack     (1'b0),
    .result_seq  (1'b0),
    .result_hold (22'd0),
    .result_seen ()
  );

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  assign gate_enable = state_b[0] | data_in[2];

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

  // NEXT STATE, CHAIN B
  assign next_b[0] = data_in[0] ^ state_b[6];
  assign next_b[1] = ~(data_in[1] & state_b[0]);
  assign next_b[2] = state_b[1] | data_in[2];
  assign next_b[3] = state_b[2] & rst_sync_n;
  assign next_b[4] = state_b[3] ^ state_a[4];
  assign next_b[5] = data_in[3] ? state_a[7] : state_b[4];
  assign next_b[6] = ~(state_b[5] | state_a[0]);

  // NEXT STATE, CHAIN A
  assign next_a[0] = data_in[1] & data_in[2] & rst_sync_n;
  assign next_a[1] = state_a[0] ^ state_b[6];
  assign next_a[3] = state_a[2] | (data_in[2] & state_b[5]);
  assign next_a[4] = ~(state_a[3] ^ data_in[1]);
  assign next_a[5] = state_a[4] & state_a[1];
  assign next_a[7] = state_a[6] | state_b[3];

  // Redundant by construction: next_a[2] = ab | abc = ab, so pin C of u_redundant_abc is
  // untestable stuck-at-0 and stuck-at-1.
  logic redundant_ab;
  logic redundant_abc;

  AND2x2_ASAP7_75t_R u_redundant_ab (.A (data_in[0]), .B (state_b[2]), .Y (redundant_ab));
  AND3x1_ASAP7_75t_R u_redundant_abc (.A (data_in[0]), .B (state_b[2]), .C (data_in[3]), .Y (redundant_abc));
  OR2x2_ASAP7_75t_R u_redundant_or (.A (redundant_ab), .B (redundant_abc), .Y (next_a[2]));

  // Blocked in test only: test_mode holds u_functional_and at 0, so pin A stuck-at-0 and
  // stuck-at-1, Y stuck-at-0 and the faults of u_functional_xor are untestable with test_mode
  // at 1 and testable with it free.
  logic test_mode_n;
  logic functional_term;

  INVx1_ASAP7_75t_R u_test_mode_inv (.A (test_mode), .Y (test_mode_n));
  XOR2x1_ASAP7_75t_R u_functional_xor (.A (state_a[5]), .B (data_in[0]), .Y (functional_term));
  AND2x2_ASAP7_75t_R u_functional_and (.A (functional_term), .B (test_mode_n), .Y (next_a[6]));

  // CHAIN A
  SDFHx1_ASAP7_75t_R u_a0 (.CLK (clk), .D (next_a[0]), .SE (scan_en), .SI (scan_in[0]), .QN (state_a[0]));
  SDFHx1_ASAP7_75t_R u_a1 (.CLK (clk), .D (next_a[1]), .SE (scan_en), .SI (state_a[0]), .QN (state_a[1]));
  SDFHx1_ASAP7_75t_R u_a2 (.CLK (clk), .D (next_a[2]), .SE (scan_en), .SI (state_a[1]), .QN (state_a[2]));
  SDFHx1_ASAP7_75t_R u_a3 (.CLK (clk), .D (next_a[3]), .SE (scan_en), .SI (state_a[2]), .QN (state_a[3]));
  SDFHx1_ASAP7_75t_R u_a4 (.CLK (clk), .D (next_a[4]), .SE (scan_en), .SI (state_a[3]), .QN (state_a[4]));

  // The latch holds u_a4 through the high phase of clk, so the gated part samples the old bit.
  DLLx1_ASAP7_75t_SL u_lockup_a (.CLK (clk), .D (state_a[4]), .Q (lockup_q));

  SDFHx1_ASAP7_75t_R u_a5 (.CLK (gclk), .D (next_a[5]), .SE (scan_en), .SI (lockup_q), .QN (state_a[5]));
  SDFHx1_ASAP7_75t_R u_a6 (.CLK (gclk), .D (next_a[6]), .SE (scan_en), .SI (state_a[5]), .QN (state_a[6]));
  SDFHx1_ASAP7_75t_R u_a7 (.CLK (gclk), .D (next_a[7]), .SE (scan_en), .SI (state_a[6]), .QN (state_a[7]));

  // CHAIN B
  SDFHx1_ASAP7_75t_R u_b0 (.CLK (clk), .D (next_b[0]), .SE (scan_en), .SI (scan_in[1]), .QN (state_b[0]));
  SDFHx1_ASAP7_75t_R u_b1 (.CLK (clk), .D (next_b[1]), .SE (scan_en), .SI (state_b[0]), .QN (state_b[1]));
  SDFHx1_ASAP7_75t_R u_b2 (.CLK (clk), .D (next_b[2]), .SE (scan_en), .SI (state_b[1]), .QN (state_b[2]));
  SDFHx1_ASAP7_75t_R u_b3 (.CLK (clk), .D (next_b[3]), .SE (scan_en), .SI (state_b[2]), .QN (state_b[3]));
  SDFHx1_ASAP7_75t_R u_b4 (.CLK (clk), .D (next_b[4]), .SE (scan_en), .SI (state_b[3]), .QN (state_b[4]));
  SDFHx1_ASAP7_75t_R u_b5 (.CLK (clk), .D (next_b[5]), .SE (scan_en), .SI (state_b[4]), .QN (state_b[5]));
  SDFHx1_ASAP7_75t_R u_b6 (.CLK (clk), .D (next_b[6]), .SE (scan_en), .SI (state_b[5]), .QN (state_b[6]));

  // SCAN OUTPUTS
  AND2x2_ASAP7_75t_R u_scan_out_a (.A (state_a[7]), .B (scan_en), .Y (scan_out[0]));
  AND2x2_ASAP7_75t_R u_scan_out_b (.A (state_b[6]), .B (scan_en), .Y (scan_out[1]));

  // DATA OUTPUTS
  assign data_out[0] = state_a[7] ^ state_b[6];
  assign data_out[1] = state_a[3] & data_in[0];
  assign data_out[2] = ~(state_b[4] | state_a[5]);
  assign data_out[3] = state_b[2] ^ state_a[1] ^ data_in[3];

endmodule
