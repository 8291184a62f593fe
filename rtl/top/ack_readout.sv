// Readout register at the inner corner, fed by the OR of the four slice buses.
module ack_readout (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              eng_clear,

  // SLICE BUSES
  input  logic [3:0]        rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][255:0] rd_data,          // bits 255:233 are always zero
  /* verilator lint_on UNUSEDSIGNAL */

  // REQUEST DELAY LINE
  input  logic              snap_req_valid,
  input  logic [10:0]       snap_req_conn,

  // STAGING
  output logic              snap_valid,
  output logic [243:0]      snap_data         // {conn, snapshot[232:0]}
);

  logic         strip_valid;
  logic [232:0] strip_data;
  logic         corner_valid;
  logic [232:0] corner_data;

  // STRIP OR
  assign strip_valid = rd_valid[3] | rd_valid[2] | rd_valid[1];
  assign strip_data  = rd_data[3][232:0] | rd_data[2][232:0] | rd_data[1][232:0];

  // SLICE 0
  assign corner_valid = strip_valid | rd_valid[0];
  assign corner_data  = strip_data | rd_data[0][232:0];

  // READOUT REGISTER
  // A frame needs both the request from the delay line and a slice snapshot.
  // A snapshot alone comes from a READOUT in flight when eng_clear emptied
  // the delay line, and is dropped.
  always_ff @(posedge clk) begin
    if (core_rst | eng_clear) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= snap_req_valid & corner_valid;
    end
  end

  always_ff @(posedge clk) begin
    snap_data <= {snap_req_conn, corner_data};
  end

endmodule
