// Hazard compare for the op entering S1, and the registered outputs of the slice.
module slice_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // HAZARD COMPARE
  input  logic [8:0]   op_row,            // op in S0
  input  logic [4:1]   ahead_valid,       // ops in S1 to S4
  input  logic [4:1][8:0] ahead_row,
  output logic [4:1]   hit,

  // S4 RESULTS
  input  logic         result_valid,      // op in S3, result taken at the coming edge
  input  logic [8:0]   result_row,
  input  logic [232:0] result_data,
  input  logic         snapshot,
  input  logic         event_valid,
  input  logic [1:0]   event_kind,
  input  logic [23:0]  event_time,
  input  logic [11:0]  event_mad,
  input  logic         count_single,
  input  logic         count_double,
  input  logic         count_drop,

  // SLICE OUTPUTS
  output logic         rd_valid,
  output logic [255:0] rd_data,
  output logic         ev_valid,
  output logic [1:0]   ev_kind,
  output logic [8:0]   ev_row,
  output logic [23:0]  ev_time,
  output logic [11:0]  ev_mad,
  output logic         cnt_single,
  output logic         cnt_double,
  output logic         cnt_drop
);

  // HAZARD COMPARE
  for (genvar k = 1; k <= 4; k++) begin : g_hit
    assign hit[k] = ahead_valid[k] & (ahead_row[k] == op_row);
  end

  // SNAPSHOT REGISTER
  // The top ORs this bus with the other slices' buses, which needs it zero
  // outside a snapshot. Its clock runs for the cycle that clears it and
  // during reset.
  logic         snap_next;
  logic         snap_clock_en;
  logic         snap_clk;
  logic [232:0] snap_q;

  assign snap_next = result_valid & snapshot & ~rst;
  assign snap_clock_en = snap_next | rd_valid | rst;

  cg_wrap u_cg_snap (
    .clk       (clk),
    .en        (snap_clock_en),
    .test_en   (scan_en),
    .gclk      (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_q <= snap_next ? result_data : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= snap_next;
    end
  end

  assign rd_data = {23'd0, snap_q};

  // EVENT REGISTERS
  // Event fields read zero between events. None is unknown after reset.
  logic event_next;

  assign event_next = result_valid & event_valid;

  always_ff @(posedge clk) begin
    if (rst | ~event_next) begin
      ev_valid <= 1'b0;
      ev_kind <= '0;
      ev_row <= '0;
      ev_time <= '0;
      ev_mad <= '0;
    end else begin
      ev_valid <= 1'b1;
      ev_kind <= event_kind;
      ev_row <= result_row;
      ev_time <= event_time;
      ev_mad <= event_mad;
    end
  end

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_single <= 1'b0;
      cnt_double <= 1'b0;
      cnt_drop <= 1'b0;
    end else begin
      cnt_single <= result_valid & count_single;
      cnt_double <= result_valid & count_double;
      cnt_drop <= result_valid & count_drop;
    end
  end

endmodule
