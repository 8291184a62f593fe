// Reset synchronizers of the core and fabric domains.
module ack_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_rst,               // clk domain, active high
  output logic fabric_rst,             // hclk domain, active high
  output logic core_rst_seen_n         // hclk domain, low from rst_n assertion
);

  logic core_rst_n;
  logic fabric_rst_n;

  // CORE
  reset_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign core_rst = !core_rst_n;

  // FABRIC
  reset_sync u_fabric_rst (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  assign fabric_rst = !fabric_rst_n;

  // Core reset as seen by the AHB side. It asserts with rst_n, before the
  // core has taken a clock edge, so no register access slips into the reset.
  reset_sync u_core_seen (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_seen_n)
  );

endmodule
