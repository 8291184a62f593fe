// Two-flop synchronizer whose first stage may resolve a changed input one edge late.
module sync2 #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] meta;
  logic [W-1:0] seen;                // d at the last edge
  logic [W-1:0] late = '0;           // the first stage kept its old value at the last edge

  // A bit whose input changed since the last edge takes the new value at this edge or, at
  // random, at the next one. A bit held back once always takes its input at the next edge.
  always @(posedge clk) begin
    for (int i = 0; i < W; i++) begin
      if (d[i] !== seen[i] && !late[i] && $urandom_range(1) == 1) begin
        late[i] <= 1'b1;
      end else begin
        meta[i] <= d[i];
        late[i] <= 1'b0;
      end
    end
    seen <= d;
    q    <= meta;
  end

endmodule
