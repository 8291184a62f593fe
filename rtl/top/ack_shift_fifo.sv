// Shift-register FIFO whose head entry is always a flop output.
module ack_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             clear,          // synchronous, drops every entry
  input  logic             push,           // never while full unless pop
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,            // only while head_valid
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] level           // entry i is occupied, filled from 0 up
);

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0][WIDTH-1:0] data_q;

  // OCCUPANCY
  // A pop shifts the flags down, a push sets the first free one, both keep them.
  always_ff @(posedge clk) begin
    if (clear) begin
      valid_q <= '0;
    end else if (pop && !push) begin
      valid_q <= valid_q >> 1;
    end else if (push && !pop) begin
      valid_q <= {valid_q[DEPTH-2:0], 1'b1};
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             above;
    logic             below;
    logic [WIDTH-1:0] data_above;
    logic             load_new;

    if (i == DEPTH - 1) begin : g_top
      assign above      = 1'b0;
      assign data_above = data_q[i];
    end else begin : g_mid
      assign above      = valid_q[i+1];
      assign data_above = data_q[i+1];
    end

    if (i == 0) begin : g_bottom
      assign below = 1'b1;
    end else begin : g_rest
      assign below = valid_q[i-1];
    end

    assign load_new = push && (pop ? (valid_q[i] && !above) : (!valid_q[i] && below));

    always_ff @(posedge clk) begin
      if (load_new) begin
        data_q[i] <= push_data;
      end else if (pop) begin
        data_q[i] <= data_above;
      end
    end
  end

  assign head_valid = valid_q[0];
  assign head_data  = data_q[0];
  assign level      = valid_q;

endmodule
