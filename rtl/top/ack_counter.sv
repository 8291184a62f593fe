// Saturating 32-bit event counter fed by one pulse from each slice.
module ack_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [3:0]  inc,
  output logic [31:0] count
);

  logic [2:0]  events;
  logic [32:0] sum;

  assign events = 3'(inc[0]) + 3'(inc[1]) + 3'(inc[2]) + 3'(inc[3]);
  assign sum    = {1'b0, count} + 33'(events);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (clear) begin
      count <= 32'(events);
    end else begin
      count <= sum[32] ? '1 : sum[31:0];
    end
  end

endmodule
